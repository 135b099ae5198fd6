#!/usr/bin/env bash
# Port rule runs at three and four lanes

set -u
cd "$(dirname "$0")/../.."

build=build/tb/port_rules
mkdir -p "$build"
rm -f "$build"/run.*.log

# Build the bench for three and four lanes side by side
declare -A build_pid
for lanes in 3 4; do
  echo "port_rules: building LANES=$lanes"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
    --top-module port_rules_tb -GLANES="$lanes" --Mdir "$build/obj$lanes" \
    rtl/*.sv sim/*.sv tests/cases/port_rules_tb.sv > "$build/build$lanes.log" 2>&1 &
  build_pid[$lanes]=$!
done
for lanes in 3 4; do
  if ! wait "${build_pid[$lanes]}"; then
    echo "port_rules: build for LANES=$lanes failed, see $build/build$lanes.log"
    rm -f "$build/obj$lanes/Vport_rules_tb"
  fi
done

# List the runs: case name, plusargs, lane counts
runs=(
  "kept_operand|+case=kept_operand|3 4"
  "dropped_operand|+case=dropped_operand|3 4"
  "dropped_operand_lite_reset|+case=dropped_operand_lite_reset|3 4"
  "late_disabled|+case=late_disabled|3 4"
  "late_unknown|+case=late_unknown|3"
  "late_order|+case=late_order|3 4"
)
for k in 0 1 2 3 4 5 6 7 8; do
  runs+=("result_reset_k$k|+case=result_reset +offset=$k|3 4")
done
for k in 0 1 2 3 4 5 6 7 8; do
  runs+=("stream_reset_k$k|+case=stream_reset +offset=$k|3 4")
done
for k in 0 1 2 3 4 5; do
  runs+=("lite_reset_k$k|+case=lite_reset +offset=$k|3 4")
done

# Run every case and judge its last line
failed=0
total=0
for run in "${runs[@]}"; do
  IFS='|' read -r name plusargs lane_list <<< "$run"
  for lanes in $lane_list; do
    total=$((total + 1))
    log="$build/run.$name.lanes$lanes.log"
    binary="$build/obj$lanes/Vport_rules_tb"
    if [ ! -x "$binary" ]; then
      echo "port_rules: $name LANES=$lanes FAIL (no binary)"
      failed=$((failed + 1))
      continue
    fi
    timeout 60 "$binary" $plusargs > "$log" 2>&1
    last=$(grep -v '^\[\|^- \|^$' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error' "$log"; then
      echo "port_rules: $name LANES=$lanes PASS"
    else
      echo "port_rules: $name LANES=$lanes FAIL"
      grep -m 3 '^ERROR\|%Error\|BENCH FAIL' "$log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
done

echo "port_rules: $total runs, $failed failed"
[ "$failed" -eq 0 ]
