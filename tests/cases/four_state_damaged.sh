#!/usr/bin/env bash
# Four-state simulation on damaged netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/final.v}
work=${NETSIM_BUILD:-$root/build/netsim}/four_state_damaged
passed=0
failed=0

if [[ ! -f $netlist ]]; then
  echo "four_state_damaged: missing netlist $netlist"
  exit 1
fi
mkdir -p "$work"

# Feed X to the D pin of one flop in a copy of the netlist
# The flop is the one instance whose escaped name starts with the given text,
# and exactly one D pin must change.
damage() {
  local name=$1 instance=$2
  awk -v instance="$instance" '
    index($2, "\\" instance) == 1 { inside = 1 }
    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); inside = 0; hits++ }
    { print }
    END { if (hits != 1) exit 1 }
  ' "$netlist" >"$work/$name.v"
}

# Run the simulation and expect it to name an unknown output
expect_failure() {
  local name=$1 signal=$2
  FOUR_STATE_BUILD=$work/$name "$root/scripts/four_state_sim.sh" "$work/$name.v" >"$work/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -q "^four_state: ERROR .*$signal is" "$work/$name.log"; then
    echo "ok    $name: the simulation fails on $signal"
    grep -m 3 '^four_state: ERROR' "$work/$name.log" | sed 's/^/      /'
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected a failure on $signal, exit $status"
    tail -n 5 "$work/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

echo "four_state_damaged: main reset synchronizer fed X"
if damage main_reset_x "u_main_reset_sync.stage1$"; then
  expect_failure main_reset_x s_axis_tready
else
  echo "FAIL  main_reset_x: no single flop u_main_reset_sync.stage1 in $netlist"
  failed=$((failed + 1))
fi

echo "four_state_damaged: lite reset synchronizer fed X"
if damage lite_reset_x "u_lite_reset_sync.stage1$"; then
  expect_failure lite_reset_x s_axil_arready
else
  echo "FAIL  lite_reset_x: no single flop u_lite_reset_sync.stage1 in $netlist"
  failed=$((failed + 1))
fi

echo "four_state_damaged: $passed caught, $failed missed"
[[ $failed -eq 0 ]]
