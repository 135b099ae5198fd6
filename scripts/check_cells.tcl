# Threshold flavour and utilization check

source [file join [file dirname [info script]] check_session.tcl]

run_check cells cells {
  # Limits in percent
  set slvt_limit 35.0
  set utilization_low 53.5
  set utilization_high 55.0

  load_database

  # Count the cells by flavour and sum the areas
  set flavours [dict create L 0 SL 0 R 0 other 0]
  set areas [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
  set others {}
  foreach inst [$block getInsts] {
    set kind [instance_kind $inst]
    dict set areas $kind [expr {[dict get $areas $kind] + [instance_area $inst]}]
    if {$kind ne "cell"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours other
      lappend others $master
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  if {$cells == 0} {
    cannot_run "no standard cells in $database"
  }

  # Check the SLVT share
  set share [expr {100.0 * [dict get $flavours SL] / $cells}]
  result slvt-share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d standard cells (limit %.0f%%): LVT %d, SLVT %d, RVT %d, other %d%s" \
      $share $cells $slvt_limit [dict get $flavours L] [dict get $flavours SL] [dict get $flavours R] \
      [dict get $flavours other] [expr {[llength $others] ? ", first [lindex $others 0]" : ""}]]
  keep "standard cells exclude macros, fill, decap and tap cells"

  # Check the utilization
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set position ""
  if {$utilization < $utilization_low} {
    set position ", under the range"
  } elseif {$utilization > $utilization_high} {
    set position ", over the range"
  }
  result utilization [expr {$position eq ""}] \
    [format "%.2f%% of %.1f um2 of core (limits %.1f to %.1f%%)%s" $utilization $core_area $utilization_low $utilization_high $position]
  keep ""
  keep [format "%-16s %12s" area um2]
  foreach {name kind} {"standard cells" cell taps tap macros macro "fill and decap" fill} {
    keep [format "%-16s %12.1f" $name [dict get $areas $kind]]
  }
  keep [format "%-16s %12.1f" core $core_area]
  keep "fill and decap are left out of the utilization"
}
