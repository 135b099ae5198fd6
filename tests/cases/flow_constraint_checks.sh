#!/usr/bin/env bash
# Flow constraint checks on damaged SDC copies
set -uo pipefail
cd "$(dirname "$0")/../.."

# Take the grade's period from its level when make has not set it
if [ -z "${MAIN_PERIOD_PS:-}" ]; then
    MAIN_PERIOD_PS=$(source scripts/level.sh && echo "$MAIN_PERIOD_PS") || exit 1
    export MAIN_PERIOD_PS
fi

database=${1:-build/flow/detail_place.odb}
work=$(mktemp -d /tmp/flow_constraints.XXXXXX)
passed=0
failed=0

if [ ! -f "$database" ]; then
    echo "missing placed database $database"
    exit 1
fi

# Set up the stage environment as the driver does
settings=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$PWD/build/flow/orfs" print-LIB_FILES print-DONT_USE_CELLS print-PLATFORM_DIR)
export FLOW_LIB_FILES=$(sed -n 's/^LIB_FILES: //p' <<< "$settings")
export FLOW_DONT_USE=$(sed -n 's/^DONT_USE_CELLS: //p' <<< "$settings")
export PLATFORM_DIR=$(sed -n 's/^PLATFORM_DIR: //p' <<< "$settings")
export FLOW_BUILD_DIR=$(dirname "$database")
export FLOW_THREADS=8
stage=$(basename "$database" .odb)

# Read one set of constraints and run the checks of the flow
check() {
    local name=$1 verdict=$2 message=$3
    cat > "$work/$name.tcl" <<TCL
source flow/setup.tcl
load_stage $stage
read_constraints
check_constraints
TCL
    FLOW_SDC=$work/$name/flow.sdc openroad -no_init -exit "$work/$name.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$verdict" = pass ] && [ $status -eq 0 ]; then
        echo "ok    $name: the constraints pass"
        passed=$((passed + 1))
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "$message" "$work/$name.log"; then
        echo "ok    $name: the flow stops with '$message'"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected $verdict, exit $status"
        grep -m3 "Error\|WARNING STA" "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# Copy the constraints
copy() {
    mkdir -p "$work/$1"
    cp constraints/flow.sdc constraints/flow_scan.sdc "$work/$1/"
}

echo "reading the constraints as written"
copy as-written
check as-written pass ""

echo "adding a constraint that matches nothing"
copy no-match
echo 'set_false_path -to [get_pins no_such_register/D]' >> "$work/no-match/flow.sdc"
check no-match fail "the SDC has"

echo "removing the input delay of lite_phase"
copy unconstrained
sed -i '/get_ports lite_phase/d' "$work/unconstrained/flow.sdc"
check unconstrained fail "check_setup is not clean"

[ $failed -eq 0 ] && rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
