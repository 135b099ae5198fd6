#!/usr/bin/env bash
# GDS check on damaged streams
set -uo pipefail
cd "$(dirname "$0")/../.."

input=$(realpath -m "${1:-build/flow/final.def}")
work=$(mktemp -d /tmp/gds_check.XXXXXX)
python=${PYTHON_EXE:-python3}
black_boxes=(--black-box fakeram_256x64 --black-box fakeram_256x128)
passed=0
failed=0

if [ ! -f "$input" ]; then
    echo "missing DEF or database $input"
    exit 1
fi

# Write the DEF of a database
def=$input
if [[ $input == *.odb ]]; then
    def=$work/input.def
    echo "writing the DEF of $input"
    if ! openroad -no_init -no_splash -exit <(printf 'read_db {%s}\nwrite_def {%s}\n' "$input" "$def") > "$work/def.log" 2>&1; then
        tail -5 "$work/def.log"
        exit 1
    fi
fi

# Run the check and compare its verdict and its failing item
expect() {
    local name=$1 gds=$2 verdict=$3 item=$4
    "$python" scripts/check_gds.py --top dazaifu_mac --def "$work/routed.def" "${black_boxes[@]}" "$gds" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$verdict" = pass ] && [ $status -eq 0 ]; then
        echo "ok    $name: the check passes"
        passed=$((passed + 1))
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL  $item:" "$work/$name.log"; then
        echo "ok    $name: the check fails on $item"
        grep "^FAIL  $item:" "$work/$name.log"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected $verdict${item:+ on $item}, exit $status"
        grep -E "^(FAIL|Traceback)" "$work/$name.log" | head -5
        failed=$((failed + 1))
    fi
}

# Write a damaged copy of the good stream
damage() {
    local name=$1 edit=$2
    if ! "$python" - "$work/good.gds" "$work/$name.gds" > "$work/$name.damage.log" 2>&1 <<PYTHON
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("dazaifu_mac")
cells = [layout.cell(index) for index in top.called_cells()]
kit = [cell for cell in cells if "_ASAP7_75t_" in cell.name]
$edit
layout.write(sys.argv[2])
PYTHON
    then
        echo "could not damage the copy: $(tail -1 "$work/$name.damage.log")"
    fi
}

# Add a routed segment with a via of the technology LEF
# A placed database has no signal routing, and only such a via is lost when
# the .lyt cannot find its LEF. A routed DEF gets one more.
echo "adding an M2-M3 segment through VIA23 to the first signal net of $def"
awk '
    /^NETS / { nets = 1 }
    nets && !done && /\+ USE SIGNAL ;$/ {
        sub(/ ;$/, "")
        print
        print "      + ROUTED M2 ( 20000 20016 ) ( 21000 * ) VIA23 ( * 22000 ) ;"
        done = 1
        next
    }
    { print }
' "$def" > "$work/routed.def"
if cmp -s "$def" "$work/routed.def"; then
    echo "no unrouted signal net found, so the DEF's own routing has to hold a LEF via"
fi

echo "streaming it with flow/gds.sh"
if flow/gds.sh "$work/routed.def" "$work/good.gds" > "$work/stream.log" 2>&1; then
    echo "ok    stream: flow/gds.sh wrote and checked $work/good.gds"
    passed=$((passed + 1))
else
    echo "FAIL  stream: flow/gds.sh failed, last lines:"
    tail -15 "$work/stream.log"
    echo "0 passed, 1 failed"
    exit 1
fi
expect as-streamed "$work/good.gds" pass ""

echo "streaming it again with LEF paths that count from the platform's LEF folder"
sed -e 's|<lef-files>[^<]*/\([^/<]*\)</lef-files>|<lef-files>\1</lef-files>|g' "$work/good.lyt" > "$work/relative.lyt"
GDS_ALLOW_EMPTY='^fakeram_' klayout -zz -rd design_name=dazaifu_mac -rd in_def="$work/routed.def" \
    -rd in_files="$(sed -n 's/^\t//p' "$work/good.stream.log")" -rd seal_file="" \
    -rd out_file="$work/relative.gds" -rd tech_file="$work/relative.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$work/relative.stream.log" 2>&1
echo "klayout exit $?, $(grep -c '^Warning' "$work/relative.stream.log") warnings"
expect relative-lef "$work/relative.gds" fail vias

echo "removing the definition of a cell that the top places"
damage missing-cell 'cell = kit[0]
print("ghost", cell.name)
cell.clear()
cell.ghost_cell = True'
expect missing-cell "$work/missing-cell.gds" fail missing

echo "clearing the shapes of a cell that the top places"
damage empty-cell 'cell = kit[0]
print("clear", cell.name)
cell.clear_shapes()'
expect empty-cell "$work/empty-cell.gds" fail empty

echo "renaming the top cell"
damage renamed-top 'top.name = "dazaifu_mac_top"'
expect renamed-top "$work/renamed-top.gds" fail top

echo "adding a second top cell"
damage second-top 'stray = layout.create_cell("stray")
stray.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100))'
expect second-top "$work/second-top.gds" fail top

echo "deleting every V3 cut outside the kit's cells"
damage no-cuts 'layer = layout.find_layer(35, 0)
for cell in cells:
    if "_ASAP7_75t_" not in cell.name:
        cell.shapes(layer).clear()
top.shapes(layer).clear()'
expect no-cuts "$work/no-cuts.gds" fail via-layers

echo "deleting one placed cell"
damage dropped-instance 'for instance in top.each_inst():
    if "_ASAP7_75t_" in instance.cell.name:
        print("delete", instance.cell.name)
        instance.delete()
        break'
expect dropped-instance "$work/dropped-instance.gds" fail instances

[ $failed -eq 0 ] && rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
