#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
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
        tail -n 40 "$log_dir/${name}.log"
    fi
}

# Run one make target in the foreground
step() {
    local name=$1
    local started=$SECONDS
    echo "=== ${name}: make ci-${name}"
    make --no-print-directory "ci-${name}" > "$log_dir/${name}.log" 2>&1
    record "$name" $? $((SECONDS - started))
}

# Start the flow, which takes longest, beside the other checks
echo "=== flow: make ci-flow (in the background)"
flow_started=$SECONDS
make --no-print-directory ci-flow > "$log_dir/flow.log" 2>&1 &
flow_pid=$!

for name in lock model function four_lane proof views; do
    step "$name"
done

wait "$flow_pid"
record flow $? $((SECONDS - flow_started))

# Judge the placed database
for name in sdc early floorplan netsim; do
    step "$name"
done

echo "failed steps: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
