#!/usr/bin/env bash
# Port-rule checks on damaged inputs

set -u
cd "$(dirname "$0")/../.."

build=build/tb/port_rules
work=build/tb/port_rules_damaged
rm -rf "$work"
mkdir -p "$work/rtl"
passed=0
failed=0

# Build the four-lane bench on the RTL as it is
# The command and folder are those of the port-rule runs, so Verilator
# skips the build when those runs have just made it.
echo "port_rules_damaged: building LANES=4 on the RTL"
mkdir -p "$build"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
     --top-module port_rules_tb -GLANES=4 --Mdir "$build/obj4" \
     rtl/*.sv sim/*.sv tests/cases/port_rules_tb.sv > "$build/build4.log" 2>&1; then
  echo "FAIL  build of the bench on the RTL, see $build/build4.log"
  exit 1
fi
rtl_binary=$build/obj4/Vport_rules_tb

# Add a fault to a scratch copy of the RTL
# Each fault is switched on by a plusarg of its own, so one build serves
# both, and without those plusargs the copy is the three-lane control.
cp rtl/*.sv "$work/rtl/"
damage() {
  local file=$1 edit=$2 mark=$3
  sed -i "$edit" "$work/rtl/$file"
  if ! grep -q -F -- "$mark" "$work/rtl/$file"; then
    echo "FAIL  could not add $mark to $file"
    exit 1
  fi
}

# Take lite_phase through one register instead of two
damage dazaifu_mac.sv \
  's/lite_enable <= phase_sample;/lite_enable <= $test$plusargs("phase_fault") ? lite_phase : phase_sample;/' \
  phase_fault

# Reload the output register while its word waits, which drops
# m_axis_tvalid behind a last word that is not taken
damage mac_result_arbiter.sv \
  's/end else if (out_free) begin/end else if (out_free | $test$plusargs("tvalid_fault")) begin/' \
  tvalid_fault

# Build the three-lane bench on the damaged copy
# The runs are short, so the C++ is compiled without optimization.
echo "port_rules_damaged: building LANES=3 on the damaged copy"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module port_rules_tb -GLANES=3 --Mdir "$work/obj3" \
     "$work"/rtl/*.sv sim/*.sv tests/cases/port_rules_tb.sv > "$work/build3.log" 2>&1; then
  echo "FAIL  build of the bench on the damaged copy, see $work/build3.log"
  exit 1
fi
copy_binary=$work/obj3/Vport_rules_tb

# Run a case and return its verdict
# A run that times out, stops on a simulator error or ends without a
# verdict line is not a failure of any check, so it counts as BROKEN.
run_case() {
  local log=$1 binary=$2
  shift 2
  local status last
  timeout 60 "$binary" "$@" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\[\|^- \|^$' "$log" | tail -1)
  if [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    echo "BROKEN (exit $status)"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
    echo PASS
  elif [[ "$last" == "BENCH FAIL"* ]] && grep -q '^ERROR' "$log"; then
    echo FAIL
  else
    echo "BROKEN (no verdict)"
  fi
}

# Expect the control run to pass and the damaged run to fail, with the
# check's message in its first error line
expect_check() {
  local name=$1 pattern=$2 control_binary=$3 control=$4 damaged_binary=$5 damaged=$6
  local verdict first
  verdict=$(run_case "$work/$name.control.log" "$control_binary" $control)
  if [ "$verdict" != PASS ]; then
    echo "FAIL  $name: control run ($control) gave $verdict, see $work/$name.control.log"
    failed=$((failed + 1))
    return
  fi
  verdict=$(run_case "$work/$name.log" "$damaged_binary" $damaged)
  first=$(grep -m1 '^ERROR' "$work/$name.log")
  if [ "$verdict" = FAIL ] && grep -q -F -- "$pattern" <<< "$first"; then
    echo "ok    $name: $first"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected the first error to name '$pattern', got $verdict, see $work/$name.log"
    grep -m3 '^ERROR\|%Error\|BENCH FAIL' "$work/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

echo "port_rules_damaged: running"

# clk_lite one main cycle out of phase
expect_check clk_lite_phase "bench: clk_lite rose on odd edge" \
  "$copy_binary" "+case=kept_operand" \
  "$copy_binary" "+case=kept_operand +phase_fault"

# LANE_ENABLE set again and B2 sent at once, so that B2 arrives inside
# the change
expect_check operand_in_enable_change "inside a LANE_ENABLE change" \
  "$rtl_binary" "+case=kept_operand" \
  "$rtl_binary" "+case=kept_operand +enable_wait=0"

# Last word withdrawn while m_axis_tready is low
expect_check tvalid_before_tready "m_axis_tvalid dropped before m_axis_tready" \
  "$copy_binary" "+case=result_reset +offset=8" \
  "$copy_binary" "+case=result_reset +offset=8 +tvalid_fault"

# Unknown-lane case at four lanes, where lane 3 exists
expect_check unknown_lane_guard "the unknown lane case needs LANES = 3" \
  "$copy_binary" "+case=late_unknown" \
  "$rtl_binary" "+case=late_unknown"

echo "port_rules_damaged: $passed passed, $failed failed"
[ $failed -eq 0 ]
