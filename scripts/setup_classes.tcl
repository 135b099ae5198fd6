# Worst setup slack by path class on a stage database
#
# Reads one stage database (CHECK_DATABASE) at one corner (CHECK_CORNER,
# default SS) in one mode (CHECK_MODE, default func), with the parasitics of
# its global routes (the routes are made again in this session, with the
# flow's layers and adjustment) or of a SPEF (CHECK_SPEF). MAIN_PERIOD_PS
# gives the grade's period. For every class it writes the worst setup
# path found by the timer between the class's start and end points, with
# its stages, to CHECK_REPORTS/setup_classes/MODE_CORNER.rpt, and one line
# a class to MODE_CORNER.data:
#
#   class slack_ps startpoint endpoint
#
# A class with no path writes "none" as its slack. Classes may overlap: a
# path from the sequencer to a clock gate is the worst of both classes.

source [file join [file dirname [info script]] check_session.tcl]

set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]
set parasitics [setting CHECK_SPEF global_route]

run_check setup_classes ${mode}_$corner {
  load_database
  suppress_message STA 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }

  # Load the parasitics before the constraints
  # The port budgets count from the mean register arrival once the tree is
  # marked as built, and that arrival needs the clock nets' parasitics.
  if {$parasitics eq "global_route"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layers {M3 M4}
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
    say "parasitics: global routes made again in this session"
  } else {
    if {![file exists $parasitics]} {
      cannot_run "no SPEF $parasitics"
    }
    read_spef $parasitics
    say "parasitics: $parasitics"
  }
  set sdc constraints/$mode.sdc
  say "corner $corner, mode $mode, constraints $sdc"
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  say "main period [get_property [get_clocks clk_main] period] ps"

  # Sort the registers
  # Falling-edge flops are the SDFL and DFFL cells; every other register
  # that is not an SRAM is clocked on the rising edge.
  set rise {}
  set fall {}
  set mul {}
  set resolve {}
  set sequencer {}
  foreach cell [all_registers -cells] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} {
      continue
    }
    set name [get_full_name $cell]
    if {[regexp {^(SDFL|DFFL)} $ref]} {
      lappend fall $cell
    } else {
      lappend rise $cell
    }
    if {[string match *.u_mul.* $name]} {lappend mul $cell}
    if {[string match *.u_resolve.* $name]} {lappend resolve $cell}
    if {[string match *.u_sequencer.* $name]} {lappend sequencer $cell}
  }
  set window_srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
  set bank_srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
  set sram_inputs {}
  foreach cell [concat $window_srams $bank_srams] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend sram_inputs $pin
      }
    }
  }
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  set resets [get_ports {aresetn lite_aresetn}]
  set inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* lite_phase}]
  set outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* s_axil_* irq}]
  foreach {kind list} [list rise $rise fall $fall mul $mul resolve $resolve sequencer $sequencer \
      window_srams $window_srams bank_srams $bank_srams sram_inputs $sram_inputs gate_enables $gate_enables] {
    if {[llength $list] == 0} {
      cannot_run "no $kind found"
    }
    say "$kind: [llength $list]"
  }

  # The classes and their ends
  set classes [list \
    reg2reg          [list -from [concat $rise $fall] -to [concat $rise $fall]] \
    sram_read_window [list -from $window_srams -to [concat $rise $fall]] \
    sram_read_bank   [list -from $bank_srams -to [concat $rise $fall]] \
    rise_to_fall     [list -from $rise -to $fall] \
    fall_to_sram     [list -from $fall -to $sram_inputs] \
    rise_to_sram     [list -from $rise -to $sram_inputs] \
    gate_enable      [list -to $gate_enables] \
    multiplier_from  [list -from $mul] \
    multiplier_to    [list -to $mul] \
    carry_resolve_from [list -from $resolve] \
    carry_resolve_to [list -to $resolve] \
    sequencer        [list -from $sequencer] \
    port_in          [list -from $inputs] \
    port_out         [list -to $outputs] \
    reset            [list -from $resets]]

  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  sta::set_report_path_digits 1
  set data {}
  foreach {class ends} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$ends]
    if {[llength $paths] == 0} {
      lappend data "$class none - -"
      keep ""
      keep "Class $class: no path"
      continue
    }
    # Take the worst of the path groups
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend data [format "%s %.1f %s %s" $class $slack $start $end]
    say [format "%-18s %8.1f ps  %s -> %s" $class $slack $start $end]
    utl::redirectStringBegin
    sta::report_path_end $path
    set text [utl::redirectStringEnd]
    keep ""
    keep "Worst setup path, class $class"
    foreach line [split [string trimright $text] \n] {
      keep "  $line"
    }
  }

  set data_file $report_root/setup_classes/${mode}_$corner.data
  file mkdir [file dirname $data_file]
  set channel [open $data_file w]
  puts $channel [join $data \n]
  close $channel
  say "data: $data_file"
}
