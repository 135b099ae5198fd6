#!/usr/bin/env bash
# Sign-off scripts of the project
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/run_checks.sh [-j JOBS] [clock_tree] [hold_buffers] [cells] [io_paths]" >&2
    echo "CHECK_DATABASE (default build/flow/final.odb), CHECK_SPEF and CHECK_REPORTS are passed on" >&2
    exit 2
}

# Read the arguments
# Every session runs on one thread, so JOBS is also the thread count.
jobs=4
checks=()
while [ $# -gt 0 ]; do
    case $1 in
        -j) jobs=$2; shift 2 ;;
        clock_tree|hold_buffers|cells|io_paths) checks+=("$1"); shift ;;
        *) usage ;;
    esac
done
if ! [[ $jobs =~ ^[1-4]$ ]]; then
    echo "JOBS must be 1 to 4" >&2
    exit 2
fi
[ ${#checks[@]} -eq 0 ] && checks=(clock_tree hold_buffers cells io_paths)

reports=${CHECK_REPORTS:-build/checks}
logs=$reports/logs
summary=$reports/summary.txt
mkdir -p "$logs"
: > "$summary"
export CHECK_THREADS=1
unset CHECK_INSERTION_LIMITS

# Stop a session after this many seconds
limit=${CHECK_TIMEOUT:-3600}

# List the sessions
# One session for each corner and mode, since a session with several
# corners mixes their clock latencies.
sessions=()
for check in "${checks[@]}"; do
    case $check in
        clock_tree)
            for mode in func shift; do
                for corner in SS TT FF; do
                    sessions+=("clock_tree $mode $corner")
                done
            done ;;
        hold_buffers)
            sessions+=("hold_buffers func FF" "hold_buffers shift FF") ;;
        cells)
            sessions+=("cells - -") ;;
        io_paths)
            sessions+=("io_paths func SS") ;;
    esac
done

# Name a session and its log
label() {
    if [ "$2" = - ]; then
        echo "$1"
    else
        echo "$1 mode $2 corner $3"
    fi
}

log_of() {
    if [ "$2" = - ]; then
        echo "$logs/$1.log"
    else
        echo "$logs/$1_$2_$3.log"
    fi
}

# Start one session
start() {
    local check=$1 mode=$2 corner=$3
    echo "start $(label "$@")"
    CHECK_MODE=$mode CHECK_CORNER=$corner timeout "$limit" \
        openroad -no_init -no_splash -exit -threads 1 "scripts/check_$check.tcl" > "$(log_of "$@")" 2>&1 &
    names[$!]="$check $mode $corner"
    begun[$!]=$SECONDS
}

# Judge one finished session
# A session passes only with exit status 0 and its own closing line, so a
# crash or a time-out is never taken for a pass.
finish() {
    local pid=$1 status=$2
    local check mode corner
    read -r check mode corner <<< "${names[$pid]}"
    local log
    log=$(log_of "$check" "$mode" "$corner")
    local seconds=$((SECONDS - begun[$pid]))
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "$check passed" ]; then
        echo "done  $(label "$check" "$mode" "$corner"): passed ($seconds s)"
        passed=$((passed + 1))
    else
        echo "done  $(label "$check" "$mode" "$corner"): FAILED, exit $status ($seconds s), log $log"
        failed=$((failed + 1))
        if ! grep -q -E '^(ok    |FAIL  )' "$log"; then
            echo "FAIL  $check: no result, exit $status" >> "$log"
        fi
    fi
    grep -E '^(ok    |FAIL  |note: )' "$log" | sed 's/^/      /'
    grep -E '^(ok    |FAIL  )' "$log" >> "$summary"
    unset "names[$pid]"
}

# Run the sessions, at most JOBS at a time
declare -A names=() begun=()
passed=0
failed=0
started=$SECONDS
for session in "${sessions[@]}"; do
    while [ ${#names[@]} -ge "$jobs" ]; do
        wait -n -p done_pid
        finish "$done_pid" $?
    done
    start $session
done
while [ ${#names[@]} -gt 0 ]; do
    wait -n -p done_pid
    finish "$done_pid" $?
done

echo "$passed sessions passed, $failed failed in $((SECONDS - started)) s, results in $summary"
[ "$failed" -eq 0 ]
