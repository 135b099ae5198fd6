# Pin width check
# On M4 to M7 the kit's rules M4.W.3 to M7.W.3 forbid a width across the
# routing direction that is an even multiple of the layer's minimum width.
# check_pin_widths stops with an error on the first pin shape that breaks
# them, and returns the number of pin shapes that it read on those layers.
proc check_pin_widths {block} {
  set dbu [$block getDbUnitsPerMicron]
  set shapes 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M4 M5 M6 M7}} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set across [$box getDY]
        } else {
          set across [$box getDX]
        }
        set minimum [$layer getWidth]
        if {$across % (2 * $minimum) == 0} {
          error "pin [$bterm getName] is [expr {$across * 1000.0 / $dbu}] nm wide on\
            [$layer getName], an even multiple of the [expr {$minimum * 1000.0 / $dbu}] nm minimum"
        }
        incr shapes
      }
    }
  }
  return $shapes
}
