# Power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage scan
set block [ord::get_db_block]

# Connect the supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 take via stacks from M9 straps 1.6 um wide at a 5.4
# um pitch for each net, VDD and VSS interleaved, so that each net covers
# 30% of M9. At 10.8 um the SRAMs at the corners dropped 3.5% (static drop
# on the placed design). Each stack to a rail is two cuts wide, because a
# stack as wide as the strap puts a pad on every layer at every rail and
# closes M3 under the strap to signals. Cuts stand 114 nm apart, which the
# deck's V8 spacing needs and pdngen's default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Connect the SRAMs
# The macros' M4 supply pins take stacks from every M9 strap above them. A
# stack is at most four cuts wide, which keeps its pads within the deck's
# widths (640 nm at most on M7).
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
pdngen

# Draw the M8 straps
# Power uses M8 and M9 only. The M9 straps run north-south, and M8 straps
# carry the current east-west across the whole core: VDD and VSS straps
# alternate every 1.35 um (2.7 um for each net), each 0.4 um wide and
# centred on a rail of its own net (the rails alternate every 0.27 um, VSS
# on the core edge). A strap covers no rail of the other net, and the
# stacks down to the other net's rails pass it 40 nm away. A strap of the
# usual width would cover rails of the other net and cut them off from
# every stack, and pdngen takes the rails beside any strap parallel to them
# for blocked, so the straps are drawn here, once the grid stands.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set strap_width [expr {round(0.4 * $dbu)}]
set rail_pitch [expr {round(0.27 * $dbu)}]
set strap_pitch [expr {10 * $rail_pitch}]
set strap_offsets [dict create VDD [expr {3 * $rail_pitch}] VSS [expr {8 * $rail_pitch}]]
set strap_centres [dict create]
foreach net_name {VDD VSS} {
  set centres {}
  for {set y [expr {[$core yMin] + [dict get $strap_offsets $net_name]}]} \
      {$y + $strap_width / 2 <= [$core yMax]} {incr y $strap_pitch} {
    lappend centres $y
  }
  dict set strap_centres $net_name $centres
}

# List the vias of a net that reach M8
# Each entry holds the via, its centre, the extent in y of its M8 shape and
# its bottom layer.
proc m8_vias {net} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M7 M8}} {
        continue
      }
      lassign [$box getViaXY] x y
      set low ""
      set high ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M8"} {
          set low [expr {$y + [$shape yMin]}]
          set high [expr {$y + [$shape yMax]}]
        }
      }
      if {$low eq ""} {
        error "via at $x $y has no M8 shape"
      }
      lappend found [list $box $x $y $low $high $bottom]
    }
  }
  return $found
}

