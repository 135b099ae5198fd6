#!/usr/bin/env bash
# Hand-off read-back on damaged views
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${FLOW_LEVEL:-dazaifu_mac}
views=$(realpath -m "${HANDOFF_DIR:-build/handoff}")
work=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff.XXXXXX")
passed=0
failed=0

if [ -z "${MAIN_PERIOD_PS:-}" ]; then
    echo "MAIN_PERIOD_PS is not set (make check-handoff sets it from LEVEL)"
    exit 1
fi
for file in "${level}_SS.lib" "${level}_shift_SS.lib" "$level.lef"; do
    if [ ! -f "$views/$file" ]; then
        echo "missing $views/$file (make handoff writes it)"
        exit 1
    fi
done

# Copy the views
# The netlist and the parasitics are only read, so they are linked.
copy_views() {
    local folder=$1
    mkdir -p "$folder"
    for file in "$views"/*.lef "$views"/*.lib "$views"/*.sdc; do
        cp "$file" "$folder/"
    done
    for file in "$views/$level.v" "$views"/*.spef; do
        ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
    done
}

# Run the check on a copy in one mode and expect it to fail with a given line
expect_failure() {
    local name=$1 mode=$2 pattern=$3
    local log=$work/$name.log
    HANDOFF_DIR=$work/$name CHECK_HANDOFF_CORNERS=SS CHECK_HANDOFF_MODES=$mode \
        tclsh scripts/check_handoff.tcl > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -qF -- "$pattern" "$log"; then
        echo "ok    $name: the check fails with: $(grep -m1 -F -- "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: the check exited $status without '$pattern'; last lines of $log:"
        tail -n 20 "$log"
        failed=$((failed + 1))
    fi
}

# Slow one setup arc of a model by 40 ps
cat > "$work/slow_arc.tcl" <<'TCL'
lassign $argv file pin type
set channel [open $file]
set text [read $channel]
close $channel
set start [string first "pin(\"$pin\")" $text]
set arc [string first "timing_type : $type;" $text $start]
if {$start < 0 || $arc < 0} {
  puts "no $type arc for $pin"
  exit 1
}
foreach constraint {rise_constraint fall_constraint} {
  set at [string first $constraint $text $arc]
  regexp -start $at -indices {values\("([-0-9.]+)"\)} $text -> range
  set value [string range $text {*}$range]
  set text [string replace $text {*}$range [format %.5f [expr {$value + 40}]]]
}
set channel [open $file w]
puts -nonewline $channel $text
close $channel
TCL

echo "raising the SS model's setup arc of s_axis_tdata[5] by 40 ps"
copy_views "$work/slow_arc"
tclsh "$work/slow_arc.tcl" "$work/slow_arc/${level}_SS.lib" "s_axis_tdata[5]" setup_rising || exit 1
expect_failure slow_arc func "s_axis_tdata[5] setup"

# Slow the shift model's setup arc of one scan input
# The chains start on falling-edge flops, so the arc is setup_falling.
echo "raising the SS shift model's setup arc of scan_in[3] by 40 ps"
copy_views "$work/slow_scan_arc"
tclsh "$work/slow_arc.tcl" "$work/slow_scan_arc/${level}_shift_SS.lib" "scan_in[3]" setup_falling || exit 1
expect_failure slow_scan_arc shift "scan_in[3] setup"

# Drop the irq pin from the abstract
echo "dropping pin irq from the abstract"
copy_views "$work/no_irq"
sed -i '/^  PIN irq$/,/^  END irq$/d' "$work/no_irq/$level.lef"
expect_failure no_irq func "irq missing"

rm -rf "$work"
echo "check_handoff_damaged: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
