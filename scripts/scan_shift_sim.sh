#!/usr/bin/env bash
# Scan shift simulation of the netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
chains_file=""
if [[ ${1:-} == --chains ]]; then
  chains_file=$2
  shift 2
fi
netlist=${1:-$root/build/flow/final.v}
out=${SCAN_SHIFT_BUILD:-$root/build/netsim/scan_shift}

# Stop with the verdict line
fail() {
  echo "scan_shift_sim: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ -f $netlist ]] || fail "missing netlist $netlist"
mkdir -p "$out"

# Trace the chains in the netlist
# A plusargs file given with --chains replaces the trace, so that a damaged
# netlist can be run against the chains of the intact one.
if [[ -z $chains_file ]]; then
  chains_file=$out/chains.args
  rm -f "$chains_file"
  python3 "$root/scripts/scan_chains.py" "$netlist" --plusargs "$chains_file" --listing "$out/chains.txt" ||
    fail "chain trace failed"
fi
[[ -f $chains_file ]] || fail "missing chain file $chains_file"

# Prepare the cell models
"$root/scripts/netsim_cells.sh" "$out/cells" || fail "no cell models"
gates=$(grep -oE '^\s*ICG\w+' "$netlist" | sort | uniq -c | sed 's/^ */    /')
echo "scan_shift_sim: clock gates in the netlist"
echo "${gates:-    none}"

# Build with Icarus
echo "scan_shift_sim: compiling $netlist"
started=$SECONDS
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/cells/asap7_cells_R.v" "$out/cells/asap7_cells_L.v" \
  "$out/cells/asap7_cells_SL.v" \
  "$root/sim/ICGx2_ASAP7_75t_L.sv" "$root/sim/fakeram_256x64.sv" "$root/sim/fakeram_256x128.sv" \
  "$netlist" "$root/tests/cases/scan_shift_tb.sv" >"$out/compile.log" 2>&1 || {
  grep -m 20 -i 'error' "$out/compile.log"
  fail "compile failed, see $out/compile.log"
}
echo "scan_shift_sim: compiled in $((SECONDS - started)) s"

# Run it
# The placed tile shifts for about eight minutes in Icarus.
started=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" stdbuf -oL vvp -n "$out/scan_shift.vvp" $(cat "$chains_file") 2>&1 |
  tee "$out/run.log" | grep --line-buffered '^scan_shift:\|^SCAN SHIFT'
status=${PIPESTATUS[0]}
echo "scan_shift_sim: ran in $((SECONDS - started)) s, log $out/run.log"
[[ $status -eq 124 ]] && fail "timed out"
verdict=$(grep '^SCAN SHIFT' "$out/run.log" | tail -n 1)
if [[ $status -ne 0 || $verdict != "SCAN SHIFT PASS" ]] || grep -q '^SCAN SHIFT FAIL' "$out/run.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
