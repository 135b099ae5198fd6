# Setup slack by path class

source [file join [file dirname [info script]] extracted_session.tcl]

set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]

# Break a path report into its stages
# The report is the timer's full_clock_expanded form with input pins, in
# ps. The data path begins at the line of the start pin, and a stage that
# stays inside one instance is a cell, any other a wire. Every line must be
# understood, and the stages must add up to the reported slack.
proc path_stages {text start} {
  set number {-?[0-9]+\.[0-9]+}
  set section header
  set launch_edge 0.0
  set capture_edge ""
  set clock_time ""
  set capture_time ""
  set previous ""
  set previous_time ""
  set stages [dict create window 0.0 launch 0.0 capture 0.0 input 0.0 output 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 \
    cells 0.0 cell_count 0 cell_max 0.0 cell_pin - cell_type - wires 0.0 wire_count 0 wire_max 0.0 wire_pin -]
  foreach line [split [string trimright $text] \n] {
    set unparsed 0
    if {[regexp {^(Startpoint|Endpoint|Path Group): |^ +\(.*\)$|^Path Type: max$|^ *Delay +Time +Description$} $line]} {
      set unparsed [expr {$section ne "header"}]
    } elseif {[regexp {^ *$|^-+$} $line]} {
      if {$section eq "header" && [string match -* $line]} {
        set section launch
      }
    } elseif {![regexp "^ *($number)? +($number) +(.*)\$" $line -> delay time description]} {
      set unparsed 1
    } elseif {$section eq "launch"} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description] && $previous eq ""} {
        set launch_edge $time
      } elseif {$description eq "clock source latency" && $previous eq ""} {
      } elseif {[regexp {^[\^v] input external delay$} $description] && $previous eq ""} {
        set previous_time [expr {$clock_time eq "" ? $launch_edge : $clock_time}]
        dict set stages launch [expr {$previous_time - $launch_edge}]
        dict set stages input [expr {$time - $previous_time}]
        set previous "input external delay"
        set previous_time $time
      } elseif {[regexp {^[\^v] (\S+) \(([^)]+)\)$} $description -> pin cell] && $previous eq "" && $pin ne $start} {
        set clock_time $time
      } elseif {[regexp {^[\^v] (\S+) \(([^)]+)\)$} $description -> pin cell]} {
        if {$previous eq ""} {
          set previous_time [expr {$clock_time eq "" ? $launch_edge : $clock_time}]
          dict set stages launch [expr {$previous_time - $launch_edge}]
        }

        # Count the stage
        # The first stage is the launching cell's clock to output, or the
        # drive of the input port.
        set step [expr {$time - $previous_time}]
        if {$previous in {"" "input external delay"} || ([owner $pin] ne "" && [owner $pin] eq [owner $previous])} {
          dict set stages cells [expr {[dict get $stages cells] + $step}]
          dict incr stages cell_count
          if {$step > [dict get $stages cell_max]} {
            dict set stages cell_max $step
            dict set stages cell_pin $pin
            dict set stages cell_type $cell
          }
        } else {
          dict set stages wires [expr {[dict get $stages wires] + $step}]
          dict incr stages wire_count
          if {$step > [dict get $stages wire_max]} {
            dict set stages wire_max $step
            dict set stages wire_pin $pin
          }
        }
        set previous $pin
        set previous_time $time
      } elseif {$delay eq "" && $description eq "data arrival time" && $previous ne ""} {
        set arrival $time
        set section capture
      } elseif {$delay eq "" && $description eq "data arrival time"} {
        error "the path report from $start never reaches that pin"
      } else {
        set unparsed 1
      }
    } elseif {$section eq "capture"} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description] || $description eq "max_delay"} {
        set capture_edge $time
      } elseif {$description eq "clock source latency"} {
      } elseif {[regexp {^[\^v] \S+ \([^)]+\)$} $description]} {
        set capture_time $time
      } elseif {$description eq "clock uncertainty"} {
        dict set stages uncertainty [expr {-$delay}]
      } elseif {$description eq "clock reconvergence pessimism"} {
        dict set stages crpr $delay
      } elseif {$description eq "library setup time"} {
        dict set stages setup [expr {-$delay}]
      } elseif {$description eq "output external delay"} {
        dict set stages output [expr {-$delay}]
      } elseif {$delay eq "" && $description eq "data required time" && $capture_edge ne ""} {
        set required $time
        set section summary
      } else {
        set unparsed 1
      }
    } elseif {$section eq "summary" && $delay eq "" && $description in {"data required time" "data arrival time"}} {
    } elseif {$section eq "summary" && $delay eq "" && [regexp {^slack \((MET|VIOLATED)\)$} $description]} {
      set slack $time
      set section done
    } else {
      set unparsed 1
    }
    if {$unparsed} {
      error "unparsed line in the path report from $start: $line"
    }
  }
  if {$section ne "done"} {
    error "the path report from $start ends in its $section section"
  }

  # Check that the stages add up
  dict set stages window [expr {$capture_edge - $launch_edge}]
  dict set stages capture [expr {$capture_time eq "" ? 0.0 : $capture_time - $capture_edge}]
  dict with stages {
    set sum [expr {$window + $capture - $launch - $input - $cells - $wires - $uncertainty + $crpr - $setup - $output}]
  }
  if {abs($sum - $slack) > 0.01 || abs($required - $arrival - $slack) > 0.01} {
    error [format "the stages of the path from %s add up to %.3f ps, not to its slack of %.3f ps" $start $sum $slack]
  }

  # Round the times to 1 fs
  dict for {key value} $stages {
    if {$key ni {cell_count cell_pin cell_type wire_count wire_pin}} {
      dict set stages $key [format %.3f $value]
    }
  }
  return $stages
}

run_check setup_closure ${mode}_$corner {
  set check setup
  set path_command describe_path
  set worst_paths [dict create]

  # Report paths with their clocks and input pins
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  sta::set_report_path_digits 3
  sta::set_report_path_no_split 1

  # Keep the stages of the worst path of a class
  proc describe_path {class path_end slack start end} {
    global worst_paths
    if {[dict exists $worst_paths $class] && [lindex [dict get $worst_paths $class] 0] <= $slack} {
      return
    }
    utl::redirectStringBegin
    sta::report_path_end $path_end
    set text [utl::redirectStringEnd]
    dict set worst_paths $class [list $slack $start $end [path_stages $text $start] $text]
  }

  load_database
  load_extracted $corner $mode
  source [file join $repo scripts hold_closure_classes.tcl]

  # Report the stages of each class's worst path
  foreach class $classes {
    if {![dict exists $worst_paths $class]} {
      continue
    }
    lassign [dict get $worst_paths $class] slack start end stages text
    set listed [lindex [dict get $found $class $end] 0]
    if {abs($listed - $slack) > 0.005} {
      cannot_run [format "the worst %s path ends at %s with %.3f ps, which the class lists with %.3f ps" $class $end $slack $listed]
    }
    lappend data [list path $class [format %.2f $slack] $start $end $stages]
    keep ""
    keep "Worst setup path, $class"
    foreach line [split [string trimright $text] \n] {
      keep "  $line"
    }
  }

  # Write the figures for the closure table
  set data_file $report_root/setup_closure/${mode}_$corner.data
  file mkdir [file dirname $data_file]
  set channel [open $data_file w]
  foreach line $data {
    puts $channel $line
  }
  close $channel
  say "data: $data_file"
}
