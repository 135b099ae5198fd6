#!/usr/bin/env bash
# Clock tree check on damaged copies and bad settings
set -uo pipefail
cd "$(dirname "$0")/../.."

script=check_clock_tree.tcl
database=$(realpath -m "${1:-${CHECK_DATABASE:-build/flow/final.odb}}")
work=$(mktemp -d "${TMPDIR:-/tmp}/check_clock_tree.XXXXXX")
source tests/cases/damage_helpers.sh

if [ ! -f "$database" ]; then
    echo "missing database $database"
    exit 1
fi

# Every run estimates its parasitics, so that the copies and the
# original are timed alike.
export CHECK_SPEF=none

echo "checking $database as built, mode func at SS"
show as-built CHECK_DATABASE="$database" CHECK_MODE=func CHECK_CORNER=SS

echo "delaying the clock of one bank by sixteen delay cells"
bank='set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank $inst
    break
  }
}
puts "bank [$bank getName]"'
damage delayed "$bank
set pin [\$bank findITerm clk]
set net [\$pin getNet]
set box [\$pin getBBox]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
for {set i 0} {\$i < 16} {incr i} {
  set cell [odb::dbInst_create \$block \$master delay_test_\$i]
  \$cell setLocation [\$box xMin] [\$box yMin]
  \$cell setPlacementStatus PLACED
  [\$cell findITerm A] connect \$net
  set net [odb::dbNet_create \$block delay_test_net_\$i]
  [\$cell findITerm Y] connect \$net
}
\$pin disconnect
\$pin connect \$net
add_global_connection -net VDD -pin_pattern {^VDD\$} -power
add_global_connection -net VSS -pin_pattern {^VSS\$} -ground
global_connect"
expect delayed FAIL skew/func/SS "" CHECK_DATABASE="$work/delayed.odb" CHECK_MODE=func CHECK_CORNER=SS

# Compare the bank's arrival in the two reports
bank_pin="$(sed -n 's/^bank //p' "$work/delayed.damage.log" | tr -d '\\')/clk"
arrival() {
    awk -v pin="$bank_pin" '$1 == pin && NF == 5 { print $4; exit }' "$work/reports/$1/clock_tree/func_SS.rpt"
}
before=$(arrival as-built)
after=$(arrival delayed)
if [ -n "$before" ] && [ -n "$after" ] && awk -v a="$before" -v b="$after" 'BEGIN { exit !(b - a > 200) }'; then
    echo "ok    delayed: $bank_pin arrives at $after ps, against $before ps as built"
    passed=$((passed + 1))
else
    echo "FAIL  delayed: $bank_pin arrives at '${after}' ps, against '${before}' ps as built, expected over 200 ps later"
    failed=$((failed + 1))
fi

echo "disconnecting the clock of one bank"
damage unclocked "$bank
[\$bank findITerm clk] disconnect"
expect unclocked FAIL sinks/shift/FF "17 of 18 SRAM clock pins" \
    CHECK_DATABASE="$work/unclocked.odb" CHECK_MODE=shift CHECK_CORNER=FF

echo "naming a corner that does not exist"
expect bad-corner cannot "" "unknown corner" CHECK_DATABASE="$database" CHECK_CORNER=WC

echo "naming a mode that has no constraints"
expect bad-mode cannot "" "no constraints" CHECK_DATABASE="$database" CHECK_MODE=capture

echo "naming a database that does not exist"
expect no-database cannot "" "no database" CHECK_DATABASE="$work/missing.odb"

echo "naming a SPEF that does not exist"
expect no-spef cannot "" "no SPEF" CHECK_DATABASE="$database" CHECK_SPEF="$work/missing.spef"

conclude
