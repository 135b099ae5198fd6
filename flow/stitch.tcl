# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set block [ord::get_db_block]
set chains 8

# Collect the scan flops
# Falling-edge flops lead each chain, so that no chain passes from a
# rising-edge flop to a falling-edge one, which would need a lockup latch.
set falling {}
set rising {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  if {$edge eq "L"} {
    lappend falling [list $inst $x $y]
  } else {
    lappend rising [list $inst $x $y]
  }
}
puts "[llength $falling] falling-edge and [llength $rising] rising-edge scan flops"

# Split flops into strips
# Each chain takes one east-west slice of the core, so its links stay short.
# The counts differ by one at most.
proc split_strips {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set strips {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $sorted] / $count}]
    set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

# Order flops by nearest neighbour
# The walk starts at the flop nearest the given point.
proc order_nearest {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Order every chain
# A chain starts near its scan_in pin, walks its falling-edge strip, then
# its rising-edge strip from where the first walk ended.
set falling_strips [split_strips $falling $chains]
set rising_strips [split_strips $rising $chains]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set order [order_nearest [lindex $falling_strips $chain] $x $y]
  lassign [[[lindex $order end] findITerm CLK] getAvgXY] found x y
  lappend orders [concat $order [order_nearest [lindex $rising_strips $chain] $x $y]]
}

# Keep each synchronizer's stages together
# The second stage follows the first directly, so that the first stage never
# ends a chain and its output reaches only the second stage.
foreach sync {u_main_reset_sync u_lite_reset_sync} {
  set first [$block findInst "$sync.stage1\$_DFF_P_"]
  set second [$block findInst "$sync.data_out\$_DFF_P_"]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "synchronizer $sync has no two stages"
  }
  set orders [lmap order $orders {
    set index [lsearch -exact $order $second]
    if {$index >= 0} {
      set order [lreplace $order $index $index]
    }
    set order
  }]
  set orders [lmap order $orders {
    set index [lsearch -exact $order $first]
    if {$index >= 0} {
      set order [linsert $order [expr {$index + 1}] $second]
    }
    set order
  }]
}

# Find the test mode net
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  set test_mode [odb::dbNet_create $block test_mode]
  [$block findBTerm test_mode] connect $test_mode
}
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Stitch every chain
# Each flop's scan input takes the inverted output of the flop before it, so
# the chain inverts at every flop. The scan output passes an AND gate with
# test_mode, which holds it low outside test.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
  }

  # Buffer the scan input
  # The ports were buffered before the chains existed, so each scan input
  # gets its port buffer here, beside its pin.
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin_box xMin]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  set previous $buffered
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Replace the tie cell on the scan output
  # Synthesis drives each scan output from a tie cell through a buffer. The
  # buffer stays as the port's buffer and takes the gate's output instead.
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [lmap iterm [$scan_out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1 || [llength [$scan_out_net getITerms]] != 1} {
    error "scan_out\[$chain\] has other loads or no single driver"
  }
  set driver [[lindex $drivers 0] getInst]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $gated
    [$gate findITerm Y] connect $gated
  } else {
    set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
    [lindex $drivers 0] disconnect
    [lindex $drivers 0] connect $tie_net
    [$gate findITerm Y] connect $scan_out_net
  }

  # Remove the tie cell once it drives nothing
  set tie_loads [lmap iterm [$tie_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $tie_loads] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$and_master getWidth], [$pin_box xMin]))}]
  $gate setLocation $x [$core yMin]
  $gate setPlacementStatus PLACED
  puts "chain $chain: [llength $order] flops"
}

# Check every flop is on one chain
set stitched [concat {*}$orders]
if {[llength $stitched] != [llength $falling] + [llength $rising] ||
    [llength [lsort -unique $stitched]] != [llength $stitched]} {
  error "chains hold [llength $stitched] flops for [expr {[llength $falling] + [llength $rising]}]"
}
set lengths [lmap order $orders {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chain lengths $shortest to $longest"
if {$longest > 1.1 * $shortest} {
  error "chain lengths differ by more than 10%"
}

connect_supplies
save_stage stitch
