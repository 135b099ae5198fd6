#!/usr/bin/env bash
# Multiplier testbench run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MUL_BUILD:-$root/build/mul/bench}
design=${MUL_RTL:-$root/rtl/mac_mul32.sv}
mkdir -p "$out"

# Build and run under Verilator
echo "mul_run: building $design with Verilator in $out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module mul_tb --Mdir "$out/verilator" "$design" "$root/tests/cases/mul_tb.sv" >"$out/verilator_build.log" 2>&1 \
  || { cat "$out/verilator_build.log"; echo "mul_run: Verilator build failed"; exit 1; }
echo "mul_run: running"
"$out/verilator/Vmul_tb" | tee "$out/verilator_run.log"
grep -q "^mul_tb: 1 passed, 0 failed" "$out/verilator_run.log"
echo "mul_run: PASS"