# Clear the straps' paths
# Over the SRAMs the supply pins alternate every 0.384 um, so a strap passes
# over pins of both nets. A stack of the other net whose M8 pad would lie
# within 40 nm of a strap gives way, and so does a stack of the strap's own
# net whose pad reaches into the strap or comes within 40 nm of it without
# lying wholly inside it: the deck wants 40 nm between M8 edges and no M8
# step shorter than 40 nm, and the first layout with these straps broke
# both there. Such a stack loses its vias and pads. The rails' stacks pass
# the straps or lie wholly inside them, and are kept.
set keep_out [expr {$strap_width / 2 + round(0.04 * $dbu)}]
set half_strap [expr {$strap_width / 2}]
set removed 0
foreach stack_net_name {VDD VSS} {
  set stack_net [$block findNet $stack_net_name]
  set doomed [dict create]
  foreach entry [m8_vias $stack_net] {
    lassign $entry box x y low high
    foreach net_name {VDD VSS} {
      set centres [dict get $strap_centres $net_name]
      set first [lindex $centres 0]
      set nearest [expr {round(double($low + $high) / 2 - $first) / $strap_pitch}]
      foreach index [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
        if {$index < 0 || $index >= [llength $centres]} {
          continue
        }
        set centre [lindex $centres $index]
        if {$high <= $centre - $keep_out || $low >= $centre + $keep_out} {
          continue
        }
        if {$net_name eq $stack_net_name && $low >= $centre - $half_strap && $high <= $centre + $half_strap} {
          continue
        }
        dict set doomed "$x $y" 1
      }
    }
  }
  foreach wire [$stack_net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [dict exists $doomed [join [$box getViaXY]]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  # The pads between the cuts of a cleared stack, centred on it, go with it
  foreach wire [$stack_net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6 M7 M8}} {
        continue
      }
      set x2 [expr {[$box xMin] + [$box xMax]}]
      set y2 [expr {[$box yMin] + [$box yMax]}]
      if {$x2 % 2 == 0 && $y2 % 2 == 0 && [dict exists $doomed "[expr {$x2 / 2}] [expr {$y2 / 2}]"]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "$removed stack vias and pads cleared from the M8 straps' paths"

# Draw the straps and join them to the M9 straps
# Where a strap crosses an M9 strap of its net, two rows of V8 cuts 114 nm
# either side of its centre line join them, besides the cuts of the rail's
# own stack on the centre line. Over an SRAM, where a stack of the same net
# already reaches the strap near the crossing, that stack joins them.
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set joins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach y [dict get $strap_centres $net_name] {
    odb::dbSBox_create $wire $m8 [$core xMin] [expr {$y - $strap_width / 2}] \
      [$core xMax] [expr {$y + $strap_width / 2}] STRIPE
  }
  set m9_straps {}
  foreach other_wire [$net getSWires] {
    foreach box [$other_wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend m9_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set v8_sites [dict create]
  foreach entry [m8_vias $net] {
    lassign $entry box x y low high bottom
    if {$bottom eq "M8"} {
      dict lappend v8_sites $x $y
    }
  }
  foreach strap [lsort -unique $m9_straps] {
    lassign $strap left right
    set width [expr {$right - $left}]
    set via_name "m8_m9_join_$width"
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $via_name]
      set columns [expr {($width - $cut) / $cut_pitch + 1}]
      set half_span [expr {(($columns - 1) * $cut_pitch + $cut) / 2}]
      set reach [expr {$cut_pitch + $cut / 2 + round(0.02 * $dbu)}]
      odb::dbBox_create $via $m8 [expr {-$half_span}] [expr {-$strap_width / 2}] $half_span [expr {$strap_width / 2}]
      odb::dbBox_create $via $m9 [expr {-$half_span}] [expr {-$reach}] $half_span $reach
      foreach row {-1 1} {
        set yc [expr {$row * $cut_pitch}]
        for {set column 0} {$column < $columns} {incr column} {
          set x [expr {-$half_span + $column * $cut_pitch}]
          odb::dbBox_create $via $v8 $x [expr {$yc - $cut / 2}] [expr {$x + $cut}] [expr {$yc + $cut / 2}]
        }
      }
    }
    set site_ys {}
    dict for {sx ys} $v8_sites {
      if {$sx >= $left && $sx <= $right} {
        lappend site_ys {*}$ys
      }
    }
    set site_ys [lsort -integer -unique $site_ys]
    foreach y [dict get $strap_centres $net_name] {
      set taken 0
      set index [lsearch -sorted -integer -bisect $site_ys [expr {$y + 3 * $cut_pitch}]]
      for {} {$index >= 0} {incr index -1} {
        set sy [lindex $site_ys $index]
        if {$sy <= $y - 3 * $cut_pitch} {
          break
        }
        if {$sy != $y && abs($sy - $y) < 3 * $cut_pitch} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        odb::dbSBox_create $wire $via [expr {($left + $right) / 2}] $y STRIPE
        incr joins
      }
    }
  }
}
puts "$joins M8 to M9 joins"

# Check the grid
# Every supply pin must have a net and every net must reach its pins, so a
# warning from the checker stops the stage.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins have no net"
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt} message]
  set log [utl::teeStringEnd]
  if {$status != 0 || [regexp {\[(WARNING|ERROR) PSM} $log]} {
    error "grid check failed on $net: $message"
  }
  puts "grid check passed on $net"
}

save_stage pdn
