# Detailed routing of the engineering change round

source [file join [file dirname [info script]] setup.tcl]

# Load the changed database
# It runs in a session without timing data, which would add about 4 GB to
# the router's own memory.
read_db $build_dir/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the nets that the round changed
set changed_file $build_dir/reports/eco.nets.txt
if {![file exists $changed_file]} {
  error "missing $changed_file, the nets changed by the eco stage"
}
set channel [open $changed_file]
set changed [split [string trim [read $channel]] \n]
close $channel
puts "eco_route: [llength $changed] nets to route"

# Route the changed nets in detail
# The detailed router's first round on a routed database (rip-up mode 3)
# routes only the nets without a wire and keeps every other wire. Its next
# two rounds tear up and route again every net of the die, which is what a
# plain detailed_route would do here, so the rounds are run one by one: the
# first round, then rounds that visit only the tiles with markers, with the
# costs of the router's later rounds. A round in which no net changed has
# nothing to route.
file delete $build_dir/reports/eco_route.drc.rpt
if {[llength $changed] > 0} {
  set start [clock seconds]
  detailed_route -single_step_dr \
    -output_drc $build_dir/reports/eco_route.drc.rpt \
    -output_maze $build_dir/logs/eco_route.maze.log \
    -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set offsets {0 -1 -2 -3 -4 -5 -6}
  for {set round 1} {$round < 20 && [drt::detailed_route_num_drvs] > 0} {incr round} {
    set marker_cost [expr {32 << (($round - 1) / 7)}]
    drt::step_dr 7 [lindex $offsets [expr {($round - 1) % 7}]] 8 8 $marker_cost 16 0.95 0 false
  }
  drt::step_end
  puts "routed in [expr {[clock seconds] - $start}] s"
} else {
  puts "eco_route: no net changed, so nothing is routed"
}

# Count the markers
# The round may leave the markers of the routed database, but no more.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set routed_report $build_dir/reports/detail_route.drc.rpt
if {![file exists $routed_report]} {
  error "missing $routed_report, the markers of the routed database"
}
set markers_before [count_markers $routed_report]
set markers_after $markers_before
if {[llength $changed] > 0} {
  set markers_after [count_markers $build_dir/reports/eco_route.drc.rpt]
}
puts "eco_route: $markers_after markers, $markers_before in the routed database"
if {$markers_after > $markers_before} {
  error "the round leaves [expr {$markers_after - $markers_before}] markers more than the routed database"
}

# Check antennas and opens
check_antennas -report_file $build_dir/reports/eco_route.antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
connect_supplies
save_stage eco_route
