#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.status
started=$SECONDS

# Run one make target into its own log
# Steps run in background shells, so each leaves its exit status and time
# in a status file for the summary.
step() {
    local name=$1
    local begin=$SECONDS
    echo "=== ${name}: make ci-${name} (at $((begin - started)) s)"
    make --no-print-directory "ci-${name}" > "$log_dir/${name}.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - begin))
    echo "$status $seconds $((begin - started))" > "$log_dir/${name}.status"
    if [ "$status" -eq 0 ]; then
        echo "=== ${name}: PASS (${seconds} s)"
    else
        echo "=== ${name}: FAIL (${seconds} s)"
    fi
    return "$status"
}

# Build the layout beside the other checks
# Each database is checked as soon as the flow has written it, beside the
# next stages: the netlist after synthesis, early sign-off after global
# placement and scan stitching, and the floorplan after detailed placement,
# because global placement leaves cells inside the macro keep-outs. The
# flow takes 8 threads and a sign-off run 6 (SIGNOFF_JOBS), which the 15
# cores hold together.
(
    step synth || exit 1
    step sdc &
    step netsim &
    if step stitch; then
        step early &
        if step detail_place; then
            step floorplan &
            step floorplan_tests &
            step constraints &
        fi
    fi
    wait
) &
layout=$!

for name in lock model function function_1g2 four_lane bench_random port_rules proof views edge_gaps; do
    step "$name"
done
wait "$layout"

# Summarize every step in order
# A step left out after a failure counts as failed.
passed=0
failed=0
failures=()
echo "=== summary (start and length of each step)"
for name in lock model function function_1g2 four_lane bench_random port_rules proof views edge_gaps synth sdc netsim stitch early detail_place \
    floorplan floorplan_tests constraints; do
    if [ ! -f "$log_dir/${name}.status" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-16s FAIL  not run, after a failed flow step\n' "$name"
        continue
    fi
    read -r status seconds at < "$log_dir/${name}.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%-16s PASS  at %5d s, %5d s\n' "$name" "$at" "$seconds"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-16s FAIL  at %5d s, %5d s\n' "$name" "$at" "$seconds"
    fi
done

# Show the end of each failed log
for name in "${failures[@]}"; do
    if [ -f "$log_dir/${name}.log" ]; then
        echo "=== ${name}: last lines of $log_dir/${name}.log:"
        tail -n 40 "$log_dir/${name}.log"
    fi
done

echo "ci took $((SECONDS - started)) s"
echo "failed steps: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
