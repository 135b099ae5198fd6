# Dazaifu-MAC flow constraints for the scan enable

# Relax the scan enable to the shift budget
# The flow reads this file after flow.sdc, and no sign-off mode reads it.
# scan_en changes only on entry to and exit from scan shift, where clk_scan
# runs at 10 ns with a 3 ns input budget, and functional sign-off holds it
# at 0. Its distribution to the scan flops therefore gets the remaining 7 ns
# in place of half a main period at the falling-edge flops. The hold check
# at 0 stays.
set_max_delay 7000 -from [get_ports scan_en]
