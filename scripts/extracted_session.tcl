# Session setup for reports on the extracted layout

source [file join [file dirname [info script]] check_session.tcl]

# Load the extracted timing of one corner and mode
# The SPEF is read before the constraints, and the constraints are read with
# the tree marked as built, so that every port budget counts from the mean
# register arrival of this corner as at sign-off. Read before the SPEF, or
# without the mark, the port budgets count from the ideal edge and every
# input path loses about 240 ps of hold slack at FF.
proc load_extracted {corner mode} {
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

  # Read the extracted parasitics
  # The platform has one set of extraction rules, so the one SPEF of the
  # layout serves every corner.
  set spef [setting CHECK_SPEF [file rootname $::database].spef]
  if {![file exists $spef]} {
    cannot_run "no SPEF $spef"
  }
  say "parasitics $spef"
  read_spef $spef
  check_annotation

  set sdc constraints/$mode.sdc
  if {![file exists $sdc]} {
    cannot_run "no constraints for mode $mode ($sdc)"
  }
  say "corner $corner, mode $mode, constraints $sdc"
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Check the parasitic annotation
# Only an input port that drives nothing may lack parasitics. Every line of
# the annotation report must be understood.
proc check_annotation {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set lines [split [string trim [utl::teeStringEnd]] \n]
  set section ""
  set unannotated {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section full
      set expected_full $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set expected_partial $count
    } elseif {$line ne "" && $section ne ""} {
      lappend unannotated [list $section $line]
    } elseif {$line ne ""} {
      cannot_run "unparsed line in the annotation report: $line"
    }
  }
  if {![info exists expected_full] || ![info exists expected_partial] ||
      [llength $unannotated] != $expected_full + $expected_partial} {
    cannot_run "the annotation report does not add up: [join $lines { / }]"
  }
  set idle {}
  foreach entry $unannotated {
    lassign $entry section name
    set port [$::block findBTerm $name]
    if {$section eq "full" && $port ne "NULL" && [$port getIoType] eq "INPUT"} {
      set net [$port getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend idle $name
        continue
      }
    }
    cannot_run "$name is $section unannotated"
  }
  keep "  annotation: every driver has parasitics but [llength $idle] input ports that drive nothing[expr {[llength $idle] ? " ([join $idle {, }])" : ""}]"
}
