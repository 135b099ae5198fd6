#!/usr/bin/env bash
# Full sign-off
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/signoff.sh [LEVEL ...]   (default: dazaifu_mac dazaifu_mac_1g2)" >&2
    exit 2
}
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(dazaifu_mac dazaifu_mac_1g2)
for level in "${levels[@]}"; do
    [ -f "signoff/$level.toml" ] || usage
done
jobs=${SIGNOFF_JOBS:-6}
mkdir -p build/signoff_logs

# Record the outcome of one step
# Each step also leaves a line in the level's step list, so that steps run
# in background shells count too.
record() {
    local name=$1 status=$2 seconds=$3
    echo "$name $status $seconds" >> "$log_dir/steps.txt"
    if [ "$status" -eq 0 ]; then
        echo "=== ${prefix}${name}: PASS (${seconds} s)"
    else
        echo "=== ${prefix}${name}: FAIL (${seconds} s), last lines of $log_dir/${name}.log:"
        tail -n 30 "$log_dir/${name}.log"
    fi
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== ${prefix}${name}: $*"
    "$@" > "$log_dir/${name}.log" 2>&1
    record "$name" $? $((SECONDS - started))
}

# Count the steps of a list
summarize() {
    local list=$1
    local failures
    failures=$(awk '$2 != 0 {print $1}' "$list" | tr '\n' ' ')
    echo "=== ${prefix}failed steps: ${failures:-none}"
    echo "=== ${prefix}$(awk '$2 == 0' "$list" | wc -l) passed, $(awk '$2 != 0' "$list" | wc -l) failed"
    [ -z "$failures" ]
}

# Compare the committed bump sources with the database's
# Both grades have the same die and grid, so they share one file.
bump_sources() {
    mkdir -p "$LEVEL_BUILD/bumps"
    BUMP_ODB=$FLOW_BUILD_DIR/final.odb BUMP_OUTPUT=$LEVEL_BUILD/bumps/power.toml \
        openroad -no_init -no_splash -exit scripts/bump_sources.tcl &&
        diff -u signoff/dazaifu_mac.power.toml "$LEVEL_BUILD/bumps/power.toml"
}

# Show each own check failing on a damaged input
damaged_checks() {
    local database=$FLOW_BUILD_DIR/final.odb
    tests/cases/hold_buffer_names.sh &&
        tests/cases/check_clock_tree_damaged.sh "$database" &&
        tests/cases/check_hold_buffers_damaged.sh "$database" &&
        tests/cases/check_cells_damaged.sh "$database" &&
        tests/cases/check_io_paths_damaged.sh "$database" &&
        tests/cases/four_state_damaged.sh "$FLOW_BUILD_DIR/final.v" &&
        tests/cases/scan_shift_damaged.sh &&
        tests/cases/gds_check_damaged.sh "$FLOW_BUILD_DIR/final.def" &&
        tests/cases/edge_gaps_damaged.sh &&
        tests/cases/pin_widths_damaged.sh "$database" &&
        tests/cases/sram_views_check.sh &&
        tests/cases/layout_report_damaged.sh "$database" &&
        tests/cases/setup_classes_damaged.sh "$database" &&
        tests/cases/eco_held_damaged.sh "$FLOW_BUILD_DIR/eco_route.odb"
}

