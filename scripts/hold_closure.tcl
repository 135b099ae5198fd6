# Hold slack and hold buffers by path class

source [file join [file dirname [info script]] extracted_session.tcl]

set corner [setting CHECK_CORNER FF]
set mode [setting CHECK_MODE func]

run_check hold_closure ${mode}_$corner {
  set check hold
  set hold_names {^hold[0-9]+$}

  load_database
  load_extracted $corner $mode
  source [file join $repo scripts hold_closure_classes.tcl]

  # Find the ends that a hold buffer delays
  # The search follows the buffer's fan-out through logic, up to eight cells
  # deep, to register, gate and SRAM inputs and to output ports.
  proc served_ends {pin} {
    global registers gates macros
    set ends {}
    set frontier [list $pin]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach driver $frontier {
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0} {
          continue
        }
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] eq "output"} {
            lappend ends [list [get_full_name $port] $port]
          }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set name [get_full_name $load]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          set cell [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $registers $cell] || [dict exists $gates $cell] || [dict exists $macros $cell]} {
            lappend ends [list $name $load]
          } else {
            lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
          }
        }
      }
      set frontier $next
    }
    return $ends
  }

  # Find the earliest start through a pin
  proc earliest_start {pin} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set best_arrival 0
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {$best eq "" || [$path arrival] < $best_arrival} {
          set best [get_full_name [[$path start_path] pin]]
          set best_arrival [$path arrival]
        }
      }
      $paths finish
    }
    return $best
  }

  # Sort the hold buffers by the class that they serve
  # A buffer serves the end with the least hold slack in its fan-out, and
  # the class is that of the earliest path through it to that end. Where no
  # path is timed through it in this mode, the end alone decides, if it can.
  set cell_area 0.0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[instance_kind $inst] ne "cell"} {
      continue
    }
    set area [instance_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_names [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend buffers [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $area]
    }
  }
  if {$cell_area == 0.0} {
    cannot_run "no standard cells in $database"
  }
  lappend data [list cells [format %.4f $cell_area]]
  set served [dict create]
  set unserved {}
  foreach buffer $buffers {
    lassign $buffer name master area
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set worst_end ""
    set worst_slack ""
    foreach entry [served_ends $output] {
      lassign $entry end object
      set slack [get_property $object slack_min]
      if {$slack in {INF -INF}} {
        continue
      }
      if {$worst_end eq "" || $slack < $worst_slack} {
        set worst_end $end
        set worst_slack $slack
      }
    }
    set start [earliest_start $output]
    set class ""
    if {$worst_end ne ""} {
      if {$start ne ""} {
        set class [path_class $start $worst_end]
      } elseif {[dict exists $scan_ends $worst_end] || [dict exists $scan_ports $worst_end]} {
        set class scan
      } elseif {[dict exists $macro_inputs $worst_end]} {
        set class sram_in
      }
    }
    if {$class eq ""} {
      lappend unserved $name
      set class none
    }
    dict lappend served $class $buffer
    lappend data [list buffer $name $master [format %.4f $area] $class $worst_end $start]
  }
  result buffers/$mode/$corner [expr {[llength $buffers] > 0 && [llength $unserved] == 0}] \
    [format "%d hold buffers, %d sorted into a class, %d not%s" [llength $buffers] \
      [expr {[llength $buffers] - [llength $unserved]}] [llength $unserved] \
      [expr {[llength $unserved] ? " (no timed end in their fan-out in this mode), first [lindex $unserved 0]" : ""}]]
  keep ""
  keep [format "%-9s %8s %10s %10s" class buffers "area um2" "share %"]
  foreach class [concat $classes none] {
    set members [expr {[dict exists $served $class] ? [dict get $served $class] : {}}]
    set area [tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 2}]]
    keep [format "%-9s %8d %10.2f %10.3f" $class [llength $members] $area [expr {100.0 * $area / $cell_area}]]
  }

  # Write the figures for the closure table
  set data_file $report_root/hold_closure/${mode}_$corner.data
  file mkdir [file dirname $data_file]
  set channel [open $data_file w]
  foreach line $data {
    puts $channel $line
  }
  close $channel
  say "data: $data_file"
}
