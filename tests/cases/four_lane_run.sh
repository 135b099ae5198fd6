#!/usr/bin/env bash
# Four-lane testbench runs

set -u
cd "$(dirname "$0")/../.."

runs=(
  "+test=sizes +seed=1"
  "+test=registers +seed=2"
  "+test=random +seed=3"
  "+test=resets +seed=4"
  "+test=workload"
)
build=build/tb/four_lane
mkdir -p "$build"
rm -f "$build"/run.*.log

# Build the tile with LANES = 4 and the main bench code
echo "four_lane: building four_lane_tb"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
     --top-module four_lane_tb -Itb --Mdir "$build/obj" \
     rtl/*.sv sim/*.sv tests/cases/four_lane_tb.sv > "$build/build.log" 2>&1; then
  echo "four_lane: build failed, see $build/build.log"
  exit 1
fi

# Run each entry and judge its last line
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$(echo "$name" | tr '=,' '-_').log"
  "$build/obj/Vfour_lane_tb" $run +period_ns=0.909 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "four_lane: $name PASS"
  else
    echo "four_lane: $name FAIL"
    grep -m 3 '^ERROR\|BENCH FAIL' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "four_lane: ${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
