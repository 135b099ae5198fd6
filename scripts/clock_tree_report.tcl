# Clock tree traced from the clk port

source [file join [file dirname [info script]] extracted_session.tcl]

set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]

run_check clock_tree_report ${mode}_$corner {
  set internal_latency {fakeram_256x128 40.0 fakeram_256x64 30.0}

  load_database
  load_extracted $corner $mode
  note "arrivals are late arrivals, with the late derate of the constraints, from the ideal edge at the clk port, on the edge that the branch carries (fall under a falling-edge spine and at SDFL clock pins, rise elsewhere); slews are the worse of rise and fall"
  note "the insertion delay runs from the earliest early arrival to the latest late arrival"

  # Find the capturing edge of a cell's clock pin
  proc active_edge {lib_cell port} {
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q" && [[$arc_set from] name] eq $port} {
        return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    return ""
  }

  # Find the ideal edges at the clk port
  set port_pin [sta::get_port_pin [get_ports clk]]
  foreach edge {rise fall} {
    set early [get_property $port_pin arrival_min_$edge]
    set late [get_property $port_pin arrival_max_$edge]
    if {$early in {INF -INF} || $late in {INF -INF}} {
      cannot_run "no clock arrives at the clk port"
    }
    if {abs($late - $early) > 0.01} {
      cannot_run [format "the %s edge at the clk port is not ideal (early %.2f ps, late %.2f ps)" $edge $early $late]
    }
    dict set port_arrival $edge $early
  }

  # Measure a pin on one edge, late unless asked for early
  proc arrival {pin edge {bound max}} {
    set value [get_property $pin arrival_${bound}_$edge]
    if {$value in {INF -INF}} {
      cannot_run "no clock edge at [get_full_name $pin]"
    }
    return [expr {$value - [dict get $::port_arrival $edge]}]
  }
  proc slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }

  # Name the role of a clock cell
  # The trunk, taps, spines, their delay buffers, the SRAM feeders and
  # clock buffers with their delay buffers, and the delay buffers of early
  # leaves and of registers beside branch buffers are named by the tree
  # stage, and the tree builder's buffers begin with clkbuf.
  proc role {name ref} {
    switch -regexp -- $name {
      {^clock_root_buffer$} {return root}
      {^clock_turn_buffer$} {return repeater}
      {^clock_band_buffer$} {return band}
      {^clock_free_\d+_buffer$} {return free}
      {^clock_spine_(.+)_delay_(fine)?\d+_buffer$} {return delay}
      {^clock_spine_(.+)_buffer$} {return spine}
      {^clock_sram_feed_\d+_buffer$} {return feed}
      {^clock_sram_\d+_delay_.+_buffer$} {return sram_delay}
      {^clock_sram_\d+_buffer$} {return sram}
      {_early_\d+_buffer$} {return early}
      {_side_\d+_buffer$} {return side}
      {^clkbuf_} {return branch}
    }
    if {[string match ICG* $ref]} {
      return gate
    }
    return ""
  }

  # Trace the tree from the clk port
  # Every load of a clock net is a buffer or clock gate, whose output net
  # is traced in turn, or a clock pin of a register or SRAM.
  set clock_net [get_nets [[[$block findBTerm clk] getNet] getName]]
  set cells [dict create]
  set sinks {}
  set stack [list [list $clock_net "clk port" 0 "" ""]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net parent depth spine tap
    set stack [lrange $stack 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {[regexp {^(BUF|HB)} $ref] || [string match ICG* $ref]} {
        set kind [role $name $ref]
        if {$kind eq "" || ($kind eq "gate" && $port ne "CLK")} {
          cannot_run "clock cell $name ($ref) on $port has no known role in the tree"
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} {
          cannot_run "clock cell $name has [llength $output] outputs"
        }
        set cell_spine $spine
        set cell_tap $tap
        if {$kind in {delay spine}} {
          regexp {^clock_spine_(.+?)(_delay_(fine)?\d+)?_buffer$} $name -> cell_spine
        }
        if {$kind in {gate free}} {
          set cell_tap $name
        }
        dict set cells $name [dict create name $name ref $ref role $kind parent $parent depth [expr {$depth + 1}] \
          spine $cell_spine tap $cell_tap input $pin output $output leaf 0]
        lappend stack [list [get_nets -of_objects $output] $name [expr {$depth + 1}] $cell_spine $cell_tap]
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks [list $pin $cell $name $ref $port $parent $depth $spine]
      } else {
        cannot_run "the clock reaches [get_full_name $pin] ($ref), which is neither a clock cell nor a clock pin"
      }
    }
  }

  # Check that the trace found every clock pin
  set clock_pins [all_registers -clock_pins]
  set macro_count 0
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macro_count
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  dict for {master found} $macro_masters {
    if {![dict exists $internal_latency $master]} {
      cannot_run "macro $master has no internal latency"
    }
  }
  set sram_sinks 0
  foreach sink $sinks {
    if {[dict exists $internal_latency [lindex $sink 3]]} {
      incr sram_sinks
    }
  }
  result trace/$mode/$corner [expr {[llength $sinks] == [llength $clock_pins] && $sram_sinks == $macro_count}] \
    [format "%d clock cells, %d clock pins reached from the clk port of %d in the design, %d of %d SRAM clock pins" \
      [dict size $cells] [llength $sinks] [llength $clock_pins] $sram_sinks $macro_count]

  # Measure every clock cell
  # Cells under a falling-edge spine carry the falling edge to their
  # registers, and every other cell the rising edge.
  dict for {name cell} $cells {
    set edge [expr {[string match *_fall [dict get $cell spine]] ? "fall" : "rise"}]
    set output [dict get $cell output]
    dict set cells $name edge $edge
    dict set cells $name in_arrival [arrival [dict get $cell input] $edge]
    dict set cells $name out_arrival [arrival $output $edge]
    dict set cells $name in_slew [slew [dict get $cell input]]
    dict set cells $name out_slew [slew $output]
    dict set cells $name clock [join [lsort [lmap clock [get_property $output clocks] {get_name $clock}]] /]
  }

  # Measure every sink
  set edges [dict create]
  set measured {}
  set wrong_edge {}
  foreach sink $sinks {
    lassign $sink pin cell name ref port parent depth spine
    if {![dict exists $edges $ref,$port]} {
      dict set edges $ref,$port [active_edge [lindex [get_lib_cells -of_objects $cell] 0] $port]
    }
    set edge [dict get $edges $ref,$port]
    if {$edge eq ""} {
      cannot_run "no capturing edge for $ref/$port"
    }
    if {($edge eq "fall") != [string match *_fall $spine]} {
      lappend wrong_edge [get_full_name $pin]
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      cannot_run "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set latency 0.0
    set kind register
    if {[dict exists $internal_latency $ref]} {
      set kind sram
      set latency [dict get $internal_latency $ref]
    } elseif {[dict get $cells $parent role] eq "branch"} {
      dict set cells $parent leaf 1
    }
    lappend measured [list [get_full_name $pin] $name $ref $kind [lindex $clocks 0] $edge [arrival $pin $edge] $latency \
      [slew $pin] $parent $spine $depth [arrival $pin $edge min]]
  }
  result edges/$mode/$corner [expr {[llength $wrong_edge] == 0}] \
    [format "%d clock pins on a spine of the other edge%s" [llength $wrong_edge] \
      [expr {[llength $wrong_edge] ? ", first [lindex $wrong_edge 0]" : ""}]]
  dict for {name cell} $cells {
    if {[dict get $cell role] eq "branch" && [dict get $cell leaf]} {
      dict set cells $name role leaf
    }
  }

  # Shorten a cell name
  proc short {ref} {
    return [string map {_ASAP7_75t_ _} $ref]
  }

  # Count the cells of a list
  proc cell_counts {refs} {
    set counts {}
    foreach ref $refs {
      dict incr counts [short $ref]
    }
    return [join [lmap {ref count} [lsort -stride 2 -index 0 $counts] {expr {$count == 1 ? $ref : "$count $ref"}}] ", "]
  }

  # Give the span of a list of numbers
  proc span {values} {
    if {[llength $values] == 0} {
      return [list - -]
    }
    return [list [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
  }
  proc worst {values} {
    return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "-"}]
  }

  # List the trunk and taps
  keep ""
  keep "Trunk and taps ($corner)"
  keep [format "%-34s %-11s %-12s %-10s %6s %8s %8s %8s %8s" instance role cell clock fanout "in ps" "out ps" "in slew" "out slew"]
  set trunk [lsort -integer -index 1 [lmap {name cell} $cells {
    if {[dict get $cell role] ni {root repeater band gate free}} continue
    list $name [dict get $cell depth]
  }]]
  foreach item $trunk {
    set cell [dict get $cells [lindex $item 0]]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects [dict get $cell output]] -filter "direction == input"]]
    keep [format "%-34s %-11s %-12s %-10s %6d %8.1f %8.1f %8.1f %8.1f" [dict get $cell name] [dict get $cell role] \
      [short [dict get $cell ref]] [dict get $cell clock] $fanout [dict get $cell in_arrival] [dict get $cell out_arrival] \
      [dict get $cell in_slew] [dict get $cell out_slew]]
  }

  # Summarize each level of the tree
  keep ""
  keep "Levels ($corner)"
  keep [format "%-22s %6s %8s %8s %8s %8s %8s  %s" level count "in min" "in max" "out min" "out max" slew cells]
  set labels {
    root "root" repeater "trunk repeater" band "band" gate "tap, clock gate" free "tap, free buffer"
    delay "spine delay" spine "spine" branch "branch (tree builder)" early "early-leaf delay"
    leaf "leaf (tree builder)" side "side-register delay" feed "SRAM feeder"
    sram_delay "SRAM delay" sram "SRAM buffer"
  }
  dict for {kind label} $labels {
    set members [lmap {name cell} $cells {
      if {[dict get $cell role] ne $kind} continue
      set cell
    }]
    if {[llength $members] == 0} {
      keep [format "%-22s %6d" $label 0]
      continue
    }
    lassign [span [lmap cell $members {dict get $cell in_arrival}]] in_low in_high
    lassign [span [lmap cell $members {dict get $cell out_arrival}]] out_low out_high
    set slews [concat [lmap cell $members {dict get $cell in_slew}] [lmap cell $members {dict get $cell out_slew}]]
    keep [format "%-22s %6d %8s %8s %8s %8s %8s  %s" $label [llength $members] $in_low $in_high $out_low $out_high \
      [worst $slews] [cell_counts [lmap cell $members {dict get $cell ref}]]]
  }
  foreach {label kind edge} {"register pins, rise" register rise "register pins, fall" register fall "SRAM clock pins" sram rise} {
    set members [lmap sink $measured {
      if {[lindex $sink 3] ne $kind || [lindex $sink 5] ne $edge} continue
      set sink
    }]
    lassign [span [lmap sink $members {lindex $sink 6}]] low high
    keep [format "%-22s %6d %8s %8s %8s %8s %8s  %s" $label [llength $members] $low $high - - \
      [worst [lmap sink $members {lindex $sink 8}]] [cell_counts [lmap sink $members {lindex $sink 2}]]]
  }

  # Summarize each spine
  keep ""
  keep "Spines ($corner), arrivals at the register clock pins"
  keep [format "%-18s %-10s %-34s %6s %6s %6s %7s %9s %8s %8s %8s %5s  %s" \
    spine clock tap delays branch leaves levels registers "min ps" "max ps" slew SRAMs "cells below the tap"]
  set spines [lsort -unique [lmap {name cell} $cells {
    if {[dict get $cell role] ne "spine"} continue
    dict get $cell spine
  }]]
  foreach spine $spines {
    set members [lmap {name cell} $cells {
      if {[dict get $cell spine] ne $spine} continue
      set cell
    }]
    set roles [lmap cell $members {dict get $cell role}]
    set registers [lmap sink $measured {
      if {[lindex $sink 10] ne $spine || [lindex $sink 3] ne "register"} continue
      set sink
    }]
    set top [lindex [lmap cell $members {
      if {[dict get $cell role] ne "spine"} continue
      set cell
    }] 0]
    set depths [lsort -unique -integer [lmap sink $registers {expr {[lindex $sink 11] - [dict get $top depth] + 1}}]]
    lassign [span [lmap sink $registers {lindex $sink 6}]] low high
    keep [format "%-18s %-10s %-34s %6d %6d %6d %7s %9d %8s %8s %8s %5d  %s" $spine [dict get $top clock] [dict get $top tap] \
      [llength [lsearch -all -exact $roles delay]] [llength [lsearch -all -exact $roles branch]] [llength [lsearch -all -exact $roles leaf]] \
      [expr {[llength $depths] > 1 ? "[lindex $depths 0]-[lindex $depths end]" : [lindex $depths 0]}] [llength $registers] \
      $low $high [worst [concat [lmap sink $registers {lindex $sink 8}] [lmap cell $members {dict get $cell out_slew}]]] \
      [llength [lsearch -all -exact $roles sram]] [cell_counts [lmap cell $members {dict get $cell ref}]]]
  }

  # List the SRAM clock pins
  keep ""
  keep "SRAM clock pins ($corner), arrival + L with the internal latency L"
  keep [format "%-52s %-16s %-22s %-44s %8s %5s %8s %6s" macro cell buffer "buffer fed from" "pin ps" L "+ L ps" slew]
  set srams [lsort -real -index 6 [lmap sink $measured {
    if {[lindex $sink 3] ne "sram"} continue
    set sink
  }]]
  foreach sink $srams {
    lassign $sink pin name ref kind clock edge arrival latency slew parent
    set feed [dict get $cells $parent parent]
    keep [format "%-52s %-16s %-22s %-44s %8.1f %5.0f %8.1f %6.1f" $name $ref $parent $feed $arrival $latency \
      [expr {$arrival + $latency}] $slew]
  }

  # Give the insertion delay of each clock
  keep ""
  keep "Insertion delay ($corner)"
  keep [format "%-10s %-16s %7s %10s %10s" clock sinks count "early ps" "late ps"]
  set figures {}
  foreach clock [lsort -unique [lmap sink $measured {lindex $sink 4}]] {
    set members [lsearch -all -inline -exact -index 4 $measured $clock]
    set registers [lsearch -all -inline -exact -index 3 $members register]
    set macros [lsearch -all -inline -exact -index 3 $members sram]
    foreach {label group added} [list registers $registers 0 "SRAM pins" $macros 0 "SRAM pins + L" $macros 1] {
      set early [lmap sink $group {expr {[lindex $sink 12] + ($added ? [lindex $sink 7] : 0.0)}}]
      set late [lmap sink $group {expr {[lindex $sink 6] + ($added ? [lindex $sink 7] : 0.0)}}]
      set low [lindex [span $early] 0]
      set high [lindex [span $late] 1]
      keep [format "%-10s %-16s %7d %10s %10s" $clock $label [llength $group] $low $high]
      lappend figures [list insertion $mode $corner $clock $label [llength $group] $low $high]
    }
  }

  # Write the figures for the corner table
  set data_file $report_root/clock_tree_report/${mode}_$corner.data
  file mkdir [file dirname $data_file]
  set channel [open $data_file w]
  foreach line $figures {
    puts $channel $line
  }
  close $channel
  say "data: $data_file"
}
