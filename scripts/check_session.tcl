# Session setup for the sign-off scripts

set repo [file dirname [file dirname [file normalize [info script]]]]
cd $repo

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_DATABASE build/flow/final.odb]
set report_root [setting CHECK_REPORTS build/checks]
set threads [setting CHECK_THREADS 1]
set failures 0
set report_lines {}
set report_file ""

# Keep a line for the report
proc keep {line} {
  lappend ::report_lines $line
}

# Print a line and keep it
proc say {line} {
  puts $line
  keep $line
}

# Record one result
proc result {name ok detail} {
  if {$ok} {
    say "ok    $name: $detail"
  } else {
    say "FAIL  $name: $detail"
    incr ::failures
  }
}

# Print a note on what a figure rests on
proc note {text} {
  say "note: $text"
}

# Write the report
proc write_report {} {
  if {$::report_file eq ""} {
    return
  }
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel [join $::report_lines \n]
  close $channel
  puts "report: $::report_file"
}

# Stop when the check cannot run
proc cannot_run {message} {
  say "FAIL  cannot run: $message"
  write_report
  puts "$::check_name FAILED: cannot run"
  exit 1
}

# Run the body of a check
# OpenROAD exits with status 0 after a Tcl error in a script, so every error
# is caught here and turned into a failure.
proc run_check {name report body} {
  set ::check_name $name
  set ::report_file $::report_root/$name/$report.rpt
  file delete $::report_file
  set_thread_count $::threads
  if {[catch {uplevel #0 $body} message]} {
    cannot_run $message
  }
  write_report
  if {$::failures > 0} {
    puts "$name FAILED: $::failures"
    exit 1
  }
  puts "$name passed"
  exit 0
}

# Load the database
proc load_database {} {
  if {![file exists $::database]} {
    cannot_run "no database $::database"
  }
  say "database $::database"
  read_db $::database
  set ::block [ord::get_db_block]
  set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
}

# Area of an instance in um2
proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

# Sort an instance into its kind
# Fill, decap and tap cells are physical only, and macros are blocks.
proc instance_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} ||
      [string match ENDCAP* [$master getType]]} {
    return fill
  }
  return cell
}

# Find the kit Liberty of a corner
# The synthesis make gives the list, with the flow's threshold flavours and
# the SRAM views, for each of its corner names.
proc corner_libraries {corner} {
  set orfs_corners {SS WC TT TC FF BC}
  if {![dict exists $orfs_corners $corner]} {
    cannot_run "unknown corner $corner (SS, TT or FF)"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    cannot_run "FLOW_HOME is not set"
  }
  set command [list make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$::repo/flow/config.mk \
    WORK_HOME=[file join $::repo $::report_root orfs] CORNER=[dict get $orfs_corners $corner] print-LIB_FILES]
  if {[catch {exec {*}$command 2>@1} output]} {
    cannot_run "make print-LIB_FILES failed: $output"
  }
  if {![regexp -line {^LIB_FILES: *(.*)$} $output -> files] || [llength $files] == 0} {
    cannot_run "make gave no LIB_FILES"
  }
  foreach file $files {
    if {![file exists $file]} {
      cannot_run "missing Liberty $file"
    }
  }
  return $files
}

# Load the timing of one corner and mode
# The kit Liberty comes before the SRAM views, so the session works in ps
# and fF.
proc load_timing {corner mode {parasitics 1}} {
  suppress_message STA 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    cannot_run "the session time unit is not ps"
  }

  # Check that every logic cell has a timing view
  set missing {}
  foreach inst [$::block getInsts] {
    if {[instance_kind $inst] in {cell macro}} {
      set name [[$inst getMaster] getName]
      if {![dict exists $missing $name] && [llength [get_lib_cells -quiet */$name]] == 0} {
        dict set missing $name 1
      }
    }
  }
  if {[dict size $missing] > 0} {
    cannot_run "no timing view for [join [dict keys $missing] {, }]"
  }

  set sdc constraints/$mode.sdc
  if {![file exists $sdc]} {
    cannot_run "no constraints for mode $mode ($sdc)"
  }
  say "corner $corner, mode $mode, constraints $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$parasitics} {
    load_parasitics
  }
}

# Read or estimate the parasitics
# The SPEF beside the database is taken when it exists. CHECK_SPEF names
# another, or none to estimate.
proc load_parasitics {} {
  set spef [setting CHECK_SPEF [file rootname $::database].spef]
  if {$spef ne "none" && [file exists $spef]} {
    say "parasitics $spef"
    read_spef $spef
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [string trim [utl::teeStringEnd]]
    foreach line [split $annotation \n] {
      keep "  $line"
    }
    return
  }
  if {[info exists ::env(CHECK_SPEF)] && $spef ne "none"} {
    cannot_run "no SPEF $spef"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement
  note "no SPEF, so the parasitics are estimated from placement and every timing figure here is an estimate"
}
