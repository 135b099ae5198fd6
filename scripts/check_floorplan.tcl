# Floorplan and scan check

set database build/flow/detail_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
puts "checking $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Targets
set utilization_limit 54.0
set minimum_gap 14.0
set stack_gap 1.08
set keep_out 2.0
set signal_top M7
set supply_layers {M8 M9}

set failures 0

# Record one result
proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "ok    $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Collect the macros and the core
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
report macros [expr {[llength $macros] > 0}] "[llength $macros] macros"

# Check utilization
# Cells, taps and macros over the core, against the routed target, since
# later stages only add cells.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
report utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of %.0f um2 (limit %.0f%%)" $utilization $core_area $utilization_limit]

# Measure the gap between two spans
proc gap {low_a high_a low_b high_b} {
  return [expr {max($low_b - $high_a, $low_a - $high_b)}]
}

# Find a hard placement blockage over a box
proc blocked {left bottom right top} {
  global block
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $left + 0.0005 && [microns [$box xMax]] >= $right - 0.0005 &&
        [microns [$box yMin]] <= $bottom + 0.0005 && [microns [$box yMax]] >= $top - 0.0005} {
      return 1
    }
  }
  return 0
}

# Check the gaps
# Macros side by side abut or keep the minimum gap, to each other and to
# the core edges. Macros stacked one above the other never abut, because
# their M4 pins lie 48 nm from the lower and upper edges. They keep four
# rows under a hard placement blockage, or the minimum gap.
set bad_gaps {}
set stacked 0
foreach a $macros {
  lassign $a inst left bottom right top
  set name [$inst getName]
  foreach {edge distance} [list west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
      south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]] {
    if {$distance < -0.0005 || ($distance > 0.0005 && $distance < $minimum_gap)} {
      lappend bad_gaps [format "%s to the %s edge: %.3f um" $name $edge $distance]
    }
  }
  foreach b $macros {
    lassign $b other other_left other_bottom other_right other_top
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set across [gap $left $right $other_left $other_right]
    set along [gap $bottom $top $other_bottom $other_top]
    if {$across < -0.0005 && $along < -0.0005} {
      lappend bad_gaps "$name overlaps [$other getName]"
    } elseif {$along < -0.0005 && $across > 0.0005 && $across < $minimum_gap} {
      lappend bad_gaps [format "%s to %s: %.3f um" $name [$other getName] $across]
    } elseif {$across < -0.0005 && $along < $stack_gap - 0.0005} {
      lappend bad_gaps [format "%s stacked on %s %.3f um apart" $name [$other getName] $along]
    } elseif {$across < -0.0005 && $along < $minimum_gap} {
      set low [expr {min($top, $other_top)}]
      set high [expr {max($bottom, $other_bottom)}]
      if {![blocked [expr {max($left, $other_left)}] $low [expr {min($right, $other_right)}] $high]} {
        lappend bad_gaps [format "%s stacked on %s with no hard blockage over %.3f um" $name [$other getName] $along]
      }
      incr stacked
    }
  }
}
report gaps [expr {[llength $bad_gaps] == 0}] \
  [expr {[llength $bad_gaps] == 0 ? "every macro abuts or keeps $minimum_gap um, $stacked stacked pairs keep $stack_gap um under a hard blockage" : [join $bad_gaps "; "]}]

# Check the orientation
# A macro's back abuts another macro or the core edge, and its pins face
# the channel on the other side. West of its channel it is MY, east of it
# R0, and nothing is flipped about X.
proc backed {side inst left bottom right top} {
  global macros core_left core_right
  set edge [expr {$side eq "west" ? $left : $right}]
  if {($side eq "west" && abs($edge - $core_left) < 0.0005) ||
      ($side eq "east" && abs($edge - $core_right) < 0.0005)} {
    return 1
  }
  foreach other $macros {
    lassign $other neighbour other_left other_bottom other_right other_top
    set facing [expr {$side eq "west" ? $other_right : $other_left}]
    if {$neighbour ne $inst && abs($facing - $edge) < 0.0005 &&
        [gap $bottom $top $other_bottom $other_top] < -0.0005} {
      return 1
    }
  }
  return 0
}
set bad_orientation {}
foreach macro $macros {
  lassign $macro inst left bottom right top
  set orientation [$inst getOrient]
  set west [backed west $inst $left $bottom $right $top]
  set east [backed east $inst $left $bottom $right $top]
  if {$west && !$east} {
    set expected MY
  } elseif {$east && !$west} {
    set expected R0
  } else {
    set expected "one backed side"
  }
  if {$orientation ne $expected} {
    lappend bad_orientation "[$inst getName] is $orientation, expected $expected"
  }
}
report orientation [expr {[llength $bad_orientation] == 0}] \
  [expr {[llength $bad_orientation] == 0 ? "pins face the channels, none flipped about X" : [join $bad_orientation "; "]}]

