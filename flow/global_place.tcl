# Global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
read_constraints
set block [ord::get_db_block]

# Check the constraints before placement spends any effort
check_constraints

# Hide the scan enable from the placer
# It has a load on every flop, which would dominate every timing-driven
# pass, and the placer's own repair would string them into a chain of
# buffers. The exception and the mark last only until the tree below is
# built.
set scan_enable [[$block findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable getName]]
set_false_path -from [get_ports scan_en]

# Find the lanes' cells
# Registers, clock gates and SRAMs carry their lane in their names, and the
# operand buffers belong to the operand slice. Synthesis leaves the logic
# between them unnamed, so each such cell goes with the registers that it
# feeds: to a lane if it feeds only that lane, else to the operand slice.
set lanes 0
while {[$block findInst "gen_lane\\\[$lanes\\\].u_lane.u_gate.u_cell"] ne "NULL"} {
  incr lanes
}
proc owner_of {name} {
  if {[regexp {^gen_lane\\\[(\d+)\\\]\.(.*)$} $name -> lane rest] && ![string match u_lane.u_operand.* $rest]} {
    return $lane
  }
  return top
}
set owner [dict create]
set reached [dict create]
set stack {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set name [$inst getName]
  set sequential [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
  if {!$sequential} {
    continue
  }
  set lane [owner_of $name]
  dict set owner $inst $lane
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend stack [list [$iterm getNet] $lane]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend stack [list [$bterm getNet] top]
  }
}

# Walk every fan-in cone back to the registers
# Clock, scan enable and reset nets are left out, because their few
# drivers have thousands of loads. Such a net is remembered once found,
# because counting its pins again at each of its loads took over two
# minutes.
set walked [dict create]
set wide [dict create]
for {set next 0} {$next < [llength $stack]} {incr next} {
  lassign [lindex $stack $next] net lane
  if {[dict exists $walked $net $lane] || [dict exists $wide $net]} {
    continue
  }
  if {[llength [$net getITerms]] > 64} {
    dict set wide $net 1
    continue
  }
  dict set walked $net $lane 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $owner $inst] || [dict exists $reached $inst $lane]} {
      continue
    }
    dict set reached $inst $lane 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend stack [list [$input getNet] $lane]
      }
    }
  }
}
dict for {inst lanes_fed} $reached {
  set fed [dict keys $lanes_fed]
  dict set owner $inst [expr {[llength $fed] == 1 ? [lindex $fed 0] : "top"}]
}

# Keep each lane's logic in its own region
# A lane's datapath runs on its own gated clock, so its registers must lie
# near its channel for the tree under the lane gate to stay short. The
# region is the lane's channel over the full core height, and other cells
# keep out of it during global placement. It holds no macro, because the
# placer takes a region's bounding box as free area. The regions are removed again before legalization, so
# that repair and clock buffers can go anywhere.
set core [$block getCoreArea]
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [[$block findInst "gen_lane\\\[$lane\\\].u_lane.u_acc.gen_bank\\\[0\\\].u_bank.u_macro"] getBBox]
  set east [[$block findInst "gen_lane\\\[$lane\\\].u_lane.u_acc.gen_bank\\\[1\\\].u_bank.u_macro"] getBBox]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [$west xMax] [$core yMin] [$east xMin] [$core yMax]
  lappend groups [odb::dbGroup_create $region lane_$lane]
}
set members [lrepeat $lanes 0]
dict for {inst lane} $owner {
  if {$lane ne "top" && ![[$inst getMaster] isBlock]} {
    [lindex $groups $lane] addInst $inst
    lset members $lane [expr {[lindex $members $lane] + 1}]
  }
}
puts "lane regions hold [join $members {, }] cells"

# Place the cells
# The timer's buffering during timing-driven placement is not kept, because
# its buffers belong to no lane region, cannot spread there and stop the
# placer (GPL-0305). Only its net weights are used.
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.60
puts "cells placed in [expr {[clock seconds] - $start}] s"

# Remove the lane regions
foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Spread the tie cells
# Synthesis ties every constant to one cell per value, so each load gets
# its own tie cell beside it.
foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $name]} continue
    set name
  }]] {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 1 $master/$port
}

# Split loads into clusters
# Each list is cut at its median along its longer side until no cluster
# holds more than the given number of loads.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Buffer one level of the scan enable tree
# Every cluster of loads on the net gets a buffer at its centre. The
# buffers are made in the database, because insert_buffer updates the
# timer at every call and took minutes for this tree.
proc buffer_level {net limit cell prefix} {
  global block
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set clusters [split_loads $loads $limit]
  set index 0
  foreach cluster $clusters {
    set name ${prefix}_[incr index]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    foreach load $cluster {
      [lindex $load 0] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "$prefix: [llength $clusters] buffers for [llength $loads] loads"
}

# Build the scan enable tree
# repair_design strings these loads into a chain of buffers dozens deep,
# so the tree is built by location, with at most 24 scan flops on a leaf
# buffer, 12 leaves on a branch and 8 branches on a trunk buffer.
unset_dont_touch [get_nets [$scan_enable getName]]
unset_path_exceptions -from [get_ports scan_en]
buffer_level $scan_enable 24 BUFx4f_ASAP7_75t_L scan_enable_leaf
buffer_level $scan_enable 12 BUFx12f_ASAP7_75t_L scan_enable_branch
buffer_level $scan_enable 8 BUFx16f_ASAP7_75t_L scan_enable_trunk
buffer_level $scan_enable 8 BUFx16f_ASAP7_75t_L scan_enable_root
puts "scan enable tree built in [expr {[clock seconds] - $start}] s"

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
puts "ports buffered and design repaired in [expr {[clock seconds] - $start}] s"
report_design_area
connect_supplies

save_stage global_place
