#!/usr/bin/env bash
# Hold buffer check on damaged copies
set -uo pipefail
cd "$(dirname "$0")/../.."

script=check_hold_buffers.tcl
database=$(realpath -m "${1:-${CHECK_DATABASE:-build/flow/final.odb}}")
work=$(mktemp -d "${TMPDIR:-/tmp}/check_hold_buffers.XXXXXX")
source tests/cases/damage_helpers.sh

if [ ! -f "$database" ]; then
    echo "missing database $database"
    exit 1
fi
export CHECK_SPEF=none

echo "checking $database as built, mode func at FF"
show as-built CHECK_DATABASE="$database" CHECK_MODE=func CHECK_CORNER=FF

echo "renaming standard cells as hold buffers until they exceed 11% of the cell area"
damage renamed 'set total 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set total [expr {$total + $area}]
  lappend cells [list $inst $area]
}
set renamed 0.0
set index 900000
foreach item $cells {
  lassign $item inst area
  if {$renamed > 0.11 * $total} {
    break
  }
  $inst rename hold[incr index]
  set renamed [expr {$renamed + $area}]
}
puts "renamed [expr {$index - 900000}] cells"'
expect renamed FAIL hold-share "" CHECK_DATABASE="$work/renamed.odb" CHECK_MODE=func CHECK_CORNER=FF

echo "driving one bank write-data pin straight from an input port"
damage port-driven 'foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    break
  }
}
set pin [$inst findITerm {wd_in[5]}]
$pin disconnect
$pin connect [[$block findBTerm {s_axis_tdata[5]}] getNet]
puts "bank [$inst getName]"'
bank_name=$(sed -n 's/^bank //p' "$work/port-driven.damage.log" | tr -d '\\')
expect port-driven FAIL sram-hold/func/FF "at $bank_name/wd_in[5]" \
    CHECK_DATABASE="$work/port-driven.odb" CHECK_MODE=func CHECK_CORNER=FF

conclude
