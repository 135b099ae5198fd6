#!/usr/bin/env bash
# Floorplan check on damaged copies
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/flow/detail_place.odb}
work=$(mktemp -d /tmp/check_floorplan.XXXXXX)
passed=0
failed=0

if [ ! -f "$placed" ]; then
    echo "missing placed database $placed"
    exit 1
fi

# Write a damaged copy of the placed database
damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
$edit
write_db $work/$name.odb
TCL
    if ! openroad -no_init -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1; then
        echo "could not damage the copy: $(grep -m1 ERROR "$work/$name.damage.log")"
    fi
}

# Run the checker and compare its verdict and its failing item
expect() {
    local name=$1 database=$2 verdict=$3 item=$4
    CHECK_DATABASE=$database openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ "$verdict" = pass ] && [ $status -eq 0 ]; then
        echo "ok    $name: the checker passes"
        passed=$((passed + 1))
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL  $item:" "$work/$name.log"; then
        echo "ok    $name: the checker fails on $item"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected $verdict${item:+ on $item}, exit $status"
        grep "^FAIL" "$work/$name.log" | head -5
        failed=$((failed + 1))
    fi
}

# Find the first bank macro
first_bank='foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    break
  }
}
$inst setPlacementStatus PLACED'

# Run the cases side by side
# Each case writes its lines to a file of its own, and the counts come
# from those files once every case has ended.
(
    echo "checking the placed database as built"
    expect as-built "$placed" pass ""
) > "$work/case_01.out" 2>&1 &

(
    echo "moving a bank macro 5 um east"
    damage moved "$first_bank
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x + 5 * [\$block getDbUnitsPerMicron]}] \$y"
    expect moved "$work/moved.odb" fail gaps
) > "$work/case_02.out" 2>&1 &

(
    echo "flipping a bank macro about the X axis"
    damage flipped "$first_bank
\$inst setOrient MX"
    expect flipped "$work/flipped.odb" fail orientation
) > "$work/case_03.out" 2>&1 &

(
    echo "lowering lane 1's operand macros onto lane 0's"
    damage stacked-abut 'foreach operand {a b} {
  set inst [$block findInst "gen_lane\\\[1\\\].u_lane.u_operand.u_sram_$operand.u_macro"]
  set below [$block findInst "gen_lane\\\[0\\\].u_lane.u_operand.u_sram_$operand.u_macro"]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [[$below getBBox] yMax]
}'
    expect stacked-abut "$work/stacked-abut.odb" fail gaps
) > "$work/case_04.out" 2>&1 &

(
    echo "removing the blockages between stacked macros"
    damage unblocked 'foreach blockage [$block getBlockages] {
  $blockage setSoft
}'
    expect unblocked "$work/unblocked.odb" fail gaps
) > "$work/case_05.out" 2>&1 &

(
    echo "moving the clock pin 40 um west, over the last lane channel"
    damage clock-channel 'set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 - 40000}] $y0 [expr {$x1 - 40000}] $y1'
    expect clock-channel "$work/clock-channel.odb" fail pins
) > "$work/case_06.out" 2>&1 &

(
    echo "moving the clock pin to the south edge"
    damage clock-pin 'set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 30000 0 30064 512'
    expect clock-pin "$work/clock-pin.odb" fail pins
) > "$work/case_07.out" 2>&1 &

(
    echo "cutting the test_mode gate out of scan_out[3]"
    damage ungated 'set gate [$block findInst scan_out_gate_3]
set chain_end [[$gate findITerm A] getNet]
set output [[$gate findITerm Y] getNet]
[$gate findITerm Y] disconnect
foreach iterm [$output getITerms] {
  $iterm disconnect
  $iterm connect $chain_end
}'
    expect ungated "$work/ungated.odb" fail chain-ends
) > "$work/case_08.out" 2>&1 &

(
    echo "moving 200 flops from chain 0 to chain 1"
    damage unbalanced 'proc chain_flops {port} {
  global block
  set flops {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$next eq "" && $buffer ne "" && [llength $flops] == 0} {
      set net [[$buffer findITerm Y] getNet]
      continue
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}
set first [chain_flops "scan_in\[0\]"]
set second [chain_flops "scan_in\[1\]"]
set cut_from [lindex $first 99]
set cut_to [lindex $first 300]
set after [lindex $first 301]
set insert_after [lindex $second 99]
set insert_before [lindex $second 100]
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$cut_from findITerm QN] getNet]
[[lindex $first 100] findITerm SI] disconnect
[[lindex $first 100] findITerm SI] connect [[$insert_after findITerm QN] getNet]
[$insert_before findITerm SI] disconnect
[$insert_before findITerm SI] connect [[$cut_to findITerm QN] getNet]'
    expect unbalanced "$work/unbalanced.odb" fail chains
) > "$work/case_09.out" 2>&1 &

wait
cat "$work"/case_*.out
passed=$(cat "$work"/case_*.out | grep -c "^ok    ")
failed=$(cat "$work"/case_*.out | grep -c "^FAIL  ")
[ "$(ls "$work"/case_*.out | wc -l)" -eq 9 ] || failed=$((failed + 1))
[ $failed -eq 0 ] && rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
