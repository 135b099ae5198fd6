# Global routing

source [file join [file dirname [info script]] setup.tcl]

load_stage cts both
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route globally
# A quarter of every signal layer's capacity is held back for the detailed
# router's pin access.
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_report_file $build_dir/reports/global_route.congestion.rpt -verbose

# Repair with routed parasitics
# Long routes that the placement estimate missed get their slew and setup
# repaired, then hold at FF again, and the design is routed anew after
# each repair. Each new route is a whole global route, which gives the
# same guides from run to run on one database; incremental routes here,
# on eight threads, did not (runs/repeatable_build.rst). A whole route
# takes under half a minute.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -congestion_report_file $build_dir/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 50
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $::env(FLOW_DONT_USE)
detailed_placement
global_route -congestion_report_file $build_dir/reports/global_route.congestion.rpt

check_placement -verbose
connect_supplies
save_stage global_route

# Report routed timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build_dir/reports/global_route.wns.txt
report_tns -digits 1 > $build_dir/reports/global_route.tns.txt
report_worst_slack -min -digits 1 > $build_dir/reports/global_route.hold.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/global_route.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/global_route.hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew
report_design_area
