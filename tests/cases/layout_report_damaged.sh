#!/usr/bin/env bash
# Clock tree, hold and setup closure reports on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

database=$(realpath -m "${1:-${CHECK_DATABASE:-build/flow/final.odb}}")
spef=${database%.odb}.spef
work=$(mktemp -d "${TMPDIR:-/tmp}/layout_report.XXXXXX")
source tests/cases/damage_helpers.sh

if [ ! -f "$database" ] || [ ! -f "$spef" ]; then
    echo "missing database $database or its SPEF"
    exit 1
fi

# Judge a command that must fail with a message
refuse() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -q -F -- "$pattern" "$work/$name.log"; then
        echo "ok    $name: $(grep -m1 -F -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected a failure with '$pattern', exit $status"
        tail -n 5 "$work/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

echo "giving the report a layout folder without its SPEF"
mkdir -p "$work/layout"
ln -s "$database" "$work/layout/final.odb"
refuse no-spef-folder "cannot run: no $work/layout/final.spef" \
    scripts/layout_report.sh clock_tree --layout "$work/layout" --reports "$work/reports/folder"

echo "running the clock tree session with a missing SPEF"
script=clock_tree_report.tcl
expect clock-no-spef cannot "" "no SPEF $work/missing.spef" \
    CHECK_DATABASE="$database" CHECK_SPEF="$work/missing.spef" CHECK_CORNER=SS

echo "turning one leaf buffer of the clock tree into an inverter"
damage inverted-leaf 'foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_SL"} {
    break
  }
}
$inst swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
puts "leaf [$inst getName]"'
leaf=$(sed -n 's/^leaf //p' "$work/inverted-leaf.damage.log" | tr -d '\\')
expect inverted-leaf cannot "" "the clock reaches $leaf/A (INVx8_ASAP7_75t_SL)" \
    CHECK_DATABASE="$work/inverted-leaf.odb" CHECK_SPEF="$spef" CHECK_CORNER=SS

echo "running the hold closure session with a missing SPEF"
script=hold_closure.tcl
expect hold-no-spef cannot "" "no SPEF $work/missing.spef" \
    CHECK_DATABASE="$database" CHECK_SPEF="$work/missing.spef" CHECK_MODE=func CHECK_CORNER=FF

# Write the figures of four hold sessions
write_hold_figures() {
    local folder=$1 mode corner
    mkdir -p "$folder/hold_closure"
    for mode in func shift; do
        for corner in FF SS; do
            {
                echo "session $mode $corner $database"
                for class in sram_in sram_out scan reset port reg2reg; do
                    echo "class $class 10 12.50 0 start/Q end/D"
                done
                echo "overall 60 12.50"
                echo "cells 1000.0"
                echo "buffer hold1 HB4xp67_ASAP7_75t_L 0.1021 scan end/SI start/QN"
            } > "$folder/hold_closure/${mode}_$corner.data"
        done
    done
}

echo "building the hold table from sound figures"
write_hold_figures "$work/sound"
if tclsh scripts/hold_closure_table.tcl "$work/sound" "$work/layout" "test figures" "" > "$work/sound.log" 2>&1 &&
    grep -q '^Scan .* 1 ' "$work/sound.log"; then
    echo "ok    sound-table: the table is written"
    passed=$((passed + 1))
else
    echo "FAIL  sound-table: no table from sound figures"
    tail -n 5 "$work/sound.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

echo "adding an unparsed line to the hold figures"
write_hold_figures "$work/unparsed"
echo "class reset 10 12.50" >> "$work/unparsed/hold_closure/shift_SS.data"
refuse unparsed-hold "unparsed line in $work/unparsed/hold_closure/shift_SS.data" \
    tclsh scripts/hold_closure_table.tcl "$work/unparsed" "$work/layout" "test figures" ""

echo "emptying the reset class of the hold figures"
write_hold_figures "$work/empty"
sed -i 's/^class reset 10 /class reset 0 /' "$work/empty/hold_closure/func_SS.data"
refuse empty-class "class reset is empty in mode func at SS" \
    tclsh scripts/hold_closure_table.tcl "$work/empty" "$work/layout" "test figures" ""

echo "dropping a stage from the setup figures"
mkdir -p "$work/setup/setup_closure"
for session in func_SS func_TT shift_SS shift_TT; do
    {
        echo "session ${session/_/ } $database"
        for class in sram_in sram_out scan reset port reg2reg; do
            echo "class $class 10 12.50 0 start/QN end/D"
            echo "path $class 12.50 start/QN end/D {window 909.0 launch 300.0 capture 290.0 input 0.0 output 0.0" \
                "uncertainty 30.0 crpr 10.0 setup 20.0 cells 500.0 cell_count 5 cell_max 80.0 cell_pin start/QN" \
                "cell_type SDFHx1_ASAP7_75t_L wires 26.5 wire_count 5 wire_max 10.0 wire_pin end/D}"
        done
        echo "overall 60 12.50"
    } > "$work/setup/setup_closure/$session.data"
done
sed -i '/^path port /s/ wire_pin end\/D//' "$work/setup/setup_closure/shift_TT.data"
refuse setup-stage-missing "unparsed line in $work/setup/setup_closure/shift_TT.data: path port" \
    tclsh scripts/setup_closure_table.tcl "$work/setup" "$work/layout" "test figures"

echo "dropping the spine table from a clock tree report"
mkdir -p "$work/clock/clock_tree_report"
for corner in SS TT FF; do
    {
        for clock in clk_main clk_lite; do
            echo "insertion func $corner $clock registers 10 300.0 320.0"
            echo "insertion func $corner $clock {SRAM pins} 2 280.0 290.0"
            echo "insertion func $corner $clock {SRAM pins + L} 2 310.0 330.0"
        done
    } > "$work/clock/clock_tree_report/func_$corner.data"
    {
        echo "database $database"
        for title in "Trunk and taps" Levels Spines "SRAM clock pins" "Insertion delay"; do
            [ "$corner" = TT ] && [ "$title" = Spines ] && continue
            printf '\n%s (%s)\nrow\n' "$title" "$corner"
        done
    } > "$work/clock/clock_tree_report/func_$corner.rpt"
done
refuse no-spine-table "no table Spines in $work/clock/clock_tree_report/func_TT.rpt" \
    tclsh scripts/clock_tree_summary.tcl "$work/clock" "$work/layout" "test figures" ""

conclude
