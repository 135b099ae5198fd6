# Hold buffer share and SRAM input hold check

source [file join [file dirname [info script]] check_session.tcl]

set corner [setting CHECK_CORNER FF]
set mode [setting CHECK_MODE func]

run_check hold_buffers ${mode}_$corner {
  # Limits
  set share_limit 10.0
  set hold_names {^hold[0-9]+$}

  load_database

  # Sum the cell areas
  # repair_timing -hold names its buffers hold<N>. A delay cell (HB*) under
  # another name is counted too, since only hold repair has a use for it.
  set cell_area 0.0
  set hold_area 0.0
  set named 0
  set delay_cells 0
  foreach inst [$block getInsts] {
    if {[instance_kind $inst] ne "cell"} {
      continue
    }
    set area [instance_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_names [$inst getName]]} {
      incr named
      set hold_area [expr {$hold_area + $area}]
    } elseif {[string match HB* [[$inst getMaster] getName]]} {
      incr delay_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cell_area == 0.0} {
    cannot_run "no standard cells in $database"
  }

  # Check the share of the hold buffers
  set share [expr {100.0 * $hold_area / $cell_area}]
  result hold-share [expr {$share < $share_limit}] \
    [format "%.2f%% of %.1f um2 of standard cells (limit under %.0f%%), %.1f um2 in %d hold buffers and %d other delay cells" \
      $share $cell_area $share_limit $hold_area $named $delay_cells]
  keep "standard cells exclude macros, fill, decap and tap cells"

  # Check hold at every SRAM input
  load_timing $corner $mode
  note "the SRAM views are typical only, with a 10% derate, so the SRAM hold figures are estimates"
  set checked {}
  set constant {}
  set unchecked {}
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr macro_masters [[$inst getMaster] getName]
    }
  }
  if {[dict size $macro_masters] == 0} {
    cannot_run "no SRAM in $database"
  }
  set macros {}
  dict for {master count} $macro_masters {
    set cells [get_cells -hierarchical -filter "ref_name == $master" *]
    if {[llength $cells] != $count} {
      cannot_run "the timer sees [llength $cells] of the $count $master macros"
    }
    lappend macros {*}$cells
  }
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $pin slack_min]
      if {$slack ni {INF -INF}} {
        lappend checked [list $name $slack]
      } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant $name
      } else {
        lappend unchecked $name
      }
    }
  }
  set checked [lsort -real -index 1 $checked]
  set failing 0
  foreach item $checked {
    if {[lindex $item 1] < 0.0} {
      incr failing
    }
  }
  if {[llength $checked] > 0} {
    lassign [lindex $checked 0] worst_pin worst_slack
    set worst [format "worst %.1f ps at %s" $worst_slack $worst_pin]
  } else {
    set worst "no pin checked"
  }
  result sram-hold/$mode/$corner [expr {[llength $checked] > 0 && $failing == 0 && [llength $unchecked] == 0}] \
    [format "%s, %d of %d pins below 0, %d constant, %d with no hold check%s" $worst $failing [llength $checked] \
      [llength $constant] [llength $unchecked] [expr {[llength $unchecked] ? ", first [lindex $unchecked 0]" : ""}]]

  # List the worst SRAM inputs
  keep ""
  keep "SRAM inputs with the least hold slack"
  keep [format "%-72s %10s" pin "slack (ps)"]
  foreach item [lrange $checked 0 19] {
    keep [format "%-72s %10.1f" {*}$item]
  }
}
