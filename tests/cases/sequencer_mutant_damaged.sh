#!/usr/bin/env bash
# Sequencer mutant proof on a mutant that changes the schedule

set -u
cd "$(dirname "$0")/../.."

# Drop the whole check against the token one cycle ahead
proof_build=${PROOF_BUILD:-build/proof}
mkdir -p "$proof_build"
prefix=$(cd "$proof_build" && pwd)/sequencer
echo "sequencer_mutant_damaged: proving with every term of issue_token stuck at 0"
(cd formal && sby -f --prefix "$prefix" sequencer_mutant.sby damaged) > "$prefix.damaged.log" 2>&1
status=$?

# Expect a counterexample to the equality of the two copies
log="${prefix}_damaged/logfile.txt"
if [ "$status" -ne 0 ] && grep -q "DONE (FAIL" "$log" &&
   grep -q "failed assertion sequencer_equal\..* at sequencer_equal.sv" "$log"; then
  echo "ok    damaged: $(grep -m1 'failed assertion' "$log" | sed 's/.*summary: *//')"
  echo "sequencer_mutant_damaged: 1 passed, 0 failed"
else
  echo "FAIL  damaged: sby exit $status, expected a counterexample, see $log"
  grep "summary\|ERROR" "$log" | tail -5 | sed 's/^/      /'
  echo "sequencer_mutant_damaged: 0 passed, 1 failed"
  exit 1
fi
