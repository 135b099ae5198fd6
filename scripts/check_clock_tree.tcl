# Clock skew and insertion delay check

source [file join [file dirname [info script]] check_session.tcl]

set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]

run_check clock_tree ${mode}_$corner {
  # Limits in ps
  set skew_limit 80.0
  set insertion_limits {clk_main 350.0 clk_lite 420.0}
  set internal_latency {fakeram_256x128 40.0 fakeram_256x64 30.0}

  # Replace the insertion limits for a test
  # CHECK_INSERTION_LIMITS gives other limits by clock, for the
  # damaged-input test. The own sign-off runs clear it.
  foreach {clock limit} [setting CHECK_INSERTION_LIMITS ""] {
    if {![dict exists $insertion_limits $clock] || ![string is double -strict $limit] || $limit <= 0} {
      cannot_run "CHECK_INSERTION_LIMITS must give clk_main or clk_lite a limit in ps, not $clock $limit"
    }
    dict set insertion_limits $clock $limit
    note "the insertion limit of $clock is $limit ps from CHECK_INSERTION_LIMITS, not the specification's"
  }

  load_database
  load_timing $corner $mode
  note "SRAM clock arrivals add the internal latency to the pin arrival, because the SRAM views carry it only in their own arcs"
  note "each sink is timed on the edge that it captures on (rise for SDFH and SRAM clocks, fall for SDFL), from the ideal edge at the clk port"
  note "insertion delay is the late arrival, with the late derate of the constraints; skew pairs the late arrival of one sink with the early arrival of another, less the common path's spread"

  # Find the capturing edge of a cell's clock pin
  proc active_edge {lib_cell port} {
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q" && [[$arc_set from] name] eq $port} {
        return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    return ""
  }

  # Trace a clock net up to the clk port
  # Each clock cell is passed through its clock input (A, or CLK of a clock
  # gate). The path lists the driver pins from the sink's net upwards and
  # ends below the port, or at a cell with no such input.
  proc climb {net} {
    global climbed nodes
    set key [get_full_name $net]
    if {[dict exists $climbed $key]} {
      return [dict get $climbed $key]
    }
    set path {}
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $driver]
      dict set nodes $name [list $driver [get_full_name $cell] [get_property $cell ref_name]]
      set path [list $name]
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
          set above [get_nets -quiet -of_objects $pin]
          if {[llength $above] == 1} {
            lappend path {*}[climb $above]
          }
        }
      }
    }
    dict set climbed $key $path
    return $path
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
  keep [format "clk port: ideal rise at %.1f ps, fall at %.1f ps" [dict get $port_arrival rise] [dict get $port_arrival fall]]

  # Show the delay of the port driver
  # The constraints drive clk through a buffer, whose delay into the tile's
  # clock load lies on the port net. It is counted in every insertion delay.
  set port_net [get_nets -quiet [[[$block findBTerm clk] getNet] getName]]
  set port_loads [get_pins -quiet -of_objects $port_net -filter "direction == input"]
  if {[llength $port_loads] > 0} {
    set load_arrivals [lmap load $port_loads {
      expr {[get_property $load arrival_max_rise] - [dict get $port_arrival rise]}
    }]
    say [format "      clk port net: the rising edge reaches its %d loads %.1f to %.1f ps late after the ideal edge (driver and port wire, counted)" \
      [llength $port_loads] [tcl::mathfunc::min {*}$load_arrivals] [tcl::mathfunc::max {*}$load_arrivals]]
  }

  # Measure every sink
  set sinks {}
  set climbed [dict create]
  set nodes [dict create]
  set edges [dict create]
  set unclocked {}
  set ambiguous {}
  set unknown {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set port [get_property $pin lib_pin_name]
    if {![dict exists $edges $master,$port]} {
      set lib_cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $pin]] 0]
      dict set edges $master,$port [active_edge $lib_cell $port]
    }
    set edge [dict get $edges $master,$port]
    if {$edge eq ""} {
      lappend unknown "$name ($master)"
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
      lappend unclocked $name
      continue
    }
    if {[llength $clocks] > 1} {
      lappend ambiguous "$name ([join $clocks {, }])"
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early in {INF -INF} || $late in {INF -INF}} {
      lappend unclocked $name
      continue
    }
    set early [expr {$early - [dict get $port_arrival $edge]}]
    set late [expr {$late - [dict get $port_arrival $edge]}]
    set internal 0.0
    set kind register
    if {[[$inst getMaster] isBlock]} {
      set kind sram
      if {![dict exists $internal_latency $master]} {
        lappend unknown "$name (macro $master has no internal latency)"
        continue
      }
      set internal [dict get $internal_latency $master]
    }

    # Name the leaf driver and the clock gate above the sink
    # Buffers and inverters are passed, and the first other cell is taken
    # as the gate.
    set path [climb [get_nets -of_objects $pin]]
    set leaf "clk port"
    set gate "clk port"
    if {[llength $path] > 0} {
      set leaf [lindex [dict get $nodes [lindex $path 0]] 1]
    }
    foreach node $path {
      lassign [dict get $nodes $node] - cell ref
      if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $ref]} {
        set gate $cell
        break
      }
    }
    lappend sinks [dict create name $name clock [lindex $clocks 0] edge $edge early $early late $late \
      middle [expr {($early + $late) / 2.0}] internal $internal early_l [expr {$early + $internal}] \
      late_l [expr {$late + $internal}] middle_l [expr {($early + $late) / 2.0 + $internal}] \
      leaf $leaf gate $gate master $master kind $kind path $path]
  }

  # Check that every macro is a sink
  set macro_sinks [lmap sink $sinks {
    if {[dict get $sink kind] ne "sram"} continue
    set sink
  }]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  set rising [llength [lmap sink $sinks {
    if {[dict get $sink edge] ne "rise"} continue
    set sink
  }]]
  set falling [expr {[llength $sinks] - $rising}]
  result sinks/$mode/$corner [expr {[llength $sinks] > 0 && [llength $macro_sinks] == $macros && [llength $unclocked] == 0 &&
      [llength $ambiguous] == 0 && [llength $unknown] == 0}] \
    [format "%d sinks (%d on the rising edge, %d on the falling edge), %d of %d SRAM clock pins, %d unclocked, %d with two clocks, %d unknown%s" \
      [llength $sinks] $rising $falling [llength $macro_sinks] $macros [llength $unclocked] [llength $ambiguous] [llength $unknown] \
      [expr {[llength $unclocked] + [llength $ambiguous] + [llength $unknown] > 0 ? ", first [lindex [concat $unclocked $ambiguous $unknown] 0]" : ""}]]
  if {[llength $sinks] == 0} {
    cannot_run "no clocked sink"
  }

  # Sort sinks by one figure
  proc sort_by {members key} {
    set pairs [lmap sink $members {list [dict get $sink $key] $sink}]
    return [lmap pair [lsort -real -index 0 $pairs] {lindex $pair 1}]
  }

  # Give the least and the most of one figure
  proc span {members key} {
    set values [lmap sink $members {dict get $sink $key}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Find the worst pair of sinks below each clock pin
  # A pair's skew is the late arrival of one less the early arrival of the
  # other, both with L. The late and early arrival at the last pin that the
  # two paths share differ only by the derates, so that spread is taken
  # off again, as the timer does for a setup or hold check. Every pin's
  # spread is the smaller of its rise and fall spreads.
  set below [dict create]
  set extent [dict create]
  foreach sink $sinks {
    set child [dict get $sink name]
    dict set extent $child [list [dict get $sink late_l] $child [dict get $sink early_l] $child]
    foreach node [concat [dict get $sink path] [list "clk port"]] {
      dict set below $node $child 1
      set child $node
    }
  }
  proc bounds {node} {
    global extent below
    if {[dict exists $extent $node]} {
      return [dict get $extent $node]
    }
    set late ""
    set early ""
    foreach child [dict keys [dict get $below $node]] {
      lassign [bounds $child] child_late child_late_sink child_early child_early_sink
      if {$late eq "" || $child_late > $late} {
        set late $child_late
        set late_sink $child_late_sink
      }
      if {$early eq "" || $child_early < $early} {
        set early $child_early
        set early_sink $child_early_sink
      }
    }
    dict set extent $node [list $late $late_sink $early $early_sink]
    return [dict get $extent $node]
  }
  proc common_spread {node} {
    global nodes
    if {$node eq "clk port"} {
      return 0.0
    }
    set pin [lindex [dict get $nodes $node] 0]
    return [expr {min([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise],
      [get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall])}]
  }
  set skew ""
  foreach node [dict keys $below] {
    set children [dict keys [dict get $below $node]]
    if {[llength $children] < 2} {
      continue
    }
    set lates [lsort -real -decreasing -index 0 [lmap child $children {list [lindex [bounds $child] 0] $child}]]
    set earlies [lsort -real -index 0 [lmap child $children {list [lindex [bounds $child] 2] $child}]]
    set pairs [list [list [lindex $lates 0 1] [lindex $earlies 0 1]] [list [lindex $lates 0 1] [lindex $earlies 1 1]] \
      [list [lindex $lates 1 1] [lindex $earlies 0 1]]]
    set spread [common_spread $node]
    foreach pair $pairs {
      lassign $pair late_child early_child
      if {$late_child eq $early_child} {
        continue
      }
      lassign [bounds $late_child] late late_sink
      lassign [bounds $early_child] - - early early_sink
      set value [expr {$late - $early - $spread}]
      if {$skew eq "" || $value > $skew} {
        set skew $value
        set skew_pair [list $late_sink $late $early_sink $early $node $spread]
      }
    }
  }
  if {$skew eq ""} {
    cannot_run "no pair of sinks to measure skew on"
  }

  # Check the skew
  lassign $skew_pair late_sink late early_sink early common spread
  result skew/$mode/$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps (limit %.0f): %s late at %.1f ps, %s early at %.1f ps, %.1f ps taken off at %s" \
      $skew $skew_limit $late_sink $late $early_sink $early $spread $common]
  lassign [span $sinks middle_l] low high
  say [format "      skew midway between early and late arrival, for comparison: %.1f ps" [expr {$high - $low}]]

  # Check the insertion delay of each clock
  # The limits hold at the slow corner in the functional mode. Other
  # corners and modes are reported.
  keep ""
  keep [format "%-10s %7s %12s %12s %12s %15s" clock sinks "early min" "late max" "midway max" "late max + L"]
  foreach clock [lsort -unique [lmap sink $sinks {dict get $sink clock}]] {
    set members [lmap sink $sinks {
      if {[dict get $sink clock] ne $clock} continue
      set sink
    }]
    set low [lindex [span $members early] 0]
    set middle [lindex [span $members middle] 1]
    set with_internal [lindex [span $members late_l] 1]
    set latest [lindex [sort_by $members late] end]
    set high [dict get $latest late]
    keep [format "%-10s %7d %12.1f %12.1f %12.1f %15.1f" $clock [llength $members] $low $high $middle $with_internal]
    set detail [format "%.1f ps late at %s, midway %.1f ps, %d sinks" $high [dict get $latest name] $middle [llength $members]]
    if {$corner eq "SS" && $mode eq "func" && [dict exists $insertion_limits $clock]} {
      set limit [dict get $insertion_limits $clock]
      result insertion/$mode/$corner/$clock [expr {$high <= $limit}] "[format "limit %.1f ps" $limit], $detail"
    } else {
      say "      insertion/$mode/$corner/$clock: $detail (no limit here)"
    }
  }

  # Show the timing model's clock tree path
  # The hand-off views are built beside the flow's folder, so the model of
  # this mode and corner is shown when the database's build has one.
  set level [setting FLOW_LEVEL dazaifu_mac]
  set handoff [setting HANDOFF_DIR [file join [file dirname [file dirname $database]] handoff]]
  set model $handoff/[expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}].lib
  if {[file exists $model]} {
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
        $text -> model_rise model_fall]} {
      say [format "      timing model %s: max_clock_tree_path at clk %.1f ps rising, %.1f ps falling" $model $model_rise $model_fall]
    } else {
      say "      timing model $model: no max_clock_tree_path at clk"
    }
  } else {
    say "      timing model: none in $handoff"
  }

  # List the SRAM clock pins
  keep ""
  keep "SRAM clock pins (L is the internal latency)"
  keep [format "%-64s %10s %10s %6s %12s %-10s" pin "early (ps)" "late (ps)" "L" "late + L" clock]
  foreach sink [sort_by $macro_sinks late_l] {
    keep [format "%-64s %10.1f %10.1f %6.1f %12.1f %-10s" [dict get $sink name] [dict get $sink early] [dict get $sink late] \
      [dict get $sink internal] [dict get $sink late_l] [dict get $sink clock]]
  }

  # List the earliest and latest sinks
  keep ""
  keep "Earliest sinks by early arrival and latest by late arrival, with L"
  keep [format "%-64s %-10s %-5s %10s %10s  %s" sink clock edge "early" "late" "leaf driver"]
  set count [expr {min(10, [llength $sinks])}]
  set earliest [lrange [sort_by $sinks early_l] 0 [expr {$count - 1}]]
  set latest [lrange [sort_by $sinks late_l] end-[expr {$count - 1}] end]
  foreach sink [concat $earliest $latest] {
    keep [format "%-64s %-10s %-5s %10.1f %10.1f  %s" [dict get $sink name] [dict get $sink clock] [dict get $sink edge] \
      [dict get $sink early_l] [dict get $sink late_l] [dict get $sink leaf]]
  }

  # Summarize by clock gate
  keep ""
  keep "By clock gate (early and late arrival with L)"
  keep [format "%-48s %7s %12s %12s" gate sinks "early min" "late max"]
  foreach gate [lsort -unique [lmap sink $sinks {dict get $sink gate}]] {
    set members [lmap sink $sinks {
      if {[dict get $sink gate] ne $gate} continue
      set sink
    }]
    keep [format "%-48s %7d %12.1f %12.1f" $gate [llength $members] [lindex [span $members early_l] 0] [lindex [span $members late_l] 1]]
  }

  # Summarize by leaf driver, latest first
  keep ""
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [dict get $sink leaf] $sink
  }
  keep "By leaf driver (early and late arrival with L), [dict size $groups] drivers, latest first"
  keep [format "%-48s %-40s %6s %12s %12s" driver gate sinks "early min" "late max"]
  set rows {}
  dict for {leaf members} $groups {
    lappend rows [list $leaf [dict get [lindex $members 0] gate] [llength $members] [lindex [span $members early_l] 0] \
      [lindex [span $members late_l] 1]]
  }
  foreach row [lsort -real -decreasing -index 4 $rows] {
    keep [format "%-48s %-40s %6d %12.1f %12.1f" {*}$row]
  }
}
