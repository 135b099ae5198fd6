#!/usr/bin/env bash
# Four-state reset simulation of the netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/final.v}
out=${FOUR_STATE_BUILD:-$root/build/netsim/four_state}

if [[ ! -f $netlist ]]; then
  echo "four_state_sim: missing netlist $netlist"
  echo "FOUR-STATE FAIL"
  exit 1
fi
mkdir -p "$out"

# Prepare the cell models
"$root/scripts/netsim_cells.sh" "$out/cells" || {
  echo "FOUR-STATE FAIL"
  exit 1
}

# Take the lane count from the RTL
lanes=$(sed -n 's/^\s*parameter int LANES = \([0-9]\+\).*/\1/p' "$root/rtl/dazaifu_mac.sv" | head -n 1)
if [[ -z $lanes ]]; then
  echo "four_state_sim: no LANES default in rtl/dazaifu_mac.sv"
  echo "FOUR-STATE FAIL"
  exit 1
fi

# Report the clock gates in the netlist
# Only ICGx2_ASAP7_75t_L has the project's own model, and any other gate runs
# on the kit's.
gates=$(grep -oE '^\s*ICG\w+' "$netlist" | sort | uniq -c | sed 's/^ */    /')
echo "four_state_sim: clock gates in the netlist"
echo "${gates:-    none}"

# Build with Icarus
echo "four_state_sim: compiling $netlist"
started=$SECONDS
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  "$out/cells/asap7_cells_R.v" "$out/cells/asap7_cells_L.v" \
  "$out/cells/asap7_cells_SL.v" \
  "$root/sim/ICGx2_ASAP7_75t_L.sv" "$root/sim/fakeram_256x64.sv" "$root/sim/fakeram_256x128.sv" \
  "$netlist" "$root/tests/cases/four_state_tb.sv" >"$out/compile.log" 2>&1; then
  grep -m 20 -i 'error' "$out/compile.log"
  echo "four_state_sim: compile failed, see $out/compile.log"
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "four_state_sim: compiled in $((SECONDS - started)) s"

# Run it
started=$SECONDS
timeout 600 vvp -n "$out/four_state.vvp" +lanes="$lanes" >"$out/run.log" 2>&1
status=$?
grep '^four_state:\|^FOUR-STATE' "$out/run.log"
echo "four_state_sim: ran in $((SECONDS - started)) s, log $out/run.log"
verdict=$(grep '^FOUR-STATE' "$out/run.log" | tail -n 1)
if [[ $status -ne 0 || $verdict != "FOUR-STATE PASS" ]] || grep -q '^FOUR-STATE FAIL' "$out/run.log"; then
  [[ $status -eq 124 ]] && echo "four_state_sim: timed out"
  echo "FOUR-STATE FAIL"
  exit 1
fi
