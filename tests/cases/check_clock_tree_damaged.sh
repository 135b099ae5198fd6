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
    awk -v pin="$bank_pin" '$1 == pin && NF == 6 { print $3; exit }' "$work/reports/$1/clock_tree/func_SS.rpt"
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

# Read a clock's late and midway insertion delay from the as-built run
insertion() {
    sed -n "s/^.*insertion\/func\/SS\/$1: limit [0-9.]* ps, \([0-9.]*\) ps late at .*, midway \([0-9.]*\) ps, .*$/\1 \2/p" \
        "$work/as-built.log" | head -n 1
}

# Tighten a limit to between the midway and the late arrival
# A check that took the midway arrival would pass with this limit.
for clock in clk_main clk_lite; do
    read -r late middle <<< "$(insertion $clock)"
    if [ -z "$late" ] || ! awk -v l="$late" -v m="$middle" 'BEGIN { exit !(l - m > 1) }'; then
        echo "FAIL  $clock-between: no late and midway insertion delay more than 1 ps apart in the as-built run ('$late', '$middle')"
        failed=$((failed + 1))
        continue
    fi
    limit=$(awk -v l="$late" -v m="$middle" 'BEGIN { printf "%.1f", (l + m) / 2 }')
    echo "limiting $clock to $limit ps, between its midway arrival $middle ps and its late arrival $late ps"
    expect "$clock-between" FAIL "insertion/func/SS/$clock" "limit $limit ps," \
        CHECK_DATABASE="$database" CHECK_MODE=func CHECK_CORNER=SS CHECK_INSERTION_LIMITS="$clock $limit"
done

echo "limiting clk_lite to just above its late arrival"
read -r late middle <<< "$(insertion clk_lite)"
limit=$(awk -v l="${late:-0}" 'BEGIN { printf "%.1f", l + 0.5 }')
expect clk_lite-above ok "insertion/func/SS/clk_lite" "limit $limit ps," \
    CHECK_DATABASE="$database" CHECK_MODE=func CHECK_CORNER=SS CHECK_INSERTION_LIMITS="clk_lite $limit"

echo "giving a limit to a clock that does not exist"
expect unknown-clock cannot "" "must give clk_main or clk_lite a limit" \
    CHECK_DATABASE="$database" CHECK_INSERTION_LIMITS="clk_scan 300"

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
