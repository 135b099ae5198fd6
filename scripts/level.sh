# Settings of a sign-off level, for sourcing
# Sets LEVEL (dazaifu_mac unless given), CONFIG, DESIGN_JSON, LEVEL_BUILD,
# FLOW_BUILD_DIR, HANDOFF_DIR and MAIN_PERIOD_PS, and exports what the flow
# and the constraints read.
LEVEL=${LEVEL:-dazaifu_mac}
CONFIG=signoff/$LEVEL.toml
if [ "$LEVEL" = dazaifu_mac ]; then
    DESIGN_JSON=design.json
    LEVEL_BUILD=build
else
    DESIGN_JSON=designs/$LEVEL.json
    LEVEL_BUILD=build/$LEVEL
fi
if [ ! -f "$CONFIG" ] || [ ! -f "$DESIGN_JSON" ]; then
    echo "level $LEVEL has no $CONFIG or $DESIGN_JSON" >&2
    return 1 2>/dev/null || exit 1
fi
MAIN_PERIOD_PS=$(python3 -c 'import json, sys; print("%g" % (json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000.0))' "$DESIGN_JSON") || {
    echo "no main period in $DESIGN_JSON" >&2
    return 1 2>/dev/null || exit 1
}
FLOW_BUILD_DIR=$LEVEL_BUILD/flow
HANDOFF_DIR=$LEVEL_BUILD/handoff
FLOW_LEVEL=$LEVEL
export FLOW_LEVEL MAIN_PERIOD_PS FLOW_BUILD_DIR HANDOFF_DIR
