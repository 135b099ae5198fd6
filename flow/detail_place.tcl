# Detailed placement

source [file join [file dirname [info script]] setup.tcl]

load_stage stitch
read_constraints

# Legalize the cells
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
connect_supplies

save_stage detail_place

# Report placed timing
# Clocks are still ideal, so these figures leave out skew and insertion.
report_stage_timing detail_place

# Count the cells by flavour
# SLVT may take at most 35% of the standard cells, taps aside.
set flavours [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" &&
      [regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours SL] + [dict get $flavours R]}]
puts [format "cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d" $cells [dict get $flavours L] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}] [dict get $flavours R]]

# Estimate congestion
# A trial global route gives the overflow that decides whether the
# channels need soft blockages. Its routes are not saved.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/detail_place.congestion.rpt
