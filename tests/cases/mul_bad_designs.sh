#!/usr/bin/env bash
# Multiplier proof and testbench against wrong designs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/mul/bad_designs
status=0

# Make a wrong copy of the multiplier and stop if the edit matched nothing
mutate() {
  local name=$1
  local expression=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl" "$work/$name/formal"
  sed "$expression" "$root/rtl/mac_mul32.sv" >"$work/$name/rtl/mac_mul32.sv"
  if cmp -s "$work/$name/rtl/mac_mul32.sv" "$root/rtl/mac_mul32.sv"; then
    echo "mul_bad_designs: FAIL, the edit for $name changed nothing"
    exit 1
  fi
  cp "$root"/formal/*.sv "$root"/formal/*.sby "$work/$name/formal/"
}

# Run the proof and the testbench on one wrong copy and expect both to fail
expect_failure() {
  local name=$1
  echo "mul_bad_designs: $name"
  if (cd "$work/$name/formal" && sby -j 2 -f --prefix "$work/$name/run" mul32.sby >"$work/$name/proof.log" 2>&1); then
    echo "mul_bad_designs: FAIL, the proof passed $name"
    status=1
  else
    grep "DONE (FAIL\|DONE (ERROR" "$work/$name/proof.log" | sed 's/.*\/run_/    proof task /'
  fi
  if MUL_BUILD=$work/$name/bench MUL_RTL=$work/$name/rtl/mac_mul32.sv "$root/tests/cases/mul_run.sh" >"$work/$name/bench.log" 2>&1; then
    echo "mul_bad_designs: FAIL, the testbench passed $name"
    status=1
  else
    grep -m 1 "expected" "$work/$name/bench.log" | sed 's/^/    /'
  fi
}

# Give the carry row the weight of the sum row
mutate carry_weight 's/return ((x \& y) | (x \& z) | (y \& z)) << 1;/return (x \& y) | (x \& z) | (y \& z);/'
expect_failure carry_weight

# Feed one row twice into a level 3 sum
mutate level3_wiring '/assign level3\[2 \* group\] =/s/level2\[3 \* group + 2\])/level2[3 * group + 1])/'
expect_failure level3_wiring

# Take a partial product from the wrong bit of b
mutate partial_bit 's/assign partial\[row\] = {32.b0, a \& {32{b\[row\]}}} << row;/assign partial[row] = {32'"'"'b0, a \& {32{b[31 - row]}}} << row;/'
expect_failure partial_bit

# Stop carries at every group of eight bits
mutate group_carry 's/(late_propagate\[step\] \& {late_generate/(late_generate[step] \& {late_generate/'
expect_failure group_carry

# Add a stray carry into bit 0
mutate carry_in "s/assign sum = bit_propagate ^ {late_generate\[3\]\[62:0\], 1'b0};/assign sum = bit_propagate ^ {late_generate[3][62:0], 1'b1};/"
expect_failure carry_in

if [ $status -eq 0 ]; then
  echo "mul_bad_designs: PASS, the proof and the testbench failed on every wrong design"
fi
exit $status
