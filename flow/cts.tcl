# Clock tree

source [file join [file dirname [info script]] setup.tcl]

load_stage detail_place both
read_constraints
set half_period [expr {[get_property [get_clocks clk_main] period] / 2.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find the channels and the middle band
# Every region has its tap at the centre of its channel, halfway up the
# middle band.
proc macro_box {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  return [$inst getBBox]
}
set west [macro_box {gen_lane\[0\].u_lane.u_operand.u_sram_a.u_macro}]
set east [macro_box {gen_lane\[0\].u_lane.u_operand.u_sram_b.u_macro}]
set tap_x [list [expr {([$west xMax] + [$east xMin]) / 2}]]
set lanes 0
while {[$block findInst "gen_lane\\\[$lanes\\\].u_lane.u_gate.u_cell"] ne "NULL"} {
  set west [macro_box "gen_lane\\\[$lanes\\\].u_lane.u_acc.gen_bank\\\[0\\\].u_bank.u_macro"]
  set east [macro_box "gen_lane\\\[$lanes\\\].u_lane.u_acc.gen_bank\\\[1\\\].u_bank.u_macro"]
  lappend tap_x [expr {([$west xMax] + [$east xMin]) / 2}]
  incr lanes
}
set south [macro_box {gen_lane\[0\].u_lane.u_acc.gen_bank\[0\].u_bank.u_macro}]
set north [macro_box {gen_lane\[0\].u_lane.u_acc.gen_bank\[2\].u_bank.u_macro}]
set band_y [expr {([$south yMax] + [$north yMin]) / 2}]
puts "[llength $tap_x] taps at x [lmap x $tap_x {expr {$x / double($dbu)}}], band at y [expr {$band_y / double($dbu)}]"
if {[llength $tap_x] != 4} {
  error "the trunk is drawn for four taps"
}

# Place a clock cell
# Cells are centred on the point and legalized later.
proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Create a clock buffer driving a new net
proc clock_buffer {name cell input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $cell] ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_cell $buffer $x $y
  return $net
}

# Collect the clock sinks
# Sinks are sorted by the net that feeds them now: the free clock, the lite
# clock and each lane clock. SRAM clock pins are set aside and join the
# tree after it is built, each behind a buffer of its own.
set clock_net [[$block findBTerm clk] getNet]
set lite_gate [$block findInst u_lite_gate.u_cell]
set lane_gates {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_gates [$block findInst "gen_lane\\\[$lane\\\].u_lane.u_gate.u_cell"]
}
set gates [concat [list $lite_gate] $lane_gates]
set domains [list free $clock_net lite [[$lite_gate findITerm GCLK] getNet]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend domains lane$lane [[[lindex $lane_gates $lane] findITerm GCLK] getNet]
}
set sinks [dict create]
set srams {}
dict for {domain net} $domains {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $iterm $domain]
      $iterm disconnect
    } elseif {$inst ni $gates} {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks $domain [list $iterm $x $y]
    }
  }
}
dict for {domain list} $sinks {
  puts "$domain: [llength $list] register clock pins"
}
puts "[llength $srams] SRAM clock pins set aside"

# Build the trunk
# The clock pin stands over the east bank column at the corner. The root
# sits at the top of the last lane's channel and drives the trunk down the
# channel to a repeater where it turns into the middle band, which drives
# it west to the centre buffer, which drives the band to every tap.
# Unrepeated, the 210 um from the corner to the centre reached the centre
# buffer with a 209 ps slew in the first layout run. Trunk cells are SLVT,
# so that the insertion delay from the corner stays within its limit.
set core [$block getCoreArea]
set channel_x [lindex $tap_x end]
set root [clock_buffer clock_root BUFx24_ASAP7_75t_SL $clock_net $channel_x [expr {[$core yMax] - 2 * $dbu}]]
set turn [clock_buffer clock_turn BUFx24_ASAP7_75t_SL $root $channel_x [expr {$band_y + 4 * $dbu}]]
set centre_x [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set band [clock_buffer clock_band BUFx24_ASAP7_75t_SL $turn $centre_x $band_y]
set trunk_nets [list $root $turn $band]

# Move the clock gates to their taps
# The lite gate serves the operand slice and each lane gate its own lane.
# Each is upsized and made SLVT to drive its two spines.
set gate_nets [dict create]
set region_of [dict create lite 0]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set region_of lane$lane [expr {$lane + 1}]
}
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach gate $gates domain [dict keys [dict remove $domains free]] {
  set region [dict get $region_of $domain]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $band
  place_cell $gate [expr {[lindex $tap_x $region] + 3 * $dbu}] $band_y
  dict set gate_nets $domain [[$gate findITerm GCLK] getNet]
}

