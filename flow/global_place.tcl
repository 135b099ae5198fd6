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

# Place the cells
# The target density keeps the logic of each lane packed in its channel
# and in the middle band next to it.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60
puts "cells placed in [expr {[clock seconds] - $start}] s"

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
    set buffer [odb::dbInst_create $block $master $name]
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