# Check the keep-out
# No cell other than a tap or end cap lies within the halo of a macro.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  foreach macro $macros {
    lassign $macro macro_inst macro_left macro_bottom macro_right macro_top
    if {[gap $left $right $macro_left $macro_right] < $keep_out - 0.0005 &&
        [gap $bottom $top $macro_bottom $macro_top] < $keep_out - 0.0005} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report keep-out [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] == 0 ? "no cell within $keep_out um of a macro" : "[llength $intruders] cells, first [lindex $intruders 0]"}]

# Find the regions for the pins
# The middle band lies between the macro rows. The operand slice is the
# span between the two fakeram_256x64 columns. The clock pin stands over
# the easternmost fakeram_256x128 column, at the northeast corner.
set middle [expr {($core_bottom + $core_top) / 2.0}]
set band_low $core_bottom
set band_high $core_top
set operand_columns {}
set bank_columns {}
foreach macro $macros {
  lassign $macro inst left bottom right top
  if {$top < $middle} {
    set band_low [expr {max($band_low, $top)}]
  } else {
    set band_high [expr {min($band_high, $bottom)}]
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend operand_columns [list $left $right]
  } else {
    lappend bank_columns [list $left $right]
  }
}
set operand_columns [lsort -unique -real -index 0 $operand_columns]
set bank_columns [lsort -unique -real -index 0 $bank_columns]
set slice_low [lindex $operand_columns 0 1]
set slice_high [lindex $operand_columns end 0]
set clock_low [lindex $bank_columns end 0]
set clock_high [lindex $bank_columns end 1]

# Check the pin sides
set die [$block getDieArea]
set bad_pins {}
set counts [dict create west 0 south 0 north 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend bad_pins "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
    set ok [expr {$edge eq "west" && $y > $band_low && $y < $band_high}]
  } elseif {$name eq "clk"} {
    set ok [expr {$edge eq "north" && $x > $clock_low && $x < $clock_high &&
      [[$tech findLayer $layer] getRoutingLevel] >= [[$tech findLayer M5] getRoutingLevel]}]
  } elseif {[regexp {^(s_axil_|scan_|irq$|lite_phase$|aresetn$|lite_aresetn$|test_mode$)} $name]} {
    set ok [expr {$edge eq "south" && $x > $slice_low && $x < $slice_high}]
  } else {
    set ok 0
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $signal_top] getRoutingLevel]} {
    set ok 0
  }
  if {$ok} {
    dict incr counts $edge
  } else {
    lappend bad_pins [format "%s on the %s edge at (%.2f, %.2f) on %s" $name $edge $x $y $layer]
  }
}
report pins [expr {[llength $bad_pins] == 0}] \
  [expr {[llength $bad_pins] == 0 ? "[dict get $counts west] west, [dict get $counts south] south, [dict get $counts north] north" : [join [lrange $bad_pins 0 9] "; "]}]

