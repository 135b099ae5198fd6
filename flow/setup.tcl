# Common stage setup

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set design dazaifu_mac

set_thread_count $::env(FLOW_THREADS)

# Read the timing views
# The kit's combinational views carry timing groups on outputs, which
# the timer reports for every flavour and ignores.
proc read_libraries {} {
  suppress_message STA 1212
  foreach lib $::env(FLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Routing layers
# Signals stay on M2 to M7, because M8 and M9 carry the power grid. The
# global router gives a clock net the lowest layers of its range, so the
# trunk, the spines and the tree above the leaves get M6 and M7 alone.
# Leaf nets, which reach register pins, are routed as signals.
set signal_layers M2-M7
set clock_layers M6-M7

# Read the slow and fast timing views
# From the clock tree on, setup is repaired at SS and hold at FF in one
# session. The SRAM views are typical only and serve both corners.
proc read_corner_libraries {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach lib $::env(FLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Load the previous stage
proc load_stage {stage {corners slow}} {
  global build_dir
  puts "load $stage"
  read_db $build_dir/$stage.odb
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }

  # Let repair use only the cells that synthesis may use
  set_dont_use $::env(FLOW_DONT_USE)
}

# Save this stage
proc save_stage {stage} {
  global build_dir
  puts "save $stage"
  write_db $build_dir/$stage.odb
}

# Connect the supply pins
# Cells added by a stage need their supply pins tied before the stage saves.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Read the flow constraints
# Any timer warning while the SDC is read stops the stage, so that a
# constraint that matches nothing is never skipped quietly.
proc read_constraints {} {
  global platform_dir signal_layers clock_layers
  puts "read constraints $::env(FLOW_SDC)"
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  # The scan enable budget comes from its own file, which no sign-off mode
  # reads.
  read_sdc [file join [file dirname $::env(FLOW_SDC)] flow_scan.sdc]
  set messages [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} $messages]
  if {[llength $problems] > 0} {
    error "the SDC has [llength $problems] problems:\n[join $problems \n]"
  }

  # Set wire parasitics
  # The platform has no values for M8 and M9, so they get those of the
  # extraction rules to let the grid analysis run.
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Estimate clock wires between their layers
  # Most clock wire lies in the leaf nets on M2 and M3, and the rest on M6
  # and M7, so the placement estimate takes M3 and M4. The tree itself is
  # balanced on global routes.
  set_wire_rc -clock -layers {M3 M4}
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Check the constraints
# Every endpoint must be constrained and every register clocked, so any
# finding of check_setup stops the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set findings [string trim [utl::teeStringEnd]]
  if {$findings ne ""} {
    error "check_setup is not clean"
  }
  puts "check_setup is clean"
}

# Report timing to files
proc report_stage_timing {stage {parasitics placement}} {
  global build_dir
  set prefix $build_dir/reports/$stage
  file mkdir [file dirname $prefix]
  estimate_parasitics -$parasitics
  report_worst_slack -max -digits 1 > $prefix.wns.txt
  report_tns -digits 1 > $prefix.tns.txt
  report_worst_slack -min -digits 1 > $prefix.hold.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.txt
  puts "$stage timing"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Describe the pins of a net
# The description holds each pin's cell, master, location and orientation,
# so a net changes with any cell on it that is added, resized or moved.
proc pin_description {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record the nets and cells before an engineering change
proc record_eco_state {} {
  set block [ord::get_db_block]
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::pins_before [$net getName] [pin_description $net]
    }
  }
  set ::masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalize the new and resized cells of a change
# Every other cell is locked, so that it keeps its place and its nets keep
# their wires.
proc legalize_eco_cells {label} {
  set block [ord::get_db_block]
  set locked {}
  set new_cells 0
  set resized_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters_before $name]} {
      incr new_cells
    } elseif {[dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label: $new_cells cells added, $resized_cells resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of the nets that a change touched
proc cut_changed_nets {label} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [pin_description $net]} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "$label: [llength $changed] nets changed"
  return $changed
}

# Fill the rows after a change
proc refill_rows {} {
  set fillers {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  check_placement -verbose
}

# Read the grade's flow settings
# The driver names flow/LEVEL.tcl of the grade being built, where one
# exists; the 1.1 GHz grade has none, so its stages run as released.
set grade_settings ""
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  set grade_settings $::env(FLOW_GRADE_SETTINGS)
}
if {$grade_settings ne ""} {
  puts "grade settings $grade_settings"
  source $grade_settings
}
