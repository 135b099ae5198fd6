# Hand-off read-back

set repo [file dirname [file dirname [file normalize [info script]]]]
set script [file normalize [info script]]
set design dazaifu_mac

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the level and its main period
# File names start with the level, and the cell keeps the design's name.
set level [setting FLOW_LEVEL $design]
if {![info exists ::env(MAIN_PERIOD_PS)] || ![string is double -strict $::env(MAIN_PERIOD_PS)]} {
  error "MAIN_PERIOD_PS must give the main clock's period in ps"
}
set main_period $::env(MAIN_PERIOD_PS)
set level_build [expr {$level eq $design ? "$repo/build" : "$repo/build/$level"}]

set handoff_dir [file normalize [setting HANDOFF_DIR $level_build/handoff]]
set build_dir [file normalize [setting FLOW_BUILD_DIR $level_build/flow]]
set work_dir [file normalize [setting CHECK_HANDOFF_WORK $handoff_dir/check]]
set corners [setting CHECK_HANDOFF_CORNERS {SS TT FF}]
set modes [setting CHECK_HANDOFF_MODES {func shift}]
set tolerance [setting CHECK_HANDOFF_TOLERANCE 5.0]
set role [setting CHECK_HANDOFF_ROLE driver]

# Name a mode's timing model
proc model_name {mode corner} {
  global level
  return [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
}

# Ask the synthesis make for a setting at one corner
# The make corners WC, TC and BC are the kit's SS, TT and FF.
proc kit_setting {corner name} {
  global repo work_dir
  set make_corner [dict get {SS WC TT TC FF BC} $corner]
  set output [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$repo/flow/config.mk \
    WORK_HOME=$work_dir/orfs CORNER=$make_corner print-$name 2>@ stderr]
  if {![regexp -line "^$name: ?(.*)\$" $output -> value]} {
    error "make gives no $name"
  }
  return [string trim $value]
}

# Read one corner's cell views
# The kit's combinational views carry timing groups on outputs, which the
# timer reports for every flavour and ignores.
proc read_cell_views {corner} {
  suppress_msg 1212
  foreach lib [kit_setting $corner LIB_FILES] {
    read_liberty $lib
  }
}

# Write the worst setup and hold slack of every port but clk
# The slacks come from paths, because OpenSTA gives an input that reaches
# no register a slack of its own.
proc write_port_slacks {file} {
  set lines {}
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq "clk"} {
      continue
    }
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set worst none
      foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
    }
    lappend lines "$port $slacks"
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "check_handoff: [llength $lines] port slacks in $file"
}

