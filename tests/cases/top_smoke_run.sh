#!/usr/bin/env bash
# Top-level smoke run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Use the stub named in LANE_STUB in place of the lane, else the real lane
top_sources=(rtl/dazaifu_mac.sv rtl/mac_stream_in.sv rtl/mac_result_arbiter.sv rtl/mac_regfile.sv
  rtl/mac_lite_crossing.sv rtl/mac_sync.sv rtl/mac_clock_gate.sv)
if [[ -n "${LANE_STUB:-}" ]]; then
  sources=("${top_sources[@]}" "$LANE_STUB")
  echo "top_smoke_run: lane stub $LANE_STUB"
elif [[ -f rtl/mac_lane.sv ]]; then
  sources=(rtl/*.sv ${EXTRA_SOURCES:-})
  echo "top_smoke_run: real lane ${EXTRA_SOURCES:+with $EXTRA_SOURCES}"
else
  echo "top_smoke_run: rtl/mac_lane.sv missing and LANE_STUB unset"
  exit 1
fi

status=0
for lanes in ${LANES_LIST:-4 3}; do
  out=build/top/smoke_lanes$lanes
  rm -rf "$out"
  mkdir -p "$out"

  # Build the bench
  echo "top_smoke_run: building LANES=$lanes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke_tb -GLANES="$lanes" --Mdir "$out" -o top_smoke \
    sim/*.sv "${sources[@]}" tests/cases/top_smoke_tb.sv \
    >"$out/build.log" 2>&1 || { echo "top_smoke_run: build failed, see $out/build.log"; status=1; continue; }

  # Run it and judge the verdict lines
  echo "top_smoke_run: running LANES=$lanes"
  run_status=0
  timeout 600 "$out/top_smoke" 2>&1 | tee "$out/run.log" | grep --line-buffered '^top_smoke\|^ERROR\|^BENCH' || run_status=1
  if [[ $run_status -ne 0 ]] || ! grep -q '^BENCH PASS$' "$out/run.log" || grep -q '^BENCH FAIL\|^ERROR' "$out/run.log"; then
    echo "top_smoke_run: LANES=$lanes failed"
    status=1
  else
    echo "top_smoke_run: LANES=$lanes passed"
  fi
done
exit $status
