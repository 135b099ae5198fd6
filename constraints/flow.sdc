# Dazaifu-MAC flow constraints

# Read the grade's main period
# One set of constraints serves both speed grades. MAIN_PERIOD_PS comes from
# the grade: the sign-off configuration sets it for each mode, and the flow
# driver and the project's scripts take it from the grade's design
# description (909 ps for dazaifu_mac, 833 ps for dazaifu_mac_1g2). Every
# period-dependent number below is derived from it.
if {![info exists ::env(MAIN_PERIOD_PS)] || ![string is double -strict $::env(MAIN_PERIOD_PS)]} {
  error "MAIN_PERIOD_PS must give the main clock's period in ps"
}
set main_period $::env(MAIN_PERIOD_PS)

# Create the main clock
create_clock -name clk_main -period $main_period [get_ports clk]

# Create the lite clock
# The lite gate passes only every other rising edge of clk_main, so clk_lite
# is a generated clock on the gate output. Edges 1, 2 and 5 of clk_main give
# its waveform of two main periods, and the gate's CLK-to-GCLK arc carries
# the latency.
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_lite_gate*]
set lite_clock_pin [get_pins -of_objects $lite_gate -filter "lib_pin_name == GCLK"]
create_generated_clock -name clk_lite -source [get_ports clk] -master_clock clk_main \
  -edges {1 2 5} $lite_clock_pin

# Set clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk_main clk_lite}]
set_clock_uncertainty -hold 8 [get_clocks {clk_main clk_lite}]

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk_main]
set lite_edge [at_mean_arrival clk_lite]

# Time AXI4-Stream on clk_main
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$main_edge -max 360 $stream_inputs
set_input_delay {*}$main_edge -min 0 $stream_inputs
set_output_delay {*}$main_edge -max 380 $stream_outputs
set_output_delay {*}$main_edge -min 0 $stream_outputs

# Time lite_phase on clk_main
set_input_delay {*}$main_edge -max 360 [get_ports lite_phase]
set_input_delay {*}$main_edge -min 0 [get_ports lite_phase]

# Time AXI4-Lite and irq on clk_lite
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$lite_edge -max 950 $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max 1000 $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs

# Bound the asynchronous resets
# Both resets are asynchronous and enter two-flop synchronizers. The max
# delay bounds each path to its synchronizer to one main period, so that a
# release reaches the first stage within one cycle of the pin. A
# synchronizer needs no hold, but shift sign-off times the resets as
# ordinary inputs with a zero min delay against the same tree, so the zero
# min delay here lets hold repair cover those paths too.
set reset_ports [get_ports {aresetn lite_aresetn}]
set_input_delay {*}$main_edge -max 0 $reset_ports
set_input_delay {*}$main_edge -min 0 $reset_ports
set_max_delay -ignore_clock_latency $main_period -from $reset_ports

# Time the scan controls on clk_main
# scan_en and test_mode stay free here, since OpenSTA passes no edge through
# an ASAP7 gate whose enable is held at 1, and one repair must cover both
# modes. A zero max delay gives their distribution the whole main period,
# because neither changes during a functional cycle.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$main_edge -max 0 $scan_controls
set_input_delay {*}$main_edge -min 0 $scan_controls

# Time the scan chains on clk_main
# The zero min delays give the chain ends the hold checks of shift sign-off,
# so hold repair there carries over. The zero max delays leave the route
# between a pin and its chain end the whole main cycle, or half of it for a
# chain that starts on a falling-edge flop. Shift sign-off gives the same
# routes 7 ns of its 10 ns, and in functional mode the chains are constant.
set_input_delay {*}$main_edge -max 0 [get_ports scan_in*]
set_input_delay {*}$main_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$main_edge -max 0 [get_ports scan_out*]
set_output_delay {*}$main_edge -min 0 [get_ports scan_out*]
