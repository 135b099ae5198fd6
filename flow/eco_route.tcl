# Detailed routing of the engineering change round

source [file join [file dirname [info script]] setup.tcl]

# Read the nets that the round changed
# FLOW_ECO_STAGE names the round's last stage before routing: eco, or
# eco_shift where the grade repairs hold in scan shift too.
set eco_stage $::env(FLOW_ECO_STAGE)
set changed_file $build_dir/reports/$eco_stage.nets.txt
if {![file exists $changed_file]} {
  error "missing $changed_file, the nets changed by the $eco_stage stage"
}
set channel [open $changed_file]
set changed [split [string trim [read $channel]] \n]
close $channel
puts "eco_route: [llength $changed] nets to route"

set work_dir $build_dir/eco_route
file delete -force $work_dir
file mkdir $work_dir

# Route with every other net held
# The detailed router, given a routed database, may tear up and draw again
# any net in a tile with a marker, clock nets too; it also flags shapes of
# the routed database that it drew itself once it reads them back (a patch
# on lane 0's gated clock net in the release layout). Holding the wires by
# wire type or dont_touch does not stop it. So the changed nets are routed
# in a scratch database read from this one's DEF, in which every other
# routed net is a special net with its shapes as special wires, which the
# router keeps as fixed shapes (flow/eco_held.py). The changed nets take
# the guides that the round's global route gave them. Their new
# wires are then drawn into this database, whose other wires stay exactly
# as routed, and each changed net is checked to join all its pins.
if {[llength $changed] > 0} {
  read_db $build_dir/$eco_stage.odb
  set block [ord::get_db_block]
  write_def $work_dir/changed.def
  set channel [open $work_dir/guides.txt w]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the changed database"
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "changed net $name has no global-route guides"
    }
    puts $channel "net $name"
    foreach guide $guides {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $channel [join [list [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]]
    }
  }
  close $channel

  # Route, copy and check, up to eight passes
  # The check after the copy runs the sign-off routing check's own checker
  # around each changed net. A pass that leaves a marker on a changed net
  # saves nothing; the next pass routes again from the changed database
  # with an obstruction over each marker so far, and routes again with
  # them each held net that met a changed net at the same marker twice.
  set start [clock seconds]
  set passes 8
  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach step {route apply} {
      exec openroad -python -no_init -no_splash -exit $flow_dir/eco_held.py $step \
        >@ stdout 2>@ stderr
      puts "eco_route: pass $pass, $step done at [expr {[clock seconds] - $start}] s"
    }
    set channel [open $work_dir/markers.txt]
    set markers [string trim [read $channel]]
    close $channel
    if {$markers == 0} {
      break
    }
    puts "eco_route: pass $pass leaves $markers markers on changed nets"
  }
  if {$markers != 0} {
    error "$passes passes leave $markers markers on changed nets"
  }
} else {
  # Nothing changed, so the database goes on as it is
  puts "eco_route: no net changed, so nothing is routed"
  file copy -force $build_dir/$eco_stage.odb $build_dir/eco_route.odb
}