switch $role {
  netlist -
  signoff {
    # Time the tile's netlist with its parasitics
    # The hand-off SDC reads before the parasitics. The sign-off SDC counts
    # its budgets from the extracted tree, so the SPEF comes first there and
    # once more after it, because OpenSTA times a load set after read_spef
    # wrongly until then.
    set corner $::env(CHECK_HANDOFF_CORNER)
    set mode $::env(CHECK_HANDOFF_MODE)
    read_cell_views $corner
    read_verilog $handoff_dir/$level.v
    link_design $design
    if {$role eq "signoff"} {
      read_spef $handoff_dir/${level}_$corner.spef
      set ::clock_tree_built 1
      read_sdc $repo/constraints/$mode.sdc
      set_propagated_clock [all_clocks]
    } else {
      read_sdc $handoff_dir/${level}_${mode}_$corner.sdc
    }
    read_spef $handoff_dir/${level}_$corner.spef
    write_port_slacks $::env(CHECK_HANDOFF_OUT)
  }

  model {
    # Time the timing model in a chip of its own
    # The chip's ports carry the tile's names, so the hand-off SDC reads
    # unchanged. The kit's views give the driving cell.
    set corner $::env(CHECK_HANDOFF_CORNER)
    set mode $::env(CHECK_HANDOFF_MODE)
    read_cell_views $corner
    read_liberty -max $handoff_dir/[model_name $mode $corner].lib
    read_liberty -min $handoff_dir/[model_name $mode $corner]_min.lib
    read_verilog $work_dir/chip.v
    link_design ${design}_chip
    read_sdc $handoff_dir/${level}_${mode}_$corner.sdc
    write_port_slacks $::env(CHECK_HANDOFF_OUT)
    report_checks -path_delay max -group_path_count 3 -digits 1
  }

  lef {
    # Compare the abstract with the final database
    set failures 0
    proc result {name ok detail} {
      puts [format "%-5s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
      if {!$ok} {
        incr ::failures
      }
    }
    read_db $build_dir/final.odb
    read_lef -library $handoff_dir/$level.lef
    set block [ord::get_db_block]
    set master NULL
    foreach lib [[ord::get_db] getLibs] {
      if {[$lib findMaster $design] ne "NULL"} {
        set master [$lib findMaster $design]
      }
    }
    if {$master eq "NULL"} {
      error "the LEF has no macro $design"
    }
    set units [$block getDefUnits]
    set die [$block getDieArea]

    # Compare the size
    result lef/size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$master getType] eq "BLOCK"}] \
      [format "%s %.3f x %.3f um, die %.3f x %.3f um" [$master getType] [expr {double([$master getWidth]) / $units}] \
        [expr {double([$master getHeight]) / $units}] [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]

    # Compare the pins
    # A signal pin must have the database's shapes, on the die edge and on
    # M7 or below. A supply pin must be on M8 and M9 alone.
    set shapes_of {
      {boxes} {
        lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      }
    }
    set problems {}
    set signal_pins 0
    set supply_pins 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend problems "$name missing"
        continue
      }
      if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend problems "$name is [$mterm getIoType] [$mterm getSigType], not [$bterm getIoType] [$bterm getSigType]"
      }
      set lef_boxes {}
      foreach mpin [$mterm getMPins] {
        lappend lef_boxes {*}[$mpin getGeometry]
      }
      set lef_shapes [apply $shapes_of $lef_boxes]
      set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layers ne {M8 M9}} {
          lappend problems "$name on [join $layers {, }], not M8 and M9"
        }
      } else {
        incr signal_pins
        set db_boxes {}
        foreach bpin [$bterm getBPins] {
          lappend db_boxes {*}[$bpin getBoxes]
        }
        if {$lef_shapes ne [apply $shapes_of $db_boxes]} {
          lappend problems "$name shapes differ from the database"
        }
        foreach shape $lef_shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
            lappend problems "$name on $layer"
          }
          if {!($x0 == 0 || $y0 == 0 || $x1 == [$die dx] || $y1 == [$die dy])} {
            lappend problems "$name off the die edge"
          }
        }
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend problems "[$mterm getName] is not a port of the database"
      }
    }
    result lef/pins [expr {[llength $problems] == 0}] \
      "$signal_pins signal and $supply_pins supply pins[expr {[llength $problems] ? ", [llength $problems] problems, first: [join [lrange $problems 0 4] {; }]" : ""}]"

    # Compare the obstructions
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    result lef/obstructions [expr {[lsort $covered] eq {M1 M2 M3 M4 M5 M6 M7} && $obstructed eq [lsort $covered]}] \
      "whole die on [join [lsort $covered] {, }]; layers [join $obstructed {, }]"
    if {$failures > 0} {
      puts "check_handoff: the abstract fails"
      exit 1
    }
  }

  driver {
    # Check every hand-off view in sessions of their own
    file delete -force $work_dir
    file mkdir $work_dir
    set failures 0
    set passes 0
    proc result {name ok detail} {
      puts [format "%-5s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
      incr [expr {$ok ? "::passes" : "::failures"}]
    }
    puts "check_handoff: views in $handoff_dir"
    foreach file [list $level.v $level.lef] {
      if {![file exists $handoff_dir/$file]} {
        puts "FAIL  cannot run: missing $handoff_dir/$file"
        puts "check_handoff: 0 passed, 1 failed"
        exit 1
      }
    }

    # Run one session
    proc session {tool role name settings} {
      global work_dir script
      set log $work_dir/$name.log
      puts "check_handoff: $role $name, log $log"
      set command [list env CHECK_HANDOFF_ROLE=$role CHECK_HANDOFF_WORK=$work_dir]
      foreach {key value} $settings {
        lappend command $key=$value
      }
      if {[catch {exec {*}$command $tool -no_init -no_splash -exit $script >& $log}]} {
        puts [exec tail -n 15 $log]
        return 0
      }
      return 1
    }

    # Read the slacks of one session
    proc port_slacks {file} {
      set slacks {}
      set channel [open $file]
      foreach line [split [string trim [read $channel]] \n] {
        lassign $line port setup hold
        dict set slacks $port [list $setup $hold]
      }
      close $channel
      return $slacks
    }

    # Write a chip around the timing model
    # Its ports are the tile's, taken from the netlist's declarations.
    set channel [open $handoff_dir/$level.v]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
        lappend names $name
      } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+\s+\S+\s*\()} $line] && [llength $names] > 0} {
        break
      }
    }
    close $channel
    set chip [list "module ${design}_chip ([join $names {, }]);" {*}$declarations \
      "  $design u_tile ([join [lmap name $names {string cat . $name ( $name )}] {, }]);" "endmodule"]
    set channel [open $work_dir/chip.v w]
    puts $channel [join $chip \n]
    close $channel
    puts "check_handoff: chip of [llength $names] ports around the model"

    # Read the abstract in OpenROAD
    if {[session openroad lef lef [list FLOW_BUILD_DIR $build_dir HANDOFF_DIR $handoff_dir FLOW_LEVEL $level]]} {
      puts [exec grep -E {^(ok|FAIL) } $work_dir/lef.log]
      incr passes
    } else {
      result lef 0 "the abstract does not match the final database"
    }

    foreach corner $corners {
      foreach mode $modes {
        set ran 1
        foreach role {netlist model signoff} {
          set settings [list HANDOFF_DIR $handoff_dir FLOW_LEVEL $level CHECK_HANDOFF_CORNER $corner CHECK_HANDOFF_MODE $mode \
            CHECK_HANDOFF_OUT $work_dir/${role}_${mode}_$corner.txt]
          if {![session sta $role ${role}_${mode}_$corner $settings]} {
            result $role/$mode/$corner 0 "the session failed"
            set ran 0
          }
        }
        if {!$ran} {
          continue
        }
        set flat [port_slacks $work_dir/netlist_${mode}_$corner.txt]
        set model [port_slacks $work_dir/model_${mode}_$corner.txt]
        set signoff [port_slacks $work_dir/signoff_${mode}_$corner.txt]

        # Compare the model with the netlist
        # The resets are asynchronous in func: the netlist bounds them to
        # their synchronizers, and the model context leaves them to no clock.
        # In shift they are ordinary inputs in both.
        set compared 0
        set worst {0 none}
        set problems {}
        dict for {port values} $flat {
          if {![dict exists $model $port]} {
            lappend problems "$port missing from the model"
            continue
          }
          foreach check {setup hold} flat_slack $values model_slack [dict get $model $port] {
            if {$mode eq "func" && $port in {aresetn lite_aresetn} && $model_slack eq "none"} {
              continue
            }
            if {$flat_slack eq "none" || $model_slack eq "none"} {
              if {$flat_slack ne $model_slack} {
                lappend problems "$port $check $flat_slack in the netlist, $model_slack in the model"
              }
              continue
            }
            incr compared
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > abs([lindex $worst 0])} {
              set worst [list $difference "$port $check"]
            }
            if {abs($difference) > $tolerance} {
              lappend problems [format "%s %s %.1f ps in the model, %.1f ps in the netlist" $port $check $model_slack $flat_slack]
            }
          }
        }
        result model/$mode/$corner [expr {[llength $problems] == 0 && $compared > 0}] \
          [format "%d slacks within %.1f ps, largest difference %+.1f ps (%s)%s" $compared $tolerance {*}$worst \
            [expr {[llength $problems] ? ", [llength $problems] problems, first: [join [lrange $problems 0 4] {; }]" : ""}]]

        # Compare the hand-off SDC with the sign-off SDC
        # The numbers lose the reconvergence credit that a reference pin
        # shares with the capturing registers, so they may only be the more
        # pessimistic, and by no more than a tenth of the main period. The
        # numbers are measured in OpenROAD on the database, which puts the
        # reference arrival up to a picosecond from OpenSTA's on the netlist.
        set bound [expr {$main_period / 10.0}]
        set worst {0 none}
        set problems {}
        dict for {port values} $signoff {
          if {![dict exists $flat $port]} {
            lappend problems "$port missing with the hand-off SDC"
            continue
          }
          foreach check {setup hold} signoff_slack $values flat_slack [dict get $flat $port] {
            if {$signoff_slack eq "none" || $flat_slack eq "none"} {
              if {$signoff_slack ne $flat_slack} {
                lappend problems "$port $check $flat_slack with the hand-off SDC, $signoff_slack with sign-off's"
              }
              continue
            }
            set difference [expr {$flat_slack - $signoff_slack}]
            if {$difference < [lindex $worst 0]} {
              set worst [list $difference "$port $check"]
            }
            if {$difference > 1.0 || $difference < -$bound} {
              lappend problems [format "%s %s %.1f ps with the hand-off SDC, %.1f ps with sign-off's" $port $check $flat_slack $signoff_slack]
            }
          }
        }
        result sdc/$mode/$corner [expr {[llength $problems] == 0}] \
          [format "no port slack over 1 ps above sign-off's or %.1f ps below, lowest by %.1f ps (%s)%s" $bound [expr {-[lindex $worst 0]}] [lindex $worst 1] \
            [expr {[llength $problems] ? ", [llength $problems] problems, first: [join [lrange $problems 0 4] {; }]" : ""}]]
      }
    }
    puts "check_handoff: $passes passed, $failures failed"
    exit [expr {$failures > 0}]
  }
}
