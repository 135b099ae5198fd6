#!/usr/bin/env bash
# Random-start bench runs on damaged inputs

set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/tb}
work=$build/random_start_damaged
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Build a bench from the given folder with random register values
# The runs are short, so the C++ is compiled without optimization.
build_bench() {
  local bench=$1 obj=$2
  echo "random_start_damaged: building from $bench"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
       --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module dazaifu_mac_tb -I"$bench" --Mdir "$obj" \
       rtl/*.sv sim/*.sv "$bench/dazaifu_mac_tb.sv" > "$obj.log" 2>&1; then
    echo "FAIL  build of $bench, see $obj.log"
    exit 1
  fi
}

# Run from a random start and tell PASS or FAIL
run_from() {
  local log=$1 binary=$2 start_seed=$3
  shift 3
  local last
  "$binary" "$@" +period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+"$start_seed" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

# Expect every start seed given to pass
expect_pass() {
  local name=$1 binary=$2 seeds=$3
  shift 3
  local seed bad=""
  for seed in $seeds; do
    if [ "$(run_from "$work/$name.$seed.log" "$binary" "$seed" "$@")" != PASS ]; then
      bad="$bad $seed"
    fi
  done
  if [ -z "$bad" ]; then
    echo "ok    $name: PASS from start seeds $seeds"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed from start seeds$bad"
    failed=$((failed + 1))
  fi
}

# Expect some start seeds to fail with the message given
# A random start can hide a fault, so one seed that catches it is enough.
expect_fail() {
  local name=$1 binary=$2 pattern=$3 seeds=$4
  shift 4
  local seed caught="" line=""
  for seed in $seeds; do
    if [ "$(run_from "$work/$name.$seed.log" "$binary" "$seed" "$@")" = FAIL ] &&
       grep -q -F -- "$pattern" "$work/$name.$seed.log"; then
      caught="$caught $seed"
      if [ -z "$line" ]; then
        line=$(grep -m1 -F -- "$pattern" "$work/$name.$seed.log" | cut -c1-110)
      fi
    fi
  done
  if [ -n "$caught" ]; then
    echo "ok    $name: failed from start seeds$caught, $line"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: no start seed of $seeds failed with '$pattern'"
    failed=$((failed + 1))
  fi
}

# Copy the bench and remove the assertion hold
cp -r tb "$work/unarmed"
sed -i '/^  \$assertoff;$/d' "$work/unarmed/bench_core.svh"
if cmp -s tb/bench_core.svh "$work/unarmed/bench_core.svh"; then
  echo "FAIL  no \$assertoff line to remove in tb/bench_core.svh"
  exit 1
fi
build_bench tb "$work/intact"
build_bench "$work/unarmed" "$work/unarmed_obj"
intact=$work/intact/Vdazaifu_mac_tb
unarmed=$work/unarmed_obj/Vdazaifu_mac_tb

# Fire the assertions before the first reset when they are not held
expect_pass intact "$intact" "1 2 3 4 5 6 7 8" +test=resets +seed=4 +first_reset=16
expect_fail unarmed "$unarmed" "Assertion failed" "1 2 3 4 5 6 7 8" +test=resets +seed=4 +first_reset=16

# Shorten the first reset and the mid-traffic resets below 16 cycles
expect_fail first_reset_3 "$intact" "ERROR [" "1 2 3 4" +test=resets +seed=4 +first_reset=3
expect_pass reset_cycles_16 "$intact" "1 2" +test=resets +seed=31 +first_reset=16
expect_fail reset_cycles_3 "$intact" "not quiet in lite reset" "1 2" +test=resets +seed=31 +first_reset=16 +reset_cycles=3
expect_fail reset_cycles_2 "$intact" "high in main reset" "1 2" +test=resets +seed=31 +first_reset=16 +reset_cycles=2

echo "random_start_damaged: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
