#!/usr/bin/env tclsh
# Flow driver

set flow_dir [file dirname [file normalize [info script]]]
set repo [file dirname $flow_dir]

# Run every stage with a fixed address layout
# OpenROAD keeps some of its tables in Abseil hash maps, whose hash seed is
# the address of a variable in the program, so with address-space layout
# randomization the order in which a tool visits those entries changes
# from one run to the next. The driver starts itself again under
# setarch -R, which turns the randomization off for it and for every
# program that it starts; PYTHONHASHSEED fixes the string hash of the
# Python steps the same way.
set channel [open /proc/self/personality]
set personality [string trim [read $channel]]
close $channel
if {![string is xdigit -strict $personality]} {
  puts stderr "cannot read the process personality: $personality"
  exit 1
}
if {([scan $personality %x] & 0x0040000) == 0 || ![info exists env(PYTHONHASHSEED)] || $env(PYTHONHASHSEED) ne "0"} {
  set env(PYTHONHASHSEED) 0
  set status [catch {exec setarch [exec uname -m] -R [info nameofexecutable] [info script] {*}$argv \
    >@ stdout 2>@ stderr <@ stdin} message options]
  if {$status == 0} {
    exit 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    exit [lindex $code 2]
  }
  puts stderr "flow driver: cannot start under setarch -R: $message"
  exit 1
}

# Pick the speed grade
# FLOW_LEVEL names the sign-off level: dazaifu_mac (1.1 GHz, the default,
# built in build/flow from design.json) or dazaifu_mac_1g2 (1.2 GHz, built
# in build/dazaifu_mac_1g2/flow from designs/dazaifu_mac_1g2.json). The
# grade's design description gives the main period and the RTL defines, and
# flow/LEVEL.tcl, where it exists, the grade's own flow settings.
set level dazaifu_mac
if {[info exists env(FLOW_LEVEL)] && $env(FLOW_LEVEL) ne ""} {
  set level $env(FLOW_LEVEL)
}
if {$level eq "dazaifu_mac"} {
  set design_json $repo/design.json
  set build_dir $repo/build/flow
} else {
  set design_json $repo/designs/$level.json
  set build_dir $repo/build/$level/flow
}
if {![file exists $design_json]} {
  puts stderr "no design description for level $level ($design_json)"
  exit 1
}
if {[info exists env(FLOW_BUILD_DIR)]} {
  set build_dir [file normalize $env(FLOW_BUILD_DIR)]
}
set description [split [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print("%g" % (design["clocks"][0]["period_ns"] * 1000.0))
print(" ".join(design.get("defines") or []))
} $design_json] \n]
set period_ps [lindex $description 0]
set defines [lindex $description 1]
if {[info exists env(MAIN_PERIOD_PS)] && $env(MAIN_PERIOD_PS) ne $period_ps} {
  puts stderr "MAIN_PERIOD_PS is $env(MAIN_PERIOD_PS) ps, but level $level has $period_ps ps"
  exit 1
}
set env(MAIN_PERIOD_PS) $period_ps
set grade_settings $flow_dir/$level.tcl
if {![file exists $grade_settings]} {
  set grade_settings ""
}
set threads 8
set stages {synth floorplan scan pdn global_place stitch detail_place cts global_route fill detail_route final}

# Add the engineering change round
# The routed database takes one round of changes before the final stage
# (see flow/README.rst), unless FLOW_ECO is 0.
if {![info exists env(FLOW_ECO)] || $env(FLOW_ECO) ne "0"} {
  set stages [linsert $stages end-1 eco eco_route]
  set env(FLOW_ECO_STAGE) eco
}

# Add the grade's hold repair in scan shift
# A grade whose settings set shift_hold_repair to 1 repairs hold in a shift
# session too, after the functional repairs of the round.
if {$grade_settings ne "" && "eco" in $stages} {
  set grade_reader [interp create]
  $grade_reader eval [list source $grade_settings]
  if {[$grade_reader eval {info exists shift_hold_repair}] && [$grade_reader eval {set shift_hold_repair}]} {
    set stages [linsert $stages [expr {[lsearch $stages eco] + 1}] eco_shift]
    set env(FLOW_ECO_STAGE) eco_shift
  }
  interp delete $grade_reader
}

