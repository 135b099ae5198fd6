#!/usr/bin/env bash
# Model tests against broken models
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/model/mutants
status=0
mkdir -p "$work"

# Copy the model, change one line and expect the tests to fail
expect_failure() {
  local name=$1
  local before=$2
  local after=$3
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$root/model/dazaifu_model.py" "$work/$name/"
  if ! grep -qF -- "$before" "$work/$name/dazaifu_model.py"; then
    echo "model_mutants: FAIL, $name does not match the model"
    status=1
    return
  fi
  python3 - "$work/$name/dazaifu_model.py" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(before, after, 1))
PY
  if DAZAIFU_MODEL_DIR="$work/$name" python3 -m unittest "$root/tests/cases/model_test.py" >"$work/$name/run.log" 2>&1; then
    echo "model_mutants: FAIL, the tests passed $name"
    status=1
  else
    echo "model_mutants: caught $name ($(grep -E '^(FAILED|Ran)' "$work/$name/run.log" | tr '\n' ' '))"
  fi
}

cd "$root"
echo "model_mutants: checking the unchanged model"
if ! python3 -m unittest tests/cases/model_test.py >"$work/clean.log" 2>&1; then
  echo "model_mutants: FAIL, the unchanged model fails its tests"
  exit 1
fi

expect_failure order_rule_a 'kind == "A" and count_a >= count_b + 2' 'kind == "A" and count_a >= count_b + 3'
expect_failure order_rule_b 'kind == "B" and count_b >= count_a + 2' 'kind == "B" and count_b > count_a + 2'
expect_failure unknown_lane 'if lane >= lanes:' 'if lane > lanes:'
expect_failure check_order 'return "disabled"' 'return "disabled" if count_a == count_b else None'
expect_failure overlong_limit 'MAX_WORDS = 128' 'MAX_WORDS = 129'
expect_failure disabled_field '"disabled": 24,' '"disabled": 23,'
expect_failure enable_write 'enable = event.mask & lane_mask' 'enable = lane_mask'
expect_failure pairing 'pairs = zip(accepted[lane]["A"], accepted[lane]["B"])' 'pairs = zip(accepted[lane]["A"], accepted[lane]["B"][::-1])'
expect_failure fresh_column 'if row == 0 or column == row + nb:' 'if row == 0:'
expect_failure carry_width 'carry = value >> LIMB_BITS' 'carry = (value >> LIMB_BITS) & 0xF'
expect_failure compress_carry '(majority << 1) & WORD_MASK' '(majority << 1) & LIMB_MASK'
expect_failure read_lead 'read_lead: int = 3' 'read_lead: int = 2'
expect_failure row_end_write 'writes = [i + j, i + j + 1] if j == nb - 1 else [i + j]' 'writes = [i + j]'
expect_failure resolution_priority 'while not table.free(cycle, [column % BANKS]):' 'while False:'

if [ "$status" -eq 0 ]; then
  echo "model_mutants: PASS"
else
  echo "model_mutants: FAIL"
fi
exit "$status"
