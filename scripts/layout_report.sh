#!/usr/bin/env bash
# Clock tree, hold and setup closure reports of a finished layout
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/layout_report.sh clock_tree|hold_closure|setup_closure [--layout DIR] [--reports DIR] [--run LABEL] [--record FILE] [-j JOBS]" >&2
    exit 2
}

# Read the arguments
[ $# -ge 1 ] || usage
report=$1
shift
layout=build/flow
reports=
run_label=
record=
jobs=3
while [ $# -gt 0 ]; do
    case $1 in
        --layout) layout=$2; shift 2 ;;
        --reports) reports=$2; shift 2 ;;
        --run) run_label=$2; shift 2 ;;
        --record) record=$2; shift 2 ;;
        -j) jobs=$2; shift 2 ;;
        *) usage ;;
    esac
done
if ! [[ $jobs =~ ^[1-3]$ ]]; then
    echo "JOBS must be 1 to 3" >&2
    exit 2
fi
reports=${reports:-$layout/reports}
run_label=${run_label:-layout in $layout}

# List the sessions of the report
# Every session reads one corner and one mode, since a session with several
# corners mixes their clock latencies.
case $report in
    clock_tree)
        script=scripts/clock_tree_report.tcl
        name=clock_tree_report
        summary=scripts/clock_tree_summary.tcl
        sessions=("func SS" "func TT" "func FF") ;;
    hold_closure)
        script=scripts/hold_closure.tcl
        name=hold_closure
        summary=scripts/hold_closure_table.tcl
        sessions=("func FF" "func SS" "shift FF" "shift SS") ;;
    setup_closure)
        script=scripts/setup_closure.tcl
        name=setup_closure
        summary=scripts/setup_closure_table.tcl
        sessions=("func SS" "func TT" "shift SS" "shift TT") ;;
    *) usage ;;
esac
if [ "$report" = setup_closure ] && [ -n "$record" ]; then
    echo "setup_closure writes no record, only its table" >&2
    exit 2
fi

# Check the layout
for file in "$layout/final.odb" "$layout/final.spef"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  cannot run: no $file"
        exit 1
    fi
done
work=$reports/$name
mkdir -p "$work/logs"
rm -f "$work"/*.data "$work"/*.rpt
export CHECK_DATABASE=$layout/final.odb CHECK_SPEF=$layout/final.spef CHECK_REPORTS=$reports CHECK_THREADS=1
limit=${CHECK_TIMEOUT:-3600}
echo "$name of $run_label ($layout), reports in $reports"

# Start one session
start() {
    local mode=$1 corner=$2
    echo "start $name mode $mode corner $corner"
    CHECK_MODE=$mode CHECK_CORNER=$corner timeout "$limit" \
        openroad -no_init -no_splash -exit -threads 1 "$script" > "$work/logs/${mode}_$corner.log" 2>&1 &
    names[$!]="$mode $corner"
    begun[$!]=$SECONDS
}

# Judge one finished session
# A session passes only with exit status 0 and its own closing line, so a
# crash or a time-out is never taken for a pass.
finish() {
    local pid=$1 status=$2 mode corner log
    read -r mode corner <<< "${names[$pid]}"
    log=$work/logs/${mode}_$corner.log
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "$name passed" ]; then
        echo "done  mode $mode corner $corner: passed ($((SECONDS - begun[$pid])) s)"
    else
        echo "done  mode $mode corner $corner: FAILED, exit $status ($((SECONDS - begun[$pid])) s), log $log"
        failed=$((failed + 1))
    fi
    grep -E '^(ok    |FAIL  |note: |      )' "$log" | sed 's/^/      /'
    unset "names[$pid]"
}

# Run the sessions, at most JOBS at a time
declare -A names=() begun=()
failed=0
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
if [ "$failed" -gt 0 ]; then
    echo "FAIL  $name: $failed of ${#sessions[@]} sessions failed, nothing summarized"
    exit 1
fi

# Summarize the sessions
# Name the layout by its path inside the build folder
# A record must not carry the absolute path of the machine that made it.
shown=$layout
case $shown in
    /*/build/*) shown=build/${shown#*/build/} ;;
    /*) shown=${shown#"$PWD"/} ;;
esac
tclsh "$summary" "$reports" "$shown" "$run_label" "$record"
