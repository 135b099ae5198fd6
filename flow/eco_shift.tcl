# Hold repair in scan shift

source [file join [file dirname [info script]] setup.tcl]

load_stage eco both
set block [ord::get_db_block]

# Read the shift constraints
# The flow constraints time the scan controls and every port in functional
# mode only. Shift times every port against clk_scan from the mean arrival
# of the whole tree, where the AXI4-Lite inputs meet registers behind the
# lite gate, so some hold paths are shorter here than any repair in
# functional mode sees.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
set messages [utl::teeStringEnd]
set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} $messages]
if {[llength $problems] > 0} {
  error "the shift constraints have [llength $problems] problems:\n[join $problems \n]"
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layers {M3 M4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Record the nets and cells before the edits
record_eco_state

# Time with the extracted parasitics
# Nets that the eco stage changed take placement estimates, as in the eco
# stage.
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_worst_slack -min -digits 1 > $build_dir/reports/eco_shift.before.hold.txt
puts "eco_shift hold before the repair"
report_worst_slack -min -digits 1
check_placement

# Repair hold with the flow's margin
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $::env(FLOW_DONT_USE)

# Legalize the new cells, and cut the changed nets
# The nets of this stage join those of the eco stage for detailed routing.
legalize_eco_cells eco_shift
set changed [cut_changed_nets eco_shift]
set channel [open $build_dir/reports/eco.nets.txt]
set eco_changed [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] {}]
close $channel
set channel [open $build_dir/reports/eco_shift.nets.txt w]
puts -nonewline $channel [join [lsort -unique [concat $eco_changed $changed]] \n]
close $channel

# Route the design globally, as in the eco stage
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/eco_shift.congestion.rpt
refill_rows
connect_supplies
save_stage eco_shift

# Report shift hold after the repair
report_worst_slack -min -digits 1 > $build_dir/reports/eco_shift.hold.txt
puts "eco_shift hold after the repair"
report_worst_slack -min -digits 1
