# Detailed routing

source [file join [file dirname [info script]] setup.tcl]

load_stage fill
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep wires 25 nm from the grid's M3 pads
# Each via stack of the power grid leaves an M3 pad 34 nm tall and wider
# than tall, so its east and west edges are short. The kit's rule M3.S.2
# (M1-M3 Design Rules) wants 25 nm between an edge of 36 nm or less and a
# longer edge: between a pad's end and a wire's side, and between a wire's
# tip and a pad's side. The router holds only the 18 nm minimum to a side
# and 20 nm from a tip, and put wires 19 nm from pad ends and a via's tip
# 20 nm from a pad's side. A routing obstruction over each such pad, 7 nm
# larger on every side, keeps wires at the router's distances from it and
# so at least 25 nm from the pad. The final stage removes the obstructions.
proc add_pad_keepouts {block layer_name extend_nm} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set extend [expr {round($extend_nm * $dbu / 1000.0)}]
  set short_edge [expr {round(36 * $dbu / 1000.0)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        set boxes [expr {$via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$via getBoxes]}]
        lassign [$sbox getViaXY] x y
        foreach box $boxes {
          if {[$box getTechLayer] ne $layer || [$box getDY] > $short_edge || [$box getDX] <= [$box getDY]} {
            continue
          }
          odb::dbObstruction_create $block $layer \
            [expr {$x + [$box xMin] - $extend}] [expr {$y + [$box yMin] - $extend}] \
            [expr {$x + [$box xMax] + $extend}] [expr {$y + [$box yMax] + $extend}]
          incr count
        }
      }
    }
  }
  return $count
}
set keepouts [add_pad_keepouts [ord::get_db_block] M3 7]
if {$keepouts == 0} {
  error "the power grid has no M3 pad with short ends, so no keep-out was drawn"
}
puts "$keepouts keep-outs around the grid's M3 pads"

# Route in detail
# The guides come from the global routing saved with the database. The
# router stops after 20 rounds, by which a clean run has long converged, so
# that a run that cannot converge ends with its markers listed.
set start [clock seconds]
detailed_route \
  -output_drc $build_dir/reports/detail_route.drc.rpt \
  -output_maze $build_dir/logs/detail_route.maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 20 \
  -verbose 1
puts "routed in [expr {[clock seconds] - $start}] s"

# Check antennas and opens
check_antennas -report_file $build_dir/reports/detail_route.antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
connect_supplies
save_stage detail_route
