#!/usr/bin/env bash
# Hand-off read-back on damaged views
set -uo pipefail
cd "$(dirname "$0")/../.."

views=$(realpath -m "${HANDOFF_DIR:-build/handoff}")
work=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff.XXXXXX")
passed=0
failed=0

if [ ! -f "$views/dazaifu_mac_SS.lib" ]; then
    echo "missing views in $views (make handoff writes them)"
    exit 1
fi

# Copy the views
# The netlist and the parasitics are only read, so they are linked.
copy_views() {
    local folder=$1
    mkdir -p "$folder"
    for file in "$views"/*.lef "$views"/*.lib "$views"/*.sdc; do
        cp "$file" "$folder/"
    done
    for file in "$views"/dazaifu_mac.v "$views"/*.spef; do
        ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
    done
}

# Run the check on a copy and expect it to fail with a given line
expect_failure() {
    local name=$1 pattern=$2
    local log=$work/$name.log
    HANDOFF_DIR=$work/$name CHECK_HANDOFF_CORNERS=SS tclsh scripts/check_handoff.tcl > "$log" 2>&1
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

# Slow one setup arc of the SS model by 40 ps
echo "raising the SS model's setup arc of s_axis_tdata[5] by 40 ps"
copy_views "$work/slow_arc"
cat > "$work/slow_arc.tcl" <<'TCL'
set file [lindex $argv 0]
set channel [open $file]
set text [read $channel]
close $channel
set start [string first {pin("s_axis_tdata[5]")} $text]
set arc [string first {timing_type : setup_rising;} $text $start]
if {$start < 0 || $arc < 0} {
  puts "no setup arc for s_axis_tdata[5]"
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
tclsh "$work/slow_arc.tcl" "$work/slow_arc/dazaifu_mac_SS.lib" || exit 1
expect_failure slow_arc "s_axis_tdata[5] setup"

# Drop the irq pin from the abstract
echo "dropping pin irq from the abstract"
copy_views "$work/no_irq"
sed -i '/^  PIN irq$/,/^  END irq$/d' "$work/no_irq/dazaifu_mac.lef"
expect_failure no_irq "irq missing"

rm -rf "$work"
echo "check_handoff_damaged: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
