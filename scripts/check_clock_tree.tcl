# Clock skew and insertion delay check

source [file join [file dirname [info script]] check_session.tcl]

set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]

run_check clock_tree ${mode}_$corner {
  # Limits in ps
  set skew_limit 80.0
  set insertion_limits {clk_main 350.0 clk_lite 420.0}
  set internal_latency {fakeram_256x128 40.0 fakeram_256x64 30.0}

  load_database
  load_timing $corner $mode
  note "SRAM clock arrivals add the internal latency to the pin arrival, because the SRAM views carry it only in their own arcs"
  note "each sink is timed on the edge that it captures on (rise for SDFH and SRAM clocks, fall for SDFL), from the ideal edge at the clk port, midway between early and late arrival"

  # Find the capturing edge of a cell's clock pin
  proc active_edge {lib_cell port} {
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q" && [[$arc_set from] name] eq $port} {
        return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    return ""
  }

  # Trace a clock net up to its leaf driver and clock gate
  # Buffers and inverters are passed, and the first other cell above the
  # sink is taken as its gate.
  proc trace_net {net} {
    global traced
    set key [$net getName]
    if {[dict exists $traced $key]} {
      return [dict get $traced $key]
    }
    set leaf ""
    set gate "clk port"
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {$leaf eq ""} {
        set leaf [string map {\\ ""} [$inst getName]]
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
        set gate [string map {\\ ""} [$inst getName]]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set gate [string map {\\ ""} [$inst getName]]
        break
      }
      set net [$input getNet]
    }
    if {$leaf eq ""} {
      set leaf "clk port"
    }
    dict set traced $key [list $leaf $gate]
    return [list $leaf $gate]
  }

  # Find the edges at the clk port
  set port_pin [sta::get_port_pin [get_ports clk]]
  foreach edge {rise fall} {
    set early [get_property $port_pin arrival_min_$edge]
    set late [get_property $port_pin arrival_max_$edge]
    if {$early eq "INF" || $late eq "INF" || $early eq "-INF" || $late eq "-INF"} {
      cannot_run "no clock arrives at the clk port"
    }
    dict set port_arrival $edge [expr {($early + $late) / 2.0}]
  }
  keep [format "clk port: ideal rise at %.1f ps, fall at %.1f ps" [dict get $port_arrival rise] [dict get $port_arrival fall]]

  # Show the delay of the port driver
  # The constraints drive clk through a buffer, whose delay into the tile's
  # clock load lies on the port net. It is counted in every insertion delay.
  set port_net [get_nets -quiet [[[$block findBTerm clk] getNet] getName]]
  set port_loads [get_pins -quiet -of_objects $port_net -filter "direction == input"]
  if {[llength $port_loads] > 0} {
    set load_arrivals [lmap load $port_loads {
      expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0 - [dict get $port_arrival rise]}
    }]
    say [format "      clk port net: the rising edge reaches its %d loads %.1f to %.1f ps after the ideal edge (driver and port wire, counted)" \
      [llength $port_loads] [tcl::mathfunc::min {*}$load_arrivals] [tcl::mathfunc::max {*}$load_arrivals]]
  }

  # Measure every sink
  set sinks {}
  set traced [dict create]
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
    set latency [expr {($early + $late) / 2.0 - [dict get $port_arrival $edge]}]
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
    lassign [trace_net [[sta::sta_to_db_pin $pin] getNet]] leaf gate
    lappend sinks [list $name [lindex $clocks 0] $edge $latency $internal [expr {$latency + $internal}] $leaf $gate $master $kind]
  }

  # Check that every macro is a sink
  set macro_sinks [lsearch -all -inline -exact -index 9 $sinks sram]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  set rising [llength [lsearch -all -exact -index 2 $sinks rise]]
  set falling [llength [lsearch -all -exact -index 2 $sinks fall]]
  result sinks/$mode/$corner [expr {[llength $sinks] > 0 && [llength $macro_sinks] == $macros && [llength $unclocked] == 0 &&
      [llength $ambiguous] == 0 && [llength $unknown] == 0}] \
    [format "%d sinks (%d on the rising edge, %d on the falling edge), %d of %d SRAM clock pins, %d unclocked, %d with two clocks, %d unknown%s" \
      [llength $sinks] $rising $falling [llength $macro_sinks] $macros [llength $unclocked] [llength $ambiguous] [llength $unknown] \
      [expr {[llength $unclocked] + [llength $ambiguous] + [llength $unknown] > 0 ? ", first [lindex [concat $unclocked $ambiguous $unknown] 0]" : ""}]]
  if {[llength $sinks] == 0} {
    cannot_run "no clocked sink"
  }

  # Summarize a list of arrivals
  proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean [expr {$high - $low}]]
  }

  # Check the skew
  set by_arrival [lsort -real -index 5 $sinks]
  lassign [spread [lmap sink $sinks {lindex $sink 5}]] low high mean skew
  result skew/$mode/$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps (limit %.0f), arrivals %.1f to %.1f ps, mean %.1f ps, earliest %s, latest %s" \
      $skew $skew_limit $low $high $mean [lindex $by_arrival 0 0] [lindex $by_arrival end 0]]

  # Check the insertion delay of each clock
  # The limits hold at the slow corner in the functional mode. Other
  # corners and modes are reported.
  keep ""
  keep [format "%-10s %7s %10s %10s %10s %14s" clock sinks "min (ps)" "max (ps)" "mean (ps)" "max + L (ps)"]
  foreach clock [lsort -unique [lmap sink $sinks {lindex $sink 1}]] {
    set members [lsearch -all -inline -exact -index 1 $sinks $clock]
    lassign [spread [lmap sink $members {lindex $sink 3}]] low high mean
    set with_internal [lindex [spread [lmap sink $members {lindex $sink 5}]] 1]
    keep [format "%-10s %7d %10.1f %10.1f %10.1f %14.1f" $clock [llength $members] $low $high $mean $with_internal]
    set latest [lindex [lsort -real -index 3 $members] end 0]
    if {$corner eq "SS" && $mode eq "func" && [dict exists $insertion_limits $clock]} {
      set limit [dict get $insertion_limits $clock]
      result insertion/$mode/$corner/$clock [expr {$high <= $limit}] \
        [format "%.1f ps at %s (limit %.0f), %d sinks" $high $latest $limit [llength $members]]
    } else {
      say [format "      insertion/%s/%s/%s: %.1f ps at %s, %d sinks (no limit here)" $mode $corner $clock $high $latest [llength $members]]
    }
  }

  # List the SRAM clock pins
  keep ""
  keep "SRAM clock pins (arrival = pin arrival + L)"
  keep [format "%-64s %10s %6s %12s %-10s" pin "pin (ps)" "L" "arrival" clock]
  foreach sink [lsort -real -index 5 $macro_sinks] {
    lassign $sink name clock edge latency internal arrival
    keep [format "%-64s %10.1f %6.1f %12.1f %-10s" $name $latency $internal $arrival $clock]
  }

  # List the earliest and latest sinks
  keep ""
  keep "Earliest and latest sinks (arrival with L)"
  keep [format "%-64s %-10s %-5s %10s  %s" sink clock edge "ps" "leaf driver"]
  set count [expr {min(10, [llength $by_arrival])}]
  foreach sink [concat [lrange $by_arrival 0 [expr {$count - 1}]] [lrange $by_arrival end-[expr {$count - 1}] end]] {
    lassign $sink name clock edge latency internal arrival leaf
    keep [format "%-64s %-10s %-5s %10.1f  %s" $name $clock $edge $arrival $leaf]
  }

  # Summarize by clock gate
  keep ""
  keep "By clock gate (arrival with L)"
  keep [format "%-48s %7s %10s %10s %10s %10s" gate sinks min max mean spread]
  foreach gate [lsort -unique [lmap sink $sinks {lindex $sink 7}]] {
    set members [lsearch -all -inline -exact -index 7 $sinks $gate]
    lassign [spread [lmap sink $members {lindex $sink 5}]] low high mean width
    keep [format "%-48s %7d %10.1f %10.1f %10.1f %10.1f" $gate [llength $members] $low $high $mean $width]
  }

  # Summarize by leaf driver, latest first
  keep ""
  set leaves [lsort -unique [lmap sink $sinks {lindex $sink 6}]]
  keep "By leaf driver (arrival with L), [llength $leaves] drivers, latest first"
  keep [format "%-48s %-40s %6s %10s %10s %10s" driver gate sinks min max spread]
  set rows {}
  foreach leaf $leaves {
    set members [lsearch -all -inline -exact -index 6 $sinks $leaf]
    lassign [spread [lmap sink $members {lindex $sink 5}]] low high mean width
    lappend rows [list $leaf [lindex $members 0 7] [llength $members] $low $high $width]
  }
  foreach row [lsort -real -decreasing -index 4 $rows] {
    keep [format "%-48s %-40s %6d %10.1f %10.1f %10.1f" {*}$row]
  }
}
