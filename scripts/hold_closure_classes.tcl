# Path classes of the hold and setup closure reports

# Pick the path delay of the check
# The sourcing session sets check to hold or setup.
set classes {sram_in sram_out scan reset port reg2reg}
set path_delay [dict get {hold min setup max} $check]

# Name the macros, registers and clock gates
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macro_masters [[$inst getMaster] getName]
  }
}
if {[dict size $macro_masters] == 0} {
  cannot_run "no SRAM in $database"
}
set macros {}
set macro_cells {}
set macro_inputs {}
set macro_input_pins {}
dict for {master count} $macro_masters {
  set cells [get_cells -hierarchical -filter "ref_name == $master" *]
  if {[llength $cells] != $count} {
    cannot_run "the timer sees [llength $cells] of the $count $master macros"
  }
  foreach cell $cells {
    dict set macros [get_full_name $cell] 1
    lappend macro_cells $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        dict set macro_inputs [get_full_name $pin] 1
        lappend macro_input_pins $pin
      }
    }
  }
}
set registers {}
set register_cells {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $macros $name]} {
    dict set registers $name [get_property $cell ref_name]
    dict set register_cells $name $cell
  }
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  dict set gates [get_full_name $cell] 1
}
if {[dict size $registers] == 0 || [dict size $gates] == 0} {
  cannot_run "[dict size $registers] registers and [dict size $gates] clock gates found"
}

# Name the scan pins and ports
# The scan class ends at a scan input or scan enable (of a flop or a
# gate) or at a scan_out port, or starts at a scan port.
set scan_ends {}
set scan_end_pins {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SI || lib_pin_name == SE" *] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell] || [dict exists $gates $cell]} {
    dict set scan_ends [get_full_name $pin] 1
    lappend scan_end_pins $pin
  }
}
set scan_ports {}
foreach port [get_ports {scan_in* scan_en test_mode scan_out*}] {
  dict set scan_ports [get_full_name $port] 1
}

# Name the reset sources
# The resets enter two-flop synchronizers. The logic takes each reset one
# or two stages after the ports, and each lane samples the main reset once
# more before its fan-out.
set reset_ports [get_ports {aresetn lite_aresetn}]
if {[llength $reset_ports] != 2} {
  cannot_run "the reset ports are not aresetn and lite_aresetn"
}
set reset_sources {}
foreach port $reset_ports {
  dict set reset_sources [get_full_name $port] 1
}
set reset_registers {}
set other_registers {}
dict for {name cell} $register_cells {
  if {[string match u_*_reset_sync.* $name] || [string match gen_lane*.lane_reset* $name]
      || [regexp {^(main_reset|lite_reset_delay|lite_reset)\$} $name]} {
    dict set reset_sources $name 1
    lappend reset_registers $cell
  } else {
    lappend other_registers $cell
  }
}
if {[llength $reset_registers] == 0} {
  cannot_run "no synchronizer or lane reset register found"
}

# Name the other ports
set input_ports {}
set input_port_objects {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $scan_ports $name] && ![dict exists $reset_sources $name]} {
    dict set input_ports $name 1
    lappend input_port_objects $port
  }
}
set output_ports {}
set output_port_objects {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $scan_ports $name]} {
    dict set output_ports $name 1
    lappend output_port_objects $port
  }
}

# Find the instance of a pin name
proc owner {pin} {
  set slash [string last / $pin]
  return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

# Sort a path into its class
# The end decides first (scan pins, SRAM inputs), then the start (SRAM
# outputs, reset sources, ports), and register-to-register is what is left.
proc path_class {start end} {
  global scan_ends scan_ports macro_inputs macros reset_sources input_ports output_ports registers gates
  set start_owner [owner $start]
  set end_owner [owner $end]
  if {[dict exists $scan_ends $end] || [dict exists $scan_ports $end] || [dict exists $scan_ports $start]} {
    return scan
  }
  if {[dict exists $macro_inputs $end]} {
    return sram_in
  }
  if {[dict exists $macros $start_owner]} {
    return sram_out
  }
  if {[dict exists $reset_sources $start] || [dict exists $reset_sources $start_owner]} {
    return reset
  }
  if {[dict exists $input_ports $start] || [dict exists $output_ports $end]} {
    return port
  }
  if {[dict exists $registers $start_owner] &&
      ([dict exists $registers $end_owner] || [dict exists $gates $end_owner])} {
    return reg2reg
  }
  return ""
}

# Find the worst path at every end of one search
# Each end keeps the worst path of the searched class. Ends whose worst
# path here belongs to another class are left to that class's search.
# A session that sets path_command gets the worst path of the searched
# class handed to that command, since the timer frees the path at the next
# search.
proc search {class args} {
  global found unclassified path_delay
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay {*}$args -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    set kind [path_class $start $end]
    if {$kind eq ""} {
      lappend unclassified "$start -> $end"
      continue
    }
    if {$class ne "" && $kind ne $class} {
      continue
    }
    set key [expr {$class eq "" ? "all" : $class}]
    if {![dict exists $found $key $end] || [lindex [dict get $found $key $end] 0] > $slack} {
      dict set found $key $end [list $slack $start $kind]
    }
    if {$class ne "" && ($worst eq "" || $slack < $worst_slack)} {
      set worst $path_end
      set worst_slack $slack
      set worst_ends [list $start $end]
    }
  }
  if {$worst ne "" && [info exists ::path_command]} {
    {*}$::path_command $class $worst $worst_slack {*}$worst_ends
  }
}

