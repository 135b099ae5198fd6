#!/usr/bin/env bash
# Pin comparison on damaged abstracts
set -uo pipefail
cd "$(dirname "$0")/../.."

released=${1:-handoff/dazaifu_mac.lef}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_pins.XXXXXX")
passed=0
failed=0

if [ ! -f "$released" ]; then
    echo "missing $released"
    exit 1
fi

# Run the comparison on a copy and judge its exit status and output
# An empty pattern means that the copy must pass.
expect() {
    local name=$1 pattern=$2
    local log=$work/$name.log
    python3 scripts/check_pins.py "$released" "$work/$name.lef" > "$log" 2>&1
    local status=$?
    if [ -z "$pattern" ] && [ "$status" -eq 0 ]; then
        echo "ok    $name: the check passes with: $(tail -n 1 "$log")"
        passed=$((passed + 1))
    elif [ -n "$pattern" ] && [ "$status" -ne 0 ] && grep -qF -- "$pattern" "$log"; then
        echo "ok    $name: the check fails with: $(grep -m1 -F -- "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: the check exited $status, expected ${pattern:-a pass}; last lines of $log:"
        tail -n 10 "$log"
        failed=$((failed + 1))
    fi
}

# Copy the released abstract under a name
copy() {
    cp "$released" "$work/$1.lef"
}

for pin in "PIN irq" "PIN s_axis_tdata\[5\]"; do
    if ! grep -q "^  $pin\$" "$released"; then
        echo "the released abstract has no $pin"
        exit 1
    fi
done

echo "comparing an unchanged copy"
copy unchanged
expect unchanged ""

echo "shrinking the obstructions, which may differ"
copy obstructions
sed -i '/^  OBS$/,/^  END$/ s/RECT 0.000 0.000 298.080 198.720 ;/RECT 1.000 1.000 297.080 197.720 ;/' "$work/obstructions.lef"
expect obstructions ""

echo "moving the rectangle of irq 0.048 um east"
copy moved
sed -i '/^  PIN irq$/,/^  END irq$/ s/RECT 59.184 0.000 59.208 0.084 ;/RECT 59.232 0.000 59.256 0.084 ;/' "$work/moved.lef"
expect moved "pin irq: missing 1 of its released shapes, first RECT M5 (59.184 0.000 59.208 0.084)"

echo "renaming irq to irq_n"
copy renamed
sed -i 's/^  PIN irq$/  PIN irq_n/; s/^  END irq$/  END irq_n/' "$work/renamed.lef"
expect renamed "pin irq is missing"
expect renamed "pin irq_n is not in the released abstract"

echo "removing s_axis_tdata[5]"
copy removed
sed -i '/^  PIN s_axis_tdata\[5\]$/,/^  END s_axis_tdata\[5\]$/d' "$work/removed.lef"
expect removed "pin s_axis_tdata[5] is missing"

echo "putting irq on M6"
copy layer
sed -i '/^  PIN irq$/,/^  END irq$/ s/LAYER M5 ;/LAYER M6 ;/' "$work/layer.lef"
expect layer "pin irq is on M6, released on M5"

echo "turning irq into an input"
copy direction
sed -i '/^  PIN irq$/,/^  END irq$/ s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/' "$work/direction.lef"
expect direction "pin irq DIRECTION is INPUT, released OUTPUT"

echo "narrowing the macro by 0.054 um"
copy size
sed -i 's/^  SIZE 298.080 BY 198.720 ;$/  SIZE 298.026 BY 198.720 ;/' "$work/size.lef"
expect size "macro SIZE is 298.026 BY 198.720, released 298.080 BY 198.720"

echo "cutting the abstract short inside a pin"
head -n 100 "$released" > "$work/truncated.lef"
expect truncated "cannot read $work/truncated.lef"

rm -rf "$work"
echo "check_pins_damaged: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
