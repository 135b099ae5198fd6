# Dazaifu-MAC functional sign-off constraints

# Hold the scan inputs low
# The chip holds scan_en, test_mode and scan_in low outside test. These come
# ahead of the flow constraints so that the port budgets see them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]

# Read the flow constraints
# Every scan port is constant in this mode, so the delays that the flow
# constraints give them time nothing here. scan_out is tied low in the RTL
# and, after scan insertion, gated by test_mode.
source [file join [file dirname [file normalize [info script]]] flow.sdc]
