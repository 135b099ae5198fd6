# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set repo [file dirname $flow_dir]
set design dazaifu_mac
set threads 4
set_thread_count $threads

set build_dir $repo/build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set database $build_dir/final.odb
if {[info exists ::env(HANDOFF_DATABASE)]} {
  set database [file normalize $::env(HANDOFF_DATABASE)]
}
set handoff_dir $repo/build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir [file normalize $::env(HANDOFF_DIR)]
}
set work_dir $handoff_dir/work

# Ask the synthesis make for a setting at one corner
# The make corners WC, TC and BC are the kit's SS, TT and FF.
set make_corners {SS WC TT TC FF BC}
proc kit_setting {corner name} {
  global flow_dir build_dir make_corners
  set output [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$flow_dir/config.mk \
    WORK_HOME=$build_dir/orfs CORNER=[dict get $make_corners $corner] print-$name 2>@ stderr]
  if {![regexp -line "^$name: ?(.*)\$" $output -> value]} {
    error "make gives no $name"
  }
  return [string trim $value]
}

if {[info exists ::env(HANDOFF_CORNER)]} {
  # Write one corner's timing view
  # Each corner gets a session of its own, because with several corners
  # loaded the fast view takes the slow clock-to-output delays.
  set corner $::env(HANDOFF_CORNER)
  puts "handoff: timing view at $corner"
  read_db $database

  # Read the corner's libraries
  # The kit's combinational views carry timing groups on outputs, which
  # the timer reports for every flavour and ignores.
  suppress_message STA 1212
  foreach lib [kit_setting $corner LIB_FILES] {
    read_liberty $lib
  }
  read_spef $handoff_dir/$design.spef

  # Read the model's constraints
  # The SDC is read after the parasitics, so that its port budgets count
  # from the extracted clock tree. The SPEF is read once more after it,
  # because OpenSTA times a load set after read_spef wrongly until then.
  set ::clock_tree_built 1
  read_sdc $work_dir/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $handoff_dir/$design.spef

  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
  puts "handoff: wrote $handoff_dir/${design}_$corner.lib"
} else {
  set gds [file rootname $database].gds
  if {[info exists ::env(HANDOFF_GDS)]} {
    set gds [file normalize $::env(HANDOFF_GDS)]
  }
  foreach file [list $database $gds] {
    if {![file exists $file]} {
      error "missing $file (flow/gds.sh writes the GDS)"
    }
  }
  set views [list $design.gds $design.lef $design.v ${design}_pg.v $design.spef func.sdc shift.sdc flow.sdc]
  foreach corner {SS TT FF} {
    lappend views ${design}_$corner.lib
  }
  file mkdir $handoff_dir
  foreach view $views {
    file delete $handoff_dir/$view
  }
  file delete -force $work_dir
  file mkdir $work_dir
  puts "handoff: views of $database in $handoff_dir"
  read_db $database

  # Copy the checked GDS
  file copy $gds $handoff_dir/$design.gds

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  # Write the netlists
  # The netlist without supply pins is for timing and simulation and leaves
  # out taps, fill and decap. The one with supply pins keeps every cell.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v

  # Copy the sign-off constraints
  # func.sdc reads flow.sdc from its own folder, so that file comes too.
  foreach name {func shift flow} {
    file copy $repo/constraints/$name.sdc $handoff_dir/$name.sdc
  }

  # Write the model's constraints
  # write_timing_model counts the driving cell of every input into each of
  # its arcs, so the model reads the functional SDC without set_driving_cell.
  foreach name {func flow} {
    set channel [open $repo/constraints/$name.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} $line]} {
          error "set_driving_cell in $name.sdc runs on past one line"
        }
        puts "handoff: model SDC drops: $line"
        continue
      }
      lappend kept $line
    }
    set channel [open $work_dir/$name.sdc w]
    puts -nonewline $channel [join $kept \n]
    close $channel
  }

  # Extract parasitics
  # The platform has one set of extraction rules for every corner.
  # HANDOFF_SPEF can name a SPEF already extracted from this database.
  if {[info exists ::env(HANDOFF_SPEF)]} {
    puts "handoff: parasitics from $::env(HANDOFF_SPEF)"
    file copy $::env(HANDOFF_SPEF) $handoff_dir/$design.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [kit_setting SS RCX_RULES]
    write_spef $handoff_dir/$design.spef
  }
  if {![file exists $handoff_dir/$design.spef]} {
    error "nothing was extracted, so the database has no routing"
  }

  # Run a session for each corner
  foreach corner {SS TT FF} {
    set log $work_dir/$corner.log
    puts "handoff: $corner session, log $log"
    set ::env(HANDOFF_CORNER) $corner
    set ::env(HANDOFF_DATABASE) $database
    set ::env(HANDOFF_DIR) $handoff_dir
    if {[catch {exec openroad -no_init -no_splash -exit -threads $threads $flow_dir/handoff.tcl >& $log}]} {
      puts [exec tail -20 $log]
      error "the $corner session failed"
    }
  }
  unset ::env(HANDOFF_CORNER)

  # Compare the corners
  # Each view must carry its own corner's voltage, and its first
  # clock-to-output delay must fall from SS to TT to FF. A view written with
  # another corner's libraries loaded fails here.
  set voltages {SS 0.63 TT 0.7 FF 0.77}
  set delays {}
  foreach corner {SS TT FF} {
    set channel [open $handoff_dir/${design}_$corner.lib]
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || $voltage != [dict get $voltages $corner]} {
      error "the $corner view is not at [dict get $voltages $corner] V"
    }
    if {![regexp {timing_type : rising_edge;\s*cell_rise[^\{]*\{\s*index_1[^;]*;\s*values\("([-0-9.]+)} $text -> delay]} {
      error "the $corner view has no clock-to-output arc"
    }
    dict set delays $corner $delay
    puts "handoff: $corner view at $voltage V, first clock-to-output delay $delay ps"
  }
  if {!([dict get $delays SS] > [dict get $delays TT] && [dict get $delays TT] > [dict get $delays FF])} {
    error "the clock-to-output delays do not fall from SS to TT to FF: $delays"
  }

  # List the views
  foreach view $views {
    set file $handoff_dir/$view
    if {![file exists $file] || [file size $file] == 0} {
      error "missing or empty $file"
    }
    puts [format "handoff: %-24s %12d bytes" $view [file size $file]]
  }
}
