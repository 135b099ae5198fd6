#!/usr/bin/env bash
# Full sign-off
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
jobs=${SIGNOFF_JOBS:-6}
passed=0
failed=0
failures=()

# Record the outcome of one step
record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== ${name}: PASS (${seconds} s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ${name}: FAIL (${seconds} s), last lines of $log_dir/${name}.log:"
        tail -n 30 "$log_dir/${name}.log"
    fi
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== ${name}: $*"
    "$@" > "$log_dir/${name}.log" 2>&1
    record "$name" $? $((SECONDS - started))
}

# Compare the committed bump sources with the database's
bump_sources() {
    mkdir -p build/bumps
    BUMP_OUTPUT=build/bumps/power.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl &&
        diff -u signoff/dazaifu_mac.power.toml build/bumps/power.toml
}

# Build the layout from the RTL
# The flow ends with the engineering change round on the routed database
# (stages eco and eco_route), which makes the last setup and hold repairs
# at the extracted figures.
step views make --no-print-directory views
step layout tclsh flow/run.tcl -to final
step bumps bump_sources

# Build the hand-off views
# The sign-off command holds the committed views to these, so they come
# first.
step handoff make --no-print-directory handoff

# Start the sign-off command beside the project's own checks
echo "=== signoff: signoff run signoff/dazaifu_mac.toml -j $jobs (in the background)"
signoff_started=$SECONDS
signoff run signoff/dazaifu_mac.toml -j "$jobs" > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Run the project's own checks
step sram_views python3 scripts/check_sram_views.py
step checks scripts/run_checks.sh -j 4
step four_state scripts/four_state_sim.sh build/flow/final.v
step scan_shift scripts/scan_shift_sim.sh build/flow/final.v
step handoff_read_back make --no-print-directory check-handoff
step clock_report make --no-print-directory clock-report
step hold_report make --no-print-directory hold-report

# Show each own check failing on a damaged input
step checks_damaged bash -c 'tests/cases/hold_buffer_names.sh &&
    tests/cases/check_clock_tree_damaged.sh build/flow/final.odb &&
    tests/cases/check_hold_buffers_damaged.sh build/flow/final.odb &&
    tests/cases/check_cells_damaged.sh build/flow/final.odb &&
    tests/cases/check_io_paths_damaged.sh build/flow/final.odb &&
    tests/cases/four_state_damaged.sh build/flow/final.v &&
    tests/cases/scan_shift_damaged.sh &&
    tests/cases/gds_check_damaged.sh build/flow/final.def &&
    tests/cases/sram_views_check.sh &&
    tests/cases/layout_report_damaged.sh build/flow/final.odb &&
    tests/cases/eco_held_damaged.sh build/flow/eco_route.odb'

wait "$signoff_pid"
record signoff $? $((SECONDS - signoff_started))
grep -h "^SIGNOFF" "$log_dir/signoff.log" || true

echo "failed steps: ${failures[*]:-none}"
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
