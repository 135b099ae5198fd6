# Detailed routing

source [file join [file dirname [info script]] setup.tcl]

load_stage fill
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail
# The guides come from the global routing saved with the database. The
# router stops after 20 rounds, by which a clean run has long converged, so
# that a run that cannot converge ends with its markers listed.
set start [clock seconds]
detailed_route \
  -output_drc $build_dir/reports/detail_route.drc.rpt \
  -output_maze $build_dir/logs/detail_route.maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 20 \
  -verbose 1
puts "routed in [expr {[clock seconds] - $start}] s"

# Check antennas and opens
check_antennas -report_file $build_dir/reports/detail_route.antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
connect_supplies
save_stage detail_route