# Find the source of a net through buffers
# The source is an input port's name or the driving pin of a cell other
# than a buffer, as instance/pin.
proc net_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the loads of a net through buffers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Check the scan flops
# Every flop is a scan flop whose enable comes from scan_en.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
set enables [dict create]
set bad_enable 0
set open_inputs 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {![dict exists $enables $net]} {
    dict set enables $net [net_source $net]
  }
  if {[dict get $enables $net] ne "scan_en"} {
    incr bad_enable
  }
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
report scan-flops [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] other sequential cells[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"
report scan-enable [expr {$bad_enable == 0 && $open_inputs == 0}] \
  "$bad_enable scan enables not from scan_en, $open_inputs scan inputs open"

# Check the chains
# A chain runs from a scan_in port through SI and QN to a scan_out port.
# Before stitching, each SI takes its own flop's QN, and no chain exists.
set lengths {}
set bad_ends {}
set self_loops 0
foreach flop $scan_flops {
  if {[net_source [[$flop findITerm SI] getNet]] eq "[$flop getName]/QN"} {
    incr self_loops
  }
}
if {$self_loops == [llength $scan_flops]} {
  report chains 1 "not stitched yet, every scan input on its own flop's output"
} else {
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set length 0
    set net [$bterm getNet]
    set visited [dict create]
    set last ""
    set end_net "NULL"
    while {$net ne "NULL" && ![dict exists $visited $net]} {
      dict set visited $net 1
      set next "NULL"
      foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          incr length
          set last [$iterm getInst]
          set next [[$last findITerm QN] getNet]
          break
        }
      }
      if {$next eq "NULL"} {
        set end_net $net
      }
      set net $next
    }
    lappend lengths $length

    # Follow the chain end to its scan output
    # The last flop must reach scan_out of the same index through an AND
    # gate with test_mode, and must not be a synchronizer's first stage.
    set index [string map {scan_in scan_out} [$bterm getName]]
    set gated 0
    foreach iterm [net_loads $end_net] {
      set gate [$iterm getInst]
      if {![string match AND2* [[$gate getMaster] getName]]} {
        continue
      }
      set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
      if {[net_source [[$gate findITerm $other] getNet]] ne "test_mode"} {
        continue
      }
      set output [[$gate findITerm Y] getNet]
      while {$output ne "NULL"} {
        set reached ""
        foreach port [$output getBTerms] {
          set reached [$port getName]
        }
        if {$reached ne ""} {
          break
        }
        set output [lindex [lmap load [$output getITerms] {
          if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} continue
          [[$load getInst] findITerm Y] getNet
        }] 0]
        if {$output eq ""} {
          set output "NULL"
        }
      }
      if {$reached eq $index} {
        set gated 1
      }
    }
    if {!$gated} {
      lappend bad_ends "[$bterm getName] ends without a test_mode gate to $index"
    }
    if {$last ne "" && [string match *stage1* [$last getName]] && [string match *sync* [$last getName]]} {
      lappend bad_ends "[$bterm getName] ends on [$last getName]"
    }
  }
  set total [expr [join [concat 0 $lengths] +]]
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  report chains [expr {$total == [llength $scan_flops] && [llength $lengths] == 8 && $longest <= 1.1 * $shortest}] \
    "[llength $lengths] chains of lengths [join $lengths {, }], $total of [llength $scan_flops] flops, within 10%: [expr {$longest <= 1.1 * $shortest ? "yes" : "no"}]"
  report chain-ends [expr {[llength $bad_ends] == 0}] \
    [expr {[llength $bad_ends] == 0 ? "every chain ends through a test_mode gate on its scan output, none on a synchronizer's first stage" : [join $bad_ends "; "]}]
}

# Check the supply pins
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" ||
        [[$iterm getNet] getSigType] ne $type)} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supply-pins [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] == 0 ? "every supply pin on a net of its kind" : "[llength $open_supplies] open, first [lindex $open_supplies 0]"}]

# Check the routing layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
report routing-layers [expr {$highest eq $signal_top}] "signals on $lowest to $highest"

# Check the supply layers
# Straps lie on M8 and M9 only. Rails and the metal of via stacks are the
# only supply shapes below, and no stack piece is longer than 2 um.
set straps [dict create]
set stray {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [microns [expr {max([$box getDX], [$box getDY])}]]
      if {$layer in $supply_layers} {
        dict incr straps $layer
      } elseif {$layer ni {M1 M2} && $length > 2.0} {
        lappend stray [format "%s %.1f um on %s" $net $length $layer]
      }
    }
  }
}
report supply-layers [expr {[llength $stray] == 0 && [dict size $straps] == [llength $supply_layers]}] \
  [expr {[llength $stray] == 0 ? "straps: [join [lmap {layer count} $straps {string cat $layer " " $count}] {, }]" : [join [lrange $stray 0 4] "; "]}]

if {$failures > 0} {
  puts "floorplan check FAILED: $failures"
  exit 1
}
puts "floorplan check passed"