proc usage {} {
  puts stderr "usage: tclsh flow/run.tcl \[-to STAGE\] \[-force STAGE\] \[VAR=VALUE ...\]"
  puts stderr "stages: $::stages"
  exit 2
}

# Read the arguments
# VAR=VALUE pairs go to the synthesis make as overrides of flow/config.mk.
set last_stage [lindex $stages end]
set forced ""
set make_overrides {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set arg [lindex $argv $i]
  switch -glob -- $arg {
    -to {set last_stage [lindex $argv [incr i]]}
    -force {set forced [lindex $argv [incr i]]}
    *=* {lappend make_overrides $arg}
    default usage
  }
}
if {$last_stage ni $stages || ($forced ne "" && $forced ni $stages)} {
  usage
}

file mkdir $build_dir/logs $build_dir/reports

# Ask the synthesis make for its settings
# The grade's period goes to ABC and its defines to the RTL reader, ahead
# of the overrides from the command line.
set grade_overrides [list ABC_CLOCK_PERIOD_IN_PS=$period_ps]
if {[llength $defines]} {
  lappend grade_overrides "VERILOG_DEFINES=[join [lmap define $defines {string cat -D $define}]]"
}
set make_overrides [concat $grade_overrides $make_overrides]
set orfs_make [list make -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$flow_dir/config.mk \
  WORK_HOME=$build_dir/orfs NUM_CORES=$threads {*}$make_overrides]
set names {VERILOG_FILES SDC_FILE LIB_FILES BC_NLDM_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS RESULTS_DIR PLATFORM_DIR DONT_USE_CELLS}
set settings [dict create]
foreach line [split [exec {*}$orfs_make {*}[lmap name $names {string cat print- $name}] 2>@ stderr] \n] {
  if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value] && $name in $names} {
    dict set settings $name [string trim $value]
  }
}
foreach file [concat [dict get $settings SDC_FILE] [dict get $settings ADDITIONAL_LIBS]] {
  if {![file exists $file]} {
    puts stderr "missing input $file"
    exit 1
  }
}
if {[llength [dict get $settings VERILOG_FILES]] == 0} {
  puts stderr "no RTL sources"
  exit 1
}
set orfs_netlist [dict get $settings RESULTS_DIR]/1_2_yosys.v
set netlist $build_dir/synth.v

# Hash files by content
proc content_hash {files} {
  if {[llength $files] == 0} {
    return ""
  }
  return [exec sha256sum {*}$files]
}

# Stage inputs
# A stage runs again when the content of any input changes: its own
# scripts, the constraints where it reads them, the repository's timing
# views, the settings passed to make, or the database of the stage before
# it.
proc stage_inputs {stage} {
  global flow_dir settings make_overrides netlist
  set inputs [list $stage $make_overrides [dict get $settings LIB_FILES] [dict get $settings DONT_USE_CELLS]]
  if {$stage ni {synth floorplan scan pdn global_place stitch detail_place}} {
    lappend inputs [dict get $settings BC_NLDM_LIB_FILES]
  }
  lappend inputs [content_hash [dict get $settings ADDITIONAL_LIBS]]
  if {$stage ni {floorplan scan pdn stitch}} {
    set sdc [dict get $settings SDC_FILE]
    lappend inputs [content_hash [list $sdc [file join [file dirname $sdc] flow_scan.sdc]]]
  }
  if {$stage eq "synth"} {
    lappend inputs [content_hash [concat $flow_dir/config.mk [dict get $settings VERILOG_FILES]]]
  } else {
    lappend inputs [content_hash [list $flow_dir/setup.tcl $flow_dir/$stage.tcl]]
    if {$::grade_settings ne ""} {
      lappend inputs [content_hash $::grade_settings]
    }
    if {$stage eq "floorplan"} {
      lappend inputs [content_hash $flow_dir/pin_widths.tcl]
    }
    if {$stage eq "final"} {
      lappend inputs [content_hash [list $flow_dir/gds.sh [file dirname $flow_dir]/scripts/check_gds.py]]
    }
    if {$stage eq "eco_route"} {
      lappend inputs [content_hash $flow_dir/eco_held.py]
    }
    if {$stage eq "eco"} {
      lappend inputs [content_hash $flow_dir/eco_extract.tcl]
      if {[info exists ::env(FLOW_ECO_EDITS)]} {
        lappend inputs [content_hash $::env(FLOW_ECO_EDITS)]
      }
    }
  }
  return [exec sha256sum << [join $inputs \n]]
}

