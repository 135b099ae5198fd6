# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
foreach lef $::env(FLOW_LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core
# The die is 1.5:1, long side east-west, and its core holds the three-lane
# design at 54% once routed (see the specification, Floorplan). The core's
# height is a whole number of 2.16 um, of rows and of M4 tracks, so that
# macros flush with the south and north edges keep their pins on track. Its
# width is a whole number of 0.432 um, of sites and of M5 tracks.
set core_height 194.4
set margin 2.16
set core_width [expr {round((1.5 * ($core_height + 2 * $margin) - 2 * $margin) / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
# Operand buffers are keyed by lane and operand, accumulator banks by lane
# and bank, both from the instance names of the RTL hierarchy.
set operand_macros [dict create]
set bank_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" &&
      [regexp {^gen_lane\[(\d+)\]\.u_lane\.u_operand\.u_sram_([ab])\.u_macro$} $name -> lane operand]} {
    dict set operand_macros $lane $operand $inst
  } elseif {$master eq "fakeram_256x128" &&
      [regexp {^gen_lane\[(\d+)\]\.u_lane\.u_acc\.gen_bank\[(\d)\]\.u_bank\.u_macro$} $name -> lane bank]} {
    dict set bank_macros $lane $bank $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set lanes [dict size $bank_macros]
puts "found [expr {2 * [dict size $operand_macros] + 4 * $lanes}] macros for $lanes lanes"
if {$lanes < 1 || [dict size $operand_macros] != $lanes} {
  error "operand buffers and accumulator banks do not match"
}

# Derive the columns
# Each region is two macro columns facing a channel. The operand channel is
# 3 um wider than a lane channel, because the stream input, the result
# arbiter, the register file and the synchronizers share it.
set column_width [expr {[[[dict get $bank_macros 0 0] getMaster] getWidth] / double($dbu)}]
set row_height 84.0
set regions [expr {$lanes + 1}]
set spare [expr {$core_width - 2 * $regions * $column_width - 3.0}]
set lane_channel [expr {floor($spare / $regions / 0.054) * 0.054}]
set operand_channel [expr {$core_width - 2 * $regions * $column_width - $lanes * $lane_channel}]
puts [format "operand channel %.3f um, lane channels %.3f um, middle band %.3f um" \
  $operand_channel $lane_channel [expr {$core_height - 2 * $row_height}]]

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set south_row $core_bottom
set north_row [expr {$core_top - $row_height}]

# Place one macro
# Locations are rounded to the database grid and placed as they are,
# because they were chosen on track.
proc place_one {inst x y orientation} {
  global dbu
  set x [expr {round($x * $dbu) / double($dbu)}]
  set y [expr {round($y * $dbu) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the operand slice
# Lane L has its A buffer in the west column and its B buffer in the east
# column, at the same height. Lanes 0 and 1 fill the south row upwards and
# lanes 2 and 3 the north row downwards, so that a slice of three lanes
# still has a macro flush with each edge. Every fakeram has M4 pins 48 nm
# from its lower and upper edges, so stacked macros keep a gap of at least
# four rows under a hard blockage. The gap is 1.104 um, 23 M4 tracks, which
# keeps the upper macro's pins on track.
set operand_height [expr {[[[dict get $operand_macros 0 a] getMaster] getHeight] / double($dbu)}]
set stack_gap 1.104
set west_column $core_left
set east_column [expr {$core_left + $column_width + $operand_channel}]
set channel_centers [list [expr {$core_left + $column_width + $operand_channel / 2.0}]]
dict for {lane buffers} $operand_macros {
  if {$lane < 2} {
    set y [expr {$south_row + $lane * ($operand_height + $stack_gap)}]
  } else {
    set y [expr {$core_top - ($lane - 1) * $operand_height - ($lane - 2) * $stack_gap}]
  }
  place_one [dict get $buffers a] $west_column $y MY
  place_one [dict get $buffers b] $east_column $y R0
}

# Block the gaps between stacked macros
set stack_gaps {}
dict for {lane buffers} $operand_macros {
  if {$lane == 1 || $lane == 3} {
    set y [expr {$lane == 1 ? $south_row + $operand_height : $core_top - 2 * $operand_height - $stack_gap}]
    lappend stack_gaps $y
    foreach operand {a b} {
      set box [[dict get $buffers $operand] getBBox]
      odb::dbBlockage_create $block [$box xMin] [expr {round($y * $dbu)}] \
        [$box xMax] [expr {round(($y + $stack_gap) * $dbu)}]
      puts [format "hard placement blockage %.3f um high at y %.3f" $stack_gap $y]
    }
  }
}

# Place the lanes
# Bank K sits in column K mod 2 and row K / 2 of its lane. The west
# column is mirrored so that both columns face the lane channel.
set x [expr {$east_column + $column_width}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west_column $x
  set east_column [expr {$x + $column_width + $lane_channel}]
  lappend channel_centers [expr {$x + $column_width + $lane_channel / 2.0}]
  dict for {bank inst} [dict get $bank_macros $lane] {
    set row [expr {$bank / 2 == 0 ? $south_row : $north_row}]
    if {$bank % 2 == 0} {
      place_one $inst $west_column $row MY
    } else {
      place_one $inst $east_column $row R0
    }
  }
  set x [expr {$east_column + $column_width}]
}

# Cut the rows and insert taps
# A 2 um halo keeps cells off the macro edges. Taps stand 25 um apart, so
# that every cell is within the kit's 30 um, and end caps close each row
# segment, including the short rows in the channels.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Place the clock pin
# The clock enters on the north edge at the northeast corner, over the east
# bank column of the last lane, on M7, which the fakeram leaves free. The
# pin stands 1 um inside the core's east edge, centred on an M7 track. It is
# as wide as the trunk (96 nm, three times the minimum), since the kit's rule
# M7.W.3 forbids an M7 width that is an even multiple of the 32 nm minimum.
set clock_x [expr {round(($core_left + $core_width - 1.0 - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_height] \
  -pin_size {0.096 0.512} -force_to_die_boundary

# Sort the other pins by edge
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match s_axis_* $name] || [string match m_axis_* $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(s_axil_|scan_|irq$|lite_phase$|aresetn$|lite_aresetn$|test_mode$)} $name]} {
    lappend south_pins $name
  } else {
    error "port $name has no edge"
  }
}
puts "[llength $west_pins] stream pins on the west edge, [llength $south_pins] pins on the south edge"

# Constrain the pin regions
# Stream pins stay inside the middle band, clear of the macro rows and of
# the operand slice's stacked macros by 2 um. The south pins sit below the
# operand channel, 2 um from its macros.
set band_low [expr {$south_row + max($row_height, 2 * $operand_height + $stack_gap) + 2.0}]
set band_high [expr {$north_row - 2.0}]
set slice_low [expr {$core_left + $column_width + 2.0}]
set slice_high [expr {$core_left + $column_width + $operand_channel - 2.0}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$slice_low-$slice_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Check the pin widths
# Pins on M4 to M7 must not be an even multiple of their layer's minimum
# width (flow/pin_widths.tcl).
source [file join [file dirname [info script]] pin_widths.tcl]
set pin_shapes [check_pin_widths $block]
puts "$pin_shapes pin shapes on M4 to M7, none an even multiple of its layer's minimum width"

# Check the macros
# Every macro must lie in the core, on the manufacturing grid and clear of
# every other, with its pins on M4 tracks.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    error "macro $name has its pins off the M4 tracks"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "macro $name overlaps another macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "[llength $boxes] macros placed"

save_stage floorplan
