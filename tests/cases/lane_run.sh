#!/usr/bin/env bash
# Lane testbench run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LANE_BUILD:-$root/build/lane/bench}
multiplier=${LANE_MULTIPLIER:-$root/rtl/mac_mul32.sv}
mkdir -p "$out"

sources=(
  "$root/sim/fakeram_256x64.sv"
  "$root/sim/fakeram_256x128.sv"
  "$root/sim/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/mac_clock_gate.sv"
  "$root/rtl/mac_sram_256x64.sv"
  "$root/rtl/mac_sram_256x128.sv"
  "$multiplier"
  "$root/rtl/mac_operand_buffer.sv"
  "$root/rtl/mac_sequencer.sv"
  "$root/rtl/mac_column_acc.sv"
  "$root/rtl/mac_carry_resolve.sv"
  "$root/rtl/mac_lane.sv"
  "$root/tests/cases/lane_tb.sv"
)

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "lane_run: missing $file"
    echo "lane_run: FAIL"
    exit 1
  fi
done

# Select the runs
tests=(
  "+test=basic"
  "+test=sweep"
  "+test=order"
  "+test=overlong"
  "+test=backpressure +seed=3"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=7"
  "+test=reset +seed=5"
  "+test=throughput"
)

# Sweep every pair of lengths, 1 to 128 words each, when asked
if [[ ${LANE_FULL_SWEEP:-0} == 1 ]]; then
  tests+=("+test=sweep +first=1 +last=90 +span=128" "+test=sweep +first=91 +last=128 +span=128")
fi

four_state_tests=(
  "+test=basic"
  "+test=order"
  "+test=reset +seed=11"
)
failed=0

# Run one test and judge its log
run_test() {
  local log=$1
  shift
  if "$@" >"$log" 2>&1 && grep -q "^lane_tb: PASS" "$log" && ! grep -qE "^%Error|^ERROR|Assertion failed" "$log"; then
    grep "^FIGURE" "$log" || true
    echo "lane_run: $(basename "$log" .log) passed"
  else
    tail -n 20 "$log"
    echo "lane_run: $(basename "$log" .log) FAILED"
    failed=$((failed + 1))
  fi
}

# Build and run under Verilator with assertions
echo "lane_run: building with Verilator in $out/verilator"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module lane_tb --Mdir "$out/verilator" "${sources[@]}" >"$out/verilator_build.log" 2>&1 \
  || { tail -n 30 "$out/verilator_build.log"; echo "lane_run: Verilator build failed"; echo "lane_run: FAIL"; exit 1; }
for plusargs in "${tests[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  echo "lane_run: running $plusargs under Verilator"
  # shellcheck disable=SC2086
  run_test "$out/verilator_$name.log" "$out/verilator/Vlane_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+17
done

# Build and run the four-state cases under Icarus
echo "lane_run: building with Icarus"
iverilog -g2012 -s lane_tb -o "$out/lane_tb.vvp" "${sources[@]}" >"$out/icarus_build.log" 2>&1 \
  || { tail -n 30 "$out/icarus_build.log"; echo "lane_run: Icarus build failed"; echo "lane_run: FAIL"; exit 1; }
for plusargs in "${four_state_tests[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  echo "lane_run: running $plusargs under Icarus"
  # shellcheck disable=SC2086
  run_test "$out/icarus_$name.log" vvp -n "$out/lane_tb.vvp" $plusargs
done

if [[ $failed -ne 0 ]]; then
  echo "lane_run: $failed runs failed"
  echo "lane_run: FAIL"
  exit 1
fi
echo "lane_run: PASS"