# Read and write stamps
proc read_stamp {stage} {
  global build_dir
  if {![file exists $build_dir/$stage.stamp]} {
    return {"" ""}
  }
  set channel [open $build_dir/$stage.stamp]
  set stamp [split [string trim [read $channel]] \n]
  close $channel
  return $stamp
}

proc write_stamp {stage inputs output} {
  global build_dir
  set channel [open $build_dir/$stage.stamp w]
  puts $channel $inputs
  puts $channel $output
  close $channel
}

proc stage_output {stage} {
  global build_dir netlist
  if {$stage eq "synth"} {
    return $netlist
  }
  return $build_dir/$stage.odb
}

# Quote words for the shell
proc shell_words {words} {
  return [join [lmap word $words {string cat ' [string map {' '\\''} $word] '}]]
}

# Run one command into a log
proc run_logged {log command} {
  set status [catch {exec bash -o pipefail -c "$command 2>&1 | tee $log" >@ stdout 2>@ stderr} message]
  return $status
}

# Set the environment of the stages
set env(FLOW_BUILD_DIR) $build_dir
set env(FLOW_THREADS) $threads
set env(FLOW_NETLIST) $netlist
set env(FLOW_SDC) [dict get $settings SDC_FILE]
set env(FLOW_LIB_FILES) [dict get $settings LIB_FILES]
set env(FLOW_FAST_LIB_FILES) [concat [dict get $settings BC_NLDM_LIB_FILES] [dict get $settings ADDITIONAL_LIBS]]
set env(FLOW_LEF_FILES) [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]]
set env(PLATFORM_DIR) [dict get $settings PLATFORM_DIR]
set env(FLOW_DONT_USE) [dict get $settings DONT_USE_CELLS]
set env(FLOW_LEVEL) $level
set env(FLOW_GRADE_SETTINGS) $grade_settings

# Run the stages in order
set upstream ""
set started [clock seconds]
foreach stage $stages {
  set inputs [lindex [exec sha256sum << "[stage_inputs $stage]\n$upstream"] 0]
  lassign [read_stamp $stage] old_inputs old_output
  set output [stage_output $stage]
  set current ""
  if {[file exists $output]} {
    set current [lindex [content_hash $output] 0]
  }
  if {$stage ne $forced && $inputs eq $old_inputs && $current ne "" && $current eq $old_output} {
    puts "== $stage: up to date"
    set upstream $current
  } else {
    puts "== $stage: running"
    set begin [clock seconds]
    file delete $build_dir/$stage.stamp $output
    if {$stage eq "synth"} {
      exec {*}$orfs_make clean_synth >@ stdout 2>@ stderr
      set status [run_logged $build_dir/logs/synth.log "[shell_words $orfs_make] synth"]
      if {$status == 0} {
        file copy -force $orfs_netlist $netlist
      }
    } else {
      set status [run_logged $build_dir/logs/$stage.log \
        "openroad -no_init -no_splash -exit -threads $threads $flow_dir/$stage.tcl"]
    }
    if {$status != 0 || ![file exists $output]} {
      puts stderr "== $stage: FAILED after [expr {[clock seconds] - $begin}] s (log: $build_dir/logs/$stage.log)"
      exit 1
    }
    set upstream [lindex [content_hash $output] 0]
    write_stamp $stage $inputs $upstream
    puts "== $stage: done in [expr {[clock seconds] - $begin}] s"
  }
  if {$stage eq $last_stage} {
    break
  }
}
puts "== flow reached $last_stage in [expr {[clock seconds] - $started}] s"