# Sign off one level
# The layout is rebuilt where its inputs changed, the hand-off views are
# built, and the sign-off command then runs beside the project's own
# checks.
sign_off_level() {
    LEVEL=$1
    # shellcheck source=scripts/level.sh
    source scripts/level.sh || exit 1
    prefix="$LEVEL "
    log_dir=build/signoff_logs/$LEVEL
    mkdir -p "$log_dir"
    : > "$log_dir/steps.txt"
    export CHECK_DATABASE=$FLOW_BUILD_DIR/final.odb CHECK_REPORTS=$LEVEL_BUILD/checks
    export NETSIM_BUILD=$PWD/$LEVEL_BUILD/netsim
    export FOUR_STATE_BUILD=$NETSIM_BUILD/four_state SCAN_SHIFT_BUILD=$NETSIM_BUILD/scan_shift

    # Build the layout from the RTL
    # The flow ends with the engineering change round on the routed
    # database, which makes the last setup and hold repairs at the
    # extracted figures.
    step layout tclsh flow/run.tcl -to final
    step bumps bump_sources

    # Build the hand-off views
    # The sign-off command holds the committed views to these, so they come
    # first.
    step handoff make --no-print-directory handoff LEVEL="$LEVEL"

    echo "=== ${prefix}signoff: signoff run $CONFIG -j $jobs (in the background)"
    local signoff_started=$SECONDS
    signoff run "$CONFIG" -j "$jobs" > "$log_dir/signoff.log" 2>&1 &
    local signoff_pid=$!

    # Run the project's own checks in three lanes
    # The hand-off read-back and the scan shift simulation take most of the
    # time, so each gets a lane of its own beside the rest.
    (
        step scan_shift scripts/scan_shift_sim.sh "$FLOW_BUILD_DIR/final.v"
        step handoff_read_back make --no-print-directory check-handoff LEVEL="$LEVEL"
    ) &
    local read_back_pid=$!
    (
        step checks_damaged damaged_checks
    ) &
    local damaged_pid=$!
    step checks scripts/run_checks.sh -j 4
    step edge_gaps make --no-print-directory edge-gaps LEVEL="$LEVEL"
    step four_state scripts/four_state_sim.sh "$FLOW_BUILD_DIR/final.v"
    step pins make --no-print-directory check-pins LEVEL="$LEVEL"
    step clock_report make --no-print-directory clock-report LEVEL="$LEVEL"
    step hold_report make --no-print-directory hold-report LEVEL="$LEVEL"
    step setup_classes make --no-print-directory setup-classes LEVEL="$LEVEL"
    wait "$read_back_pid" "$damaged_pid"

    wait "$signoff_pid"
    record signoff $? $((SECONDS - signoff_started))
    grep -h "^SIGNOFF" "$log_dir/signoff.log" || true
    summarize "$log_dir/steps.txt"
}

# Write the SRAM views that both levels read
prefix=""
log_dir=build/signoff_logs
: > "$log_dir/steps.txt"
step views make --no-print-directory views
step sram_views python3 scripts/check_sram_views.py
summarize "$log_dir/steps.txt" || exit 1

# Run the RTL testbenches that sign-off does not run
# The random-start runs and the regression cases share no files with the
# levels, so they run beside them.
(
    prefix="rtl "
    log_dir=build/signoff_logs/rtl
    mkdir -p "$log_dir"
    : > "$log_dir/steps.txt"
    step bench_random make --no-print-directory bench-random
    step port_rules make --no-print-directory port-rules
    summarize "$log_dir/steps.txt"
) > >(tee build/signoff_logs/rtl.summary.log) 2>&1 &
rtl_pid=$!

# Sign off every level
# The levels run side by side, each in a shell of its own that prints its
# own summary, unless SIGNOFF_SEQUENTIAL is 1.
pids=()
status=0
wait_rtl() {
    wait "$rtl_pid" || status=1
}
if [ "${SIGNOFF_SEQUENTIAL:-0}" = 1 ]; then
    wait_rtl
fi
for level in "${levels[@]}"; do
    if [ "${SIGNOFF_SEQUENTIAL:-0}" = 1 ]; then
        ( sign_off_level "$level" ) > >(tee "build/signoff_logs/$level.summary.log") 2>&1 || status=1
    else
        ( sign_off_level "$level" ) > >(tee "build/signoff_logs/$level.summary.log") 2>&1 &
        pids+=($!)
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ "${SIGNOFF_SEQUENTIAL:-0}" != 1 ]; then
    wait_rtl
fi
if [ "$status" -eq 0 ]; then
    echo "signoff: every level and the RTL runs passed"
else
    echo "signoff: a level or an RTL run failed"
fi
exit "$status"
