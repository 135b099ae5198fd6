#!/usr/bin/env bash
# Setup class report on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

database=$(realpath -m "${1:-${CHECK_DATABASE:-build/flow/final.odb}}")
spef=${database%.odb}.spef
work=$(mktemp -d "${TMPDIR:-/tmp}/setup_classes.XXXXXX")
script=setup_classes.tcl
source tests/cases/damage_helpers.sh

if [ ! -f "$database" ] || [ ! -f "$spef" ]; then
    echo "missing database $database or its SPEF"
    exit 1
fi
if [ -z "${MAIN_PERIOD_PS:-}" ]; then
    MAIN_PERIOD_PS=$(source scripts/level.sh && echo "$MAIN_PERIOD_PS") || exit 1
    export MAIN_PERIOD_PS
fi

# Count the classes that a run wrote
classes_written() {
    local data=$work/reports/$1/setup_classes/func_SS.data
    [ -f "$data" ] && awk '$2 != "none"' "$data" | wc -l
}

echo "running the report on the database as built"
run_script as-built CHECK_DATABASE="$database" CHECK_SPEF="$spef"
status=$?
count=$(classes_written as-built)
if [ "$status" -eq 0 ] && [ "${count:-0}" -ge 14 ]; then
    echo "ok    as-built: $count classes with a path"
    passed=$((passed + 1))
else
    echo "FAIL  as-built: exit $status, ${count:-no} classes with a path"
    failed=$((failed + 1))
fi

echo "giving the report a missing SPEF"
expect no-spef cannot "" "no SPEF $work/missing.spef" \
    CHECK_DATABASE="$database" CHECK_SPEF="$work/missing.spef"

echo "turning every falling-edge flop into a rising-edge one"
damage no-fall 'foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFL* $name]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {SDFL SDFH} $name]]
  }
}'
expect no-fall cannot "" "no fall found" \
    CHECK_DATABASE="$work/no-fall.odb" CHECK_SPEF="$spef"

conclude
