# Input to output path check

source [file join [file dirname [info script]] check_session.tcl]

set corner [setting CHECK_CORNER SS]

run_check io_paths io_paths {
  load_database

  # Read the functional mode
  # The search follows the netlist and case analysis alone, so no
  # parasitics are needed.
  load_timing $corner func 0

  # Find the combinational paths from some inputs to the outputs
  # Each end is reported once with its worst path, up to a thousand. The
  # timer lists a path's pins from its end.
  proc io_paths {inputs} {
    set found {}
    foreach path_end [find_timing_paths -from $inputs -to [all_outputs] -unconstrained \
        -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
      lappend found [list [lindex $pins 0] [lindex $pins end] $pins]
    }
    return $found
  }

  # Report the paths of one pass
  # A path from test_mode to a scan_out port is the chain output gate. It is
  # accepted when the scan controls are free, because test_mode is constant
  # in every mode.
  proc judge {pass paths allow_test_mode} {
    set accepted {}
    set failing {}
    foreach path $paths {
      lassign $path from to
      if {$allow_test_mode && $from eq "test_mode" && [string match scan_out* $to]} {
        lappend accepted $path
      } else {
        lappend failing $path
      }
    }
    set count [llength $failing]
    set detail [expr {$count == 0 ? "no path from an input to an output" :
      "$count [expr {$count == 1 ? "path" : "paths"}], first [lindex $failing 0 0] to [lindex $failing 0 1]"}]
    if {[llength $accepted] > 0} {
      append detail ", besides [llength $accepted] from test_mode to scan_out"
    }
    result io-paths/$pass [expr {$count == 0}] $detail

    # Show the first failing paths, then the accepted ones in the report only
    foreach path [lrange $failing 0 19] {
      lassign $path from to pins
      say "      $from -> $to through [join [lrange $pins 1 end-1] {, }]"
    }
    foreach path $accepted {
      lassign $path from to pins
      keep "      accepted $from -> $to through [join [lrange $pins 1 end-1] {, }]"
    }
  }

  # Check the functional mode
  judge func [io_paths [all_inputs]] 0

  # Check again with the scan controls free
  # test_mode is searched on its own, so that its accepted path to a scan
  # output cannot hide another input's path to the same output.
  unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
  set others {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "test_mode"} {
      lappend others $port
    }
  }
  judge free [concat [io_paths $others] [io_paths [get_ports test_mode]]] 1
}
