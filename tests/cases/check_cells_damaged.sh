#!/usr/bin/env bash
# Cell check on damaged copies
set -uo pipefail
cd "$(dirname "$0")/../.."

script=check_cells.tcl
database=$(realpath -m "${1:-${CHECK_DATABASE:-build/flow/final.odb}}")
work=$(mktemp -d "${TMPDIR:-/tmp}/check_cells.XXXXXX")
source tests/cases/damage_helpers.sh

if [ ! -f "$database" ]; then
    echo "missing database $database"
    exit 1
fi

echo "checking $database as built"
show as-built CHECK_DATABASE="$database"

# Lower the top of the core until the utilization reaches a target
shrink() {
    local target=$1
    echo 'set dbu [expr {double([$block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set top [expr {round([$core yMin] + $used / '"$target"' / [$core dx])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
set core [$block getCoreArea]
puts [format "core now %.1f um tall" [expr {[$core dy] / $dbu}]]'
}

echo "shrinking the core until the utilization is about 54%"
damage in-range "$(shrink 0.5405)"
expect in-range ok utilization "" CHECK_DATABASE="$work/in-range.odb"

echo "shrinking the core until the utilization is about 60%"
damage too-full "$(shrink 0.60)"
expect too-full FAIL utilization "over the range" CHECK_DATABASE="$work/too-full.odb"

echo "swapping LVT cells for their SLVT twins until SLVT passes 40%"
damage slvt 'set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set swapped 0
foreach inst $cells {
  if {$swapped > 0.4 * [llength $cells]} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "swapped $swapped cells"'
expect slvt FAIL slvt-share "" CHECK_DATABASE="$work/slvt.odb"

echo "naming a database that does not exist"
expect no-database cannot "" "no database" CHECK_DATABASE="$work/missing.odb"

conclude
