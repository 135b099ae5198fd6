#!/usr/bin/env bash
# The ECO round's own checks on the routed database, and on damaged copies
#
# flow/eco_held.py checks that every net the round changed joins all its
# pins, and copies wires between databases through a text format. This
# runs the open check on the round's database (it must pass), then with one
# via removed from a changed net (it must fail), and the copy of every
# routed wire (it must come back equal), then with one entry dropped (it
# must differ). The marker count must leave out only a marker against an
# obstruction of an earlier pass, and count one beside it, one on another
# layer and one between two nets.
#
# usage: tests/cases/eco_held_damaged.sh [build/flow/eco_route.odb]
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/eco_route.odb}
export FLOW_BUILD_DIR=${FLOW_BUILD_DIR:-$PWD/build/flow}
export FLOW_THREADS=${FLOW_THREADS:-4}
for file in "$database" "$FLOW_BUILD_DIR/reports/eco.nets.txt"; do
    if [ ! -f "$file" ]; then
        echo "eco_held_damaged: FAIL: missing $file"
        exit 1
    fi
done
held() {
    openroad -python -no_init -no_splash -exit flow/eco_held.py "$@"
}
status=0
if held check "$database"; then
    echo "eco_held_damaged: open check passes on $database"
else
    echo "eco_held_damaged: FAIL: the open check fails on $database"
    status=1
fi
if held check "$database" cut; then
    echo "eco_held_damaged: FAIL: the open check passes with a via removed"
    status=1
else
    echo "eco_held_damaged: open check fails with a via removed, as it must"
fi
if held copytest "$database"; then
    echo "eco_held_damaged: every wire copies back equal"
else
    echo "eco_held_damaged: FAIL: the wire copy differs on $database"
    status=1
fi
if held copytest "$database" damage; then
    echo "eco_held_damaged: FAIL: the wire copy passes with an entry dropped"
    status=1
else
    echo "eco_held_damaged: wire copy fails with an entry dropped, as it must"
fi
if held markertest; then
    echo "eco_held_damaged: the marker count leaves out only the obstruction's own marker"
else
    echo "eco_held_damaged: FAIL: the marker count leaves out a marker that must count"
    status=1
fi
[ "$status" -eq 0 ] && echo "eco_held_damaged: PASS"
exit "$status"