# Split the free registers among the taps
# Each free register joins the tap nearest to it along the band, and every
# tap with free registers gets a buffer for them, so that gated and free
# registers sit the same number of cells below the band. The buffer is a
# BUFx12f: a BUFx4 took 50 ps from a 102 ps input slew in the first layout.
set domain_sinks [dict remove $sinks free]
foreach sink [dict get $sinks free] {
  set x [lindex $sink 1]
  set nearest 0
  for {set region 1} {$region < 4} {incr region} {
    if {abs($x - [lindex $tap_x $region]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $region
    }
  }
  dict lappend domain_sinks free$nearest $sink
}
for {set region 0} {$region < 4} {incr region} {
  if {[dict exists $domain_sinks free$region]} {
    dict set gate_nets free$region [clock_buffer clock_free_$region BUFx12f_ASAP7_75t_SL \
      $band [expr {[lindex $tap_x $region] - 3 * $dbu}] $band_y]
  }
}

# Build the spines
# Every gate and free buffer drives one spine north and one south of the
# band's centre line, where it has registers, and each spine net takes the
# registers on its side. The falling-edge registers (the SRAM input
# registers) get spines of their own: a buffer passes a falling edge about
# 30 ps later than a rising one at SS, so on shared leaves they arrived
# that much after their neighbours in the first layout run. On their own
# spines they get their own trees, which the balancing below times on the
# falling edge.
set spine_nets {}
set spine_of [dict create]
set falling_spines {}
dict for {domain list} $domain_sinks {
  set net [dict get $gate_nets $domain]
  set driver [lindex [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach sink $list {
    lassign $sink iterm x y
    set side [expr {$y >= $band_y ? "north" : "south"}]
    if {[string match SDFL* [[[$iterm getInst] getMaster] getName]]} {
      append side _fall
    }
    if {![dict exists $spine_of $domain $side]} {
      set offset [expr {[string match north* $side] ? 2 : -2}]
      set spine [clock_buffer clock_spine_${domain}_$side BUFx12f_ASAP7_75t_SL $net \
        $driver_x [expr {$driver_y + $offset * $dbu}]]
      lappend spine_nets $spine
      dict set spine_of $domain $side $spine
      if {[string match *_fall $side]} {
        lappend falling_spines [$spine getName]
      }
    }
    $iterm disconnect
    $iterm connect [dict get $spine_of $domain $side]
  }
}
foreach net [dict values $gate_nets] {
  if {[llength [$net getITerms]] < 2} {
    error "clock net [$net getName] drives nothing"
  }
}
puts "[llength $spine_nets] spines"

# Give the vertical trunk wide wires
# Triple width and double spacing on M7 cut the trunk's resistance and
# shield it from coupling. Double width is not allowed: the kit's rule
# M7.W.3 forbids a width that is an even multiple of the 32 nm minimum,
# and the layout run of commit 5c34e3b broke it on its trunk.
# The horizontal runs on M6 keep the default rule. Under each M9 strap the
# power grid's via stacks leave an M6 pad on every rail of the strap's net,
# so a horizontal wire finds 216 nm between the pads of the VDD and VSS
# columns, and a wide M6 wire needs 96 nm with 72 nm of spacing on each
# side. The router then dropped the wide band to M4 under every strap
# column, and the extracted band had four times the estimated resistance.
create_ndr -name clock_trunk -width {M7 0.096} -spacing {M7 0.064}
foreach net [concat $trunk_nets [dict values $gate_nets]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the leaf clusters under the spines
# Only the spine nets are given, so the trunk above them stays as drawn. The
# rules above are the trunk's own, so the tree builder adds none.
set start [clock seconds]
clock_tree_synthesis \
  -clk_nets [lmap net $spine_nets {$net getName}] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load
puts "leaf clusters built in [expr {[clock seconds] - $start}] s"

# Merge the tree builder's root into each spine buffer
# The tree builder hangs a root buffer of its own on each spine net, of the
# same cell and beside the spine buffer, so every register saw two BUFx12f
# in a row. The spine buffer now drives the root's loads, and the root goes.
set merged 0
foreach net $spine_nets {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} {
    continue
  }
  set below [[$root findITerm Y] getNet]
  set moved [lmap iterm [$below getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
  incr merged
}
puts "$merged tree builder roots merged into their spine buffers"

# Legalize the tree
connect_supplies
detailed_placement
set_propagated_clock [all_clocks]

# Time the tree on global routes
# The tree is balanced on the parasitics of a global route, because the
# placement estimate has one wire model for every clock net, while the
# trunk and spines are routed on M6 and M7 and the leaves on M2 and M3. On
# that estimate the extracted tree of the last layout read 40 ps later,
# and unevenly. Each edit below is routed incrementally.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
proc begin_tree_edit {} {
  global_route -start_incremental
}
proc end_tree_edit {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Read the mean arrival under each spine at SS
# The mean counts every register clock pin below the spine. The SRAMs hang
# off the spines (below); one under a spine would count with its internal
# latency added to its pin.
proc clock_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  set latest 0.0
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  set latest [expr {$latest * 1e12}]
  if {$edge eq "fall"} {
    set latest [expr {$latest - $::half_period}]
  }
  return $latest
}
proc spine_sinks {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[spine_sinks [get_nets -of_objects $output]]
    } else {
      lappend found $pin
    }
  }
  return $found
}
proc spine_arrivals {} {
  global spine_nets falling_spines
  set means [dict create]
  foreach net $spine_nets {
    set total 0.0
    set count 0
    set edge [expr {[$net getName] in $falling_spines ? "fall" : "rise"}]
    foreach pin [spine_sinks [get_nets [$net getName]]] {
      set arrival [clock_arrival $pin [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "rise" : $edge}]]
      switch [get_property [get_cells -of_objects $pin] ref_name] {
        fakeram_256x128 {set arrival [expr {$arrival + 40}]}
        fakeram_256x64 {set arrival [expr {$arrival + 30}]}
      }
      set total [expr {$total + $arrival}]
      incr count
    }
    dict set means $net [expr {$total / $count}]
  }
  return $means
}

set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

# Balance the spines finely
# A delay buffer is too coarse a step: in the layout of commit 3032d15 the
# spine means of one lane lay 26 ps apart once extracted, and the spines'
# spread was most of the clock skew. Each spine whose mean lies more than
# 4 ps before the target, the latest spine's mean after the coarse
# balance, steps its spine buffer down a ladder of weaker buffers, about 5
# ps a step, round by round. A spine that passes the target by more than
# 4 ps steps back once and stays there.
set spine_ladder {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set spine_step [dict create]
set spine_frozen {}
proc spine_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc set_spine_step {net step} {
  global db spine_ladder spine_step
  set driver [spine_driver $net]
  $driver swapMaster [$db findMaster [lindex $spine_ladder $step]_ASAP7_75t_SL]
  dict set spine_step [$net getName] $step
}
proc delay_spine {net suffix} {
  global block delay_master
  set driver [spine_driver $net]
  set input [$driver findITerm A]
  set name "[$net getName]_delay_$suffix"
  set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $delayed
  [$buffer findITerm Y] connect $delayed
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
proc fine_balance {label target} {
  global spine_ladder spine_step spine_frozen
  for {set round 1} {$round <= 8} {incr round} {
    report_worst_slack -max > /dev/null
    set means [spine_arrivals]
    set changed 0
    begin_tree_edit
    dict for {net mean} $means {
      set name [$net getName]
      set step [expr {[dict exists $spine_step $name] ? [dict get $spine_step $name] : 0}]
      if {$name in $spine_frozen} {
        continue
      }
      set gap [expr {$target - $mean}]
      if {$gap < -4.0 && $step > 0} {
        set_spine_step $net [expr {$step - 1}]
        lappend spine_frozen $name
        incr changed
      } elseif {$gap > 4.0 && $step < [llength $spine_ladder] - 1} {
        set steps [expr {max(1, min(3, int($gap / 5.0)))}]
        set_spine_step $net [expr {min($step + $steps, [llength $spine_ladder] - 1)}]
        incr changed
      } elseif {$gap > 6.0} {
        # At the ladder's end, a delay buffer ahead and five steps back
        delay_spine $net fine$round
        set_spine_step $net [expr {max(0, $step - 5)}]
        incr changed
      }
    }
    end_tree_edit
    puts [format "%s round %d: spine means %.1f to %.1f ps (target %.1f), %d spine buffers resized" $label \
      $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $changed]
    if {$changed == 0} {
      break
    }
  }
  report_worst_slack -max > /dev/null
  set means [spine_arrivals]
  dict for {net mean} $means {
    puts [format "  %-36s %6.1f ps  %s" [$net getName] $mean [[[spine_driver $net] getMaster] getName]]
  }
}

# Give each SRAM clock pin a buffer of its own off the spines
# Each SRAM clock pin gets a BUFx12f beside the pin, fed by a feeder buffer
# (BUFx12f) beside its domain's clock gate, or for the free clock beside
# the nearest tap's free buffer, so that no SRAM loads a spine. Hung on
# the tree nets, the SRAM buffers' long inputs slowed whole spines after
# they were balanced: in the layout of commit 3032d15 the free spines,
# which had carried the operand SRAMs until the buffers took them, came
# out 40 ps before the rest once extracted. Hung on the clock gate's own
# output, the long SRAM branches slowed the gate's every spine by about
# 30 ps. Behind the feeder an SRAM arrives a little early, and the SRAM
# rounds below delay it to the mean.
proc output_pin {inst} {
  set iterm [$inst findITerm Y]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm GCLK]
  }
  return $iterm
}
proc register_mean {} {
  global spine_nets falling_spines
  set total 0.0
  set count 0
  foreach net $spine_nets {
    set edge [expr {[$net getName] in $falling_spines ? "fall" : "rise"}]
    foreach pin [spine_sinks [get_nets [$net getName]]] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set total [expr {$total + [clock_arrival $pin $edge]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
set sram_index 0
set sram_taps {}
set sram_feeders [dict create]
begin_tree_edit
foreach entry $srams {
  lassign $entry iterm domain
  lassign [$iterm getAvgXY] found x y
  set latency [expr {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128" ? 40.0 : 30.0}]
  if {$domain eq "free"} {
    set best ""
    set best_distance 0
    dict for {name net} $gate_nets {
      if {![string match free* $name]} continue
      set driver [spine_driver $net]
      lassign [[output_pin $driver] getAvgXY] found bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set tap $best
  } else {
    set tap [dict get $gate_nets $domain]
  }
  if {![dict exists $sram_feeders [$tap getName]]} {
    set driver [spine_driver $tap]
    lassign [[output_pin $driver] getAvgXY] found dx dy
    dict set sram_feeders [$tap getName] [clock_buffer clock_sram_feed_[dict size $sram_feeders] BUFx12f_ASAP7_75t_SL \
      $tap $dx [expr {$dy + 4 * $dbu}]]
  }
  set feeder [dict get $sram_feeders [$tap getName]]
  $iterm disconnect
  incr sram_index
  set net [clock_buffer clock_sram_$sram_index BUFx12f_ASAP7_75t_SL $feeder $x $y]
  $iterm connect $net
  lappend sram_taps [list $iterm $latency [$net getName] 0]
  puts "[[$iterm getInst] getName] on [$feeder getName] through clock_sram_${sram_index}_buffer"
}
end_tree_edit

# Balance the SRAM clock pins
# Each round times every SRAM's arrival plus its internal latency against
# the mean register arrival: more than 16 ps early, it gets a delay buffer
# ahead of its buffer; more than 4 ps early, its buffer steps down a ladder
# of weaker buffers; more than 4 ps late, one step back.
set sram_ladder {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4}
proc sram_balance {label rounds} {
  global sram_taps sram_ladder block db delay_master
  for {set round 1} {$round <= $rounds} {incr round} {
    report_worst_slack -max > /dev/null
    set target [register_mean]
    set changed 0
    set worst 0.0
    set updated {}
    begin_tree_edit
    foreach entry $sram_taps {
      lassign $entry iterm latency net_name step
      set net [$block findNet $net_name]
      set buffer [spine_driver $net]
      set sram_pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
      set error [expr {[clock_arrival $sram_pin rise] + $latency - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {$error < -16.0} {
        set input [$buffer findITerm A]
        set name "${net_name}_delay_$label$round"
        set delay [odb::dbInst_create $block $delay_master ${name}_buffer]
        set delayed [odb::dbNet_create $block $name]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $delayed
        [$delay findITerm Y] connect $delayed
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr changed
      } elseif {$error < -4.0 && $step < [llength $sram_ladder] - 1} {
        set step [expr {min($step + max(1, int(-$error / 5.0)), [llength $sram_ladder] - 1)}]
        $buffer swapMaster [$db findMaster [lindex $sram_ladder $step]_ASAP7_75t_SL]
        incr changed
      } elseif {$error > 4.0 && $step > 0} {
        incr step -1
        $buffer swapMaster [$db findMaster [lindex $sram_ladder $step]_ASAP7_75t_SL]
        incr changed
      }
      lappend updated [list $iterm $latency $net_name $step]
      puts [format "  %s %+.1f ps from the mean" [[$iterm getInst] getName] $error]
    }
    set sram_taps $updated
    end_tree_edit
    puts [format "%s round %d: register mean %.1f ps, worst SRAM %.1f ps from it, %d changed" $label $round $target $worst $changed]
    if {$changed == 0} {
      break
    }
  }
}

# Speed up the late branches
# The tree builder balances each spine on its own, and its branches can
# still differ. Walking down from each spine, a tree buffer whose
# registers arrive more than 8 ps after the spine's mean is upsized one
# step, round by round, and the walk does not go below it in that round.
set tree_ladder {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
proc tree_loads {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}
proc branch_mean {inst arrivals} {
  set total 0.0
  set count 0
  foreach load [tree_loads $inst] {
    set name [$load getName]
    if {[dict exists $arrivals $name]} {
      set total [expr {$total + [dict get $arrivals $name]}]
      incr count
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      lassign [branch_mean $load $arrivals] t c
      set total [expr {$total + $t}]
      incr count $c
    }
  }
  return [list $total $count]
}
proc speed_up {inst arrivals limit} {
  global db tree_ladder delay_master
  set upsized 0
  foreach load [tree_loads $inst] {
    set master [[$load getMaster] getName]
    if {![string match BUF* $master] || [$load getMaster] eq $delay_master || [string match clock_sram_* [$load getName]]} {
      continue
    }
    lassign [branch_mean $load $arrivals] total count
    if {$count == 0} {
      continue
    }
    set cell [lindex [split $master _] 0]
    set step [lsearch $tree_ladder $cell]
    if {$total / $count > $limit && $step >= 0 && $step < [llength $tree_ladder] - 1} {
      $load swapMaster [$db findMaster [lindex $tree_ladder [expr {$step + 1}]]_ASAP7_75t_SL]
      incr upsized
    } else {
      incr upsized [speed_up $load $arrivals $limit]
    }
  }
  return $upsized
}
for {set round 1} {$round <= 3} {incr round} {
  report_worst_slack -max > /dev/null
  set upsized 0
  begin_tree_edit
  foreach net $spine_nets {
    set edge [expr {[$net getName] in $falling_spines ? "fall" : "rise"}]
    set arrivals [dict create]
    set total 0.0
    foreach pin [spine_sinks [get_nets [$net getName]]] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property $cell ref_name]]} {
        continue
      }
      set arrival [clock_arrival $pin $edge]
      dict set arrivals [get_full_name $cell] $arrival
      set total [expr {$total + $arrival}]
    }
    if {[dict size $arrivals] == 0} {
      continue
    }
    set mean [expr {$total / [dict size $arrivals]}]
    incr upsized [speed_up [spine_driver $net] $arrivals [expr {$mean + 8.0}]]
  }
  end_tree_edit
  puts "late branch round $round: $upsized tree buffers upsized"
  if {$upsized == 0} {
    break
  }
}

# Balance the spines
# Each spine whose registers see the clock more than one buffer delay
# (26 ps) before the latest spine's gets a delay buffer ahead of its
# driver, round by round (at most ten), because the tree builder balances
# each spine on its own only. With a 20 ps threshold, on the M3 and M4
# estimate, each round overshot by a few ps and the latest spine crept up
# by 21 ps in six rounds.
for {set round 1} {$round <= 10} {incr round} {
  report_worst_slack -max > /dev/null
  set means [spine_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  begin_tree_edit
  dict for {net mean} $means {
    if {$latest - $mean <= 26.0} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }] 0]
    set input [$driver findITerm A]
    set name "[$net getName]_delay_$round"
    set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $delayed
    [$buffer findITerm Y] connect $delayed
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  end_tree_edit
  puts [format "balance round %d: spine means %.1f to %.1f ps, %d delay buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] $latest $added]
  if {$added == 0} {
    break
  }
}

report_worst_slack -max > /dev/null
set fine_target [tcl::mathfunc::max {*}[dict values [spine_arrivals]]]
fine_balance "fine balance" $fine_target

# Raise the early leaves
# Within a spine the tree builder's leaves spread by up to 70 ps, and in the
# first layout run with these spines four stream input registers, on the
# earliest leaves, arrived 46 ps before the mean (the port skew limit is
# 45 ps). Each leaf buffer whose registers arrive more than 14 ps before the
# mean of all registers gets a delay buffer ahead of it, in up to three
# rounds. Registers hung beside buffers on a branch net get a delay buffer
# of their own instead, because delaying the branch buffer would delay
# every leaf below it: on a trial tree one register so delayed a branch of
# 200 registers by 36 ps.
proc register_edge {pin} {
  return [expr {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
}
for {set round 1} {$round <= 3} {incr round} {
  report_worst_slack -max > /dev/null
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach net $spine_nets {
    foreach pin [spine_sinks [get_nets [$net getName]]] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property $cell ref_name]]} {
        continue
      }
      set arrival [clock_arrival $pin [register_edge $pin]]
      set total [expr {$total + $arrival}]
      incr count
      set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $arrival} {
        dict set leaves $leaf $arrival
      }
    }
  }
  set mean [expr {$total / $count}]
  set added 0
  begin_tree_edit
  dict for {leaf arrival} $leaves {
    if {$arrival >= $mean - 14.0} {
      continue
    }
    set driver [$block findInst $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    # A branch buffer that drives registers beside its buffers keeps its
    # timing: those registers move behind a delay buffer of their own.
    set output [[$driver findITerm Y] getNet]
    set side {}
    set branch 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set branch 1
      } else {
        lappend side $iterm
      }
    }
    if {$branch} {
      set name "[$output getName]_side_$round"
      set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
      set delayed [odb::dbNet_create $block $name]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $delayed
      foreach iterm $side {
        $iterm disconnect
        $iterm connect $delayed
      }
      lassign [[lindex $side 0] getAvgXY] found x y
      place_cell $buffer $x $y
      incr added
      continue
    }
    set input [$driver findITerm A]
    set name "[[[$driver findITerm Y] getNet] getName]_early_$round"
    set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $delayed
    [$buffer findITerm Y] connect $delayed
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  end_tree_edit
  puts [format "early leaf round %d: register mean %.1f ps, %d delay buffers added" $round $mean $added]
  if {$added == 0} {
    break
  }
}

sram_balance sram 6

fine_balance "final balance" $fine_target
sram_balance "sram final" 3


connect_supplies
begin_tree_edit
detailed_placement
end_tree_edit
report_clock_skew
report_clock_latency
report_stage_timing cts_tree global_routing
write_db $build_dir/cts_tree.odb

# Time the ports against the tree
# The port budgets count from the mean arrival at the registers, which the
# constraints read again now that the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup and hold
# Setup is repaired at SS and hold at FF, on the placement estimate:
# repair_timing on the global routes of this session stops with EST-0104.
# The global-route stage repairs both again on its routes. The HB delay
# cells, which the platform bars, are freed for hold.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $::env(FLOW_DONT_USE)
detailed_placement
check_placement -verbose
connect_supplies
save_stage cts

report_clock_skew
report_stage_timing cts
report_design_area