# Search each class
set found [dict create]
set unclassified {}
set started [clock seconds]
search scan -to $scan_end_pins
search scan -to [get_ports scan_out*]
search scan -from [get_ports {scan_in* scan_en test_mode}]
search sram_in -to $macro_input_pins
search sram_out -from $macro_cells
search reset -from [concat $reset_ports $reset_registers]
search port -from $input_port_objects
search port -to $output_port_objects
search reg2reg -from $other_registers

# Search every end once more, for the check of the classes below
search ""
say [format "searches took %d s" [expr {[clock seconds] - $started}]]

# Check that every timed end falls in a class
set everything [expr {[dict exists $found all] ? [dict get $found all] : {}}]
if {[dict size $everything] == 0} {
  cannot_run "no $check check in mode $mode"
}
set missed {}
dict for {end entry} $everything {
  set listed 0
  foreach class $classes {
    if {[dict exists $found $class $end]} {
      set listed 1
      break
    }
  }
  if {!$listed} {
    lappend missed $end
  }
}
set unclassified [lsort -unique $unclassified]
set overall [tcl::mathfunc::min {*}[lmap entry [dict values $everything] {lindex $entry 0}]]
set class_worst {}
foreach class $classes {
  if {[dict exists $found $class]} {
    lappend class_worst {*}[lmap entry [dict values [dict get $found $class]] {lindex $entry 0}]
  }
}
set empty [lmap class $classes {
  if {[dict exists $found $class]} continue
  set class
}]
set worst_found [expr {[llength $class_worst] ? [format %.2f [tcl::mathfunc::min {*}$class_worst]] : "none"}]
result classes/$mode/$corner [expr {[llength $unclassified] == 0 && [llength $missed] == 0 && [llength $empty] == 0 &&
    $worst_found ne "none" && abs($worst_found - $overall) < 0.01}] \
  [format "%d timed ends, %d in no class, %d paths of no class, empty classes: %s, worst of the classes %s ps against %.2f ps overall%s" \
    [dict size $everything] [llength $missed] [llength $unclassified] [expr {[llength $empty] ? [join $empty {, }] : "none"}] \
    $worst_found $overall \
    [expr {[llength $unclassified] ? ", first [lindex $unclassified 0]" : ([llength $missed] ? ", first [lindex $missed 0]" : "")}]]

# Report each class
set data {}
lappend data [list session $mode $corner $database]
keep ""
keep [format "%-9s %8s %10s %8s  %s" class ends "worst ps" "below 0" "worst path"]
foreach class $classes {
  if {![dict exists $found $class]} {
    keep [format "%-9s %8d %10s %8s" $class 0 - -]
    lappend data [list class $class 0 {} 0 {} {}]
    continue
  }
  set ends [dict get $found $class]
  set sorted [lsort -real -index 1 [lmap {end entry} $ends {list $end [lindex $entry 0] [lindex $entry 1]}]]
  lassign [lindex $sorted 0] worst_end worst_slack worst_start
  set below 0
  foreach item $sorted {
    if {[lindex $item 1] < 0.0} {
      incr below
    }
  }
  keep [format "%-9s %8d %10.2f %8d  %s -> %s" $class [dict size $ends] $worst_slack $below $worst_start $worst_end]
  lappend data [list class $class [dict size $ends] [format %.2f $worst_slack] $below $worst_start $worst_end]
}
lappend data [list overall [dict size $everything] [format %.2f $overall]]
say [format "      %s/%s/%s: worst %.2f ps over %d ends (sign-off judges %s, this table only reports it)" \
  $check $mode $corner $overall [dict size $everything] $check]

# Check who launches the SRAM inputs
if {[dict exists $found sram_in]} {
  set rising {}
  dict for {end entry} [dict get $found sram_in] {
    set launcher [owner [lindex $entry 1]]
    if {![dict exists $registers $launcher] || ![string match SDFL* [dict get $registers $launcher]]} {
      lappend rising "$launcher -> $end"
    }
  }
  say [format "      sram_in: %d of %d SRAM inputs launched by a falling-edge register%s" \
    [expr {[dict size [dict get $found sram_in]] - [llength $rising]}] [dict size [dict get $found sram_in]] \
    [expr {[llength $rising] ? ", first other [lindex $rising 0]" : ""}]]
}

# List the worst paths of each class
foreach class $classes {
  if {![dict exists $found $class]} {
    continue
  }
  keep ""
  keep "Least $check slack, $class"
  set sorted [lsort -real -index 1 [lmap {end entry} [dict get $found $class] {list $end [lindex $entry 0] [lindex $entry 1]}]]
  foreach item [lrange $sorted 0 9] {
    lassign $item end slack start
    keep [format "  %8.2f  %s -> %s" $slack $start $end]
  }
}
