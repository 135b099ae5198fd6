# Final database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]

# The engineering change round runs unless FLOW_ECO is 0.
if {![info exists ::env(FLOW_ECO)] || $::env(FLOW_ECO) ne "0"} {
  load_stage eco_route both
} else {
  load_stage detail_route both
}

# Remove the routing keep-outs
# The detailed routing stage drew them beside the grid's M3 pads, and they
# are the database's only obstructions; with the wires drawn they have no
# further use, and the stream has no layer for them.
set block [ord::get_db_block]
set keepouts [$block getObstructions]
foreach obstruction $keepouts {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "M3"} {
    error "an obstruction off M3 is not one of the routing keep-outs"
  }
  odb::dbObstruction_destroy $obstruction
}
puts "removed [llength $keepouts] routing keep-outs"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the database, the DEF and the netlist
# They are written before extraction, which drops the router's patches.
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
save_stage final

# Stream the GDS
exec $flow_dir/gds.sh $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr

# Extract parasitics
# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Report extracted timing
report_worst_slack -max -digits 1 > $build_dir/reports/final.wns.txt
report_tns -digits 1 > $build_dir/reports/final.tns.txt
report_worst_slack -min -digits 1 > $build_dir/reports/final.hold.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/final.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/final.hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew
report_design_area
