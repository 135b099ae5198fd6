#!/usr/bin/env bash
# Wrapper testbench run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${WRAP_BUILD:-$root/build/mul/wrap}
models=${WRAP_MODELS:-$root/sim}
mkdir -p "$out"

sources=(
  "$models/fakeram_256x64.sv"
  "$models/fakeram_256x128.sv"
  "$models/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/mac_sync.sv"
  "$root/rtl/mac_clock_gate.sv"
  "$root/rtl/mac_sram_256x64.sv"
  "$root/rtl/mac_sram_256x128.sv"
  "$root/tests/cases/wrap_sram_port.sv"
  "$root/tests/cases/wrap_tb.sv"
)

# Build and run under Verilator
echo "wrap_run: building with Verilator in $out/verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module wrap_tb --Mdir "$out/verilator" "${sources[@]}" >"$out/verilator_build.log" 2>&1 \
  || { cat "$out/verilator_build.log"; echo "wrap_run: Verilator build failed"; exit 1; }
echo "wrap_run: running Verilator"
"$out/verilator/Vwrap_tb" | tee "$out/verilator_run.log"

# Build and run under Icarus
echo "wrap_run: building with Icarus"
iverilog -g2012 -s wrap_tb -o "$out/wrap_tb.vvp" "${sources[@]}" >"$out/icarus_build.log" 2>&1 \
  || { cat "$out/icarus_build.log"; echo "wrap_run: Icarus build failed"; exit 1; }
echo "wrap_run: running Icarus"
vvp -n "$out/wrap_tb.vvp" | tee "$out/icarus_run.log"
grep -q "wrap_tb: [0-9]* passed, 0 failed" "$out/icarus_run.log"

echo "wrap_run: PASS"
