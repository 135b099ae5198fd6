# Dazaifu-MAC scan shift sign-off constraints

# Create the shift clock
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Hold test mode high
# The tester holds test_mode high for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable at the scan flops
# scan_en is held at 1 on the scan flops' SE pins and the port stays free. An
# ASAP7 clock gate whose SE is held at 1 passes no rising edge in OpenSTA, so
# holding the port would stop clk_scan behind the lite gate and every lane
# gate. Before the scan swap there are no SDF cells and nothing to hold.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
set scan_flop_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
  # Hold the scan flops in shift while the gates stay free
  set_case_analysis 1 $scan_flop_enables
}

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Time every port on clk_scan
# The resets are held high through shift, so they are timed as ordinary
# inputs here.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -max 3000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
