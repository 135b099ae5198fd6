#!/usr/bin/env bash
# Edge gap check on drawn test streams
# A clean stream must pass, and each stream below, with one gap too small or
# one layer missing, must fail on its item.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d /tmp/edge_gaps.XXXXXX)
python=${PYTHON_EXE:-python3}
passed=0
failed=0

# Draw a stream: a clean base on every checked layer, and one extra case
draw() {
    local name=$1 case=$2
    "$python" - "$work/$name.gds" "$case" > "$work/$name.draw.log" 2>&1 <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("dazaifu_mac")
layers = {name: layout.layer(number, 0) for name, number in
          {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}.items()}
case = sys.argv[2]


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.Box(*[int(round(v * 4)) for v in (x0, y0, x1, y1)]))


# Clean base: wires side by side at their smallest spacing, and ends that
# keep every tip rule exactly
for layer in ("M1", "M2", "M3"):
    box(layer, 0, 0, 1000, 18)
    box(layer, 0, 36, 1000, 54)
    box(layer, 0, 200, 500, 218)        # tip
    box(layer, 531, 200, 1000, 218)     # tip 31 nm away
    box(layer, 0, 400, 500, 418)        # tip
    box(layer, 525, 380, 600, 480)      # side 25 nm away
    box(layer, 0, 600, 500, 630)        # end of 30 nm
    box(layer, 527, 600, 1000, 630)     # end 27 nm away
    box(layer, 0, 800, 500, 818)        # tip
    box(layer, 531, 800, 1000, 830)     # end 31 nm away
for layer in ("M8", "M9"):
    box(layer, 0, 0, 4000, 400)
    box(layer, 0, 440, 4000, 840)       # long sides 40 nm apart
    box(layer, 0, 1000, 1000, 1040)     # short end
    box(layer, 1043, 950, 1500, 1500)   # long side 43 nm away
    box(layer, 0, 2000, 1000, 2040)     # short end
    box(layer, 1046, 2000, 2000, 2040)  # short end 46 nm away

# One damage
extra = {
    "m2_tip_side": ("M2", 0, 1200, 500, 1218, 524, 1180, 600, 1300),
    "m1_end_end": ("M1", 0, 1200, 500, 1230, 526, 1200, 1000, 1230),
    "m3_tip_tip": ("M3", 0, 1200, 500, 1218, 530, 1200, 1000, 1218),
    "m2_end_tip": ("M2", 0, 1200, 500, 1218, 530, 1200, 1000, 1230),
    "m8_short_long": ("M8", 0, 3000, 1000, 3040, 1042, 2950, 1500, 3500),
    "m9_short_short": ("M9", 0, 3000, 1000, 3040, 1045, 3000, 2000, 3040),
}
if case in extra:
    layer, *values = extra[case]
    box(layer, *values[:4])
    box(layer, *values[4:])
elif case in ("cell_pair", "cell_and_wire"):
    # A cell named as the kit's: its own M1 tip 20 nm from its side, or a
    # top-level wire's tip 20 nm from the cell's side
    cell = layout.create_cell("BUFx2_ASAP7_75t_L")
    cell.shapes(layers["M1"]).insert(db.Box(0, 0, 400 * 4, 100 * 4))
    if case == "cell_pair":
        cell.shapes(layers["M1"]).insert(db.Box(420 * 4, 40 * 4, 900 * 4, 58 * 4))
    else:
        box("M1", 4420, 1240, 4900, 1258)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(4000 * 4, 1200 * 4))))
elif case == "no_m9":
    top.shapes(layers["M9"]).clear()
elif case != "clean":
    raise SystemExit(f"unknown case {case}")
layout.write(sys.argv[1])
PYTHON
}

# Run the check and compare its verdict and its failing item
expect() {
    local name=$1 verdict=$2 item=$3 says=${4:-}
    "$python" scripts/check_edge_gaps.py "$work/$name.gds" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$verdict" = pass ] && [ $status -eq 0 ] && ! grep -q "^FAIL" "$work/$name.log"; then
        echo "ok    $name: the check passes"
        passed=$((passed + 1))
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL  $item" "$work/$name.log" &&
        [ "$(grep -c "^FAIL " "$work/$name.log")" -eq 1 ] &&
        { [ -z "$says" ] || grep "^FAIL  $item" "$work/$name.log" | grep -qF "$says"; }; then
        echo "ok    $name: the check fails on $item alone"
        grep "^FAIL  $item" "$work/$name.log"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected $verdict${item:+ on $item}${says:+ saying $says}, exit $status"
        grep -E "^(FAIL|Traceback)" "$work/$name.log" | head -5
        failed=$((failed + 1))
    fi
}

for name in clean m2_tip_side m1_end_end m3_tip_tip m2_end_tip m8_short_long m9_short_short \
    cell_pair cell_and_wire no_m9; do
    if ! draw "$name" "$name"; then
        echo "FAIL  $name: the stream could not be drawn"
        tail -5 "$work/$name.draw.log"
        failed=$((failed + 1))
    fi
done
expect clean pass ""
expect m2_tip_side fail "M2.S.2 tip-side:"
expect m1_end_end fail "M1.S.3 end-end:"
expect m3_tip_tip fail "M3.S.4 tip-tip:"
expect m2_end_tip fail "M2.S.5 end-tip:"
expect m8_short_long fail "M8.S.2 short-long:"
expect m9_short_short fail "M9.S.3 short-short:"
expect cell_pair fail "M1.S.2 tip-side:" "(0 of them without the kit's cells, 1 in the kit's cells alone)"
expect cell_and_wire fail "M1.S.2 tip-side:" "(0 of them without the kit's cells, 0 in the kit's cells alone)"
expect no_m9 fail "M9 shapes:"

# A stream that can't be read
echo "not a stream" > "$work/unreadable.gds"
expect unreadable fail "read:"

echo "edge gap cases: $passed passed, $failed failed"
rm -rf "$work"
[ "$failed" -eq 0 ]
