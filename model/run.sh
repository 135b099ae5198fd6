#!/usr/bin/env bash
# Reference model run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"
cd "$root"

# Check the model against big integers
echo "model: self-test"
python3 model/dazaifu_model.py self-test | tee "$out/self_test.log"

# Run the model's unit tests
echo "model: unit tests"
python3 -m unittest -v tests/cases/model_test.py 2>&1 | tee "$out/unit_tests.log"

# Print the lane budget for the throughput case and the edges
echo "model: cycle budget"
: >"$out/budget.log"
for size in "64 64" "256 256" "62 62" "8 8" "2 2" "64 2"; do
  set -- $size
  python3 model/dazaifu_model.py budget --a-limbs "$1" --b-limbs "$2" | tee -a "$out/budget.log"
done

# Show the read lead that puts read and write-back on one bank
echo "model: cycle budget with a read lead of 2 (R + W + 1 = 4)"
python3 model/dazaifu_model.py budget --read-lead 2 | tee -a "$out/budget.log"

grep -q "budget 64x64 limbs: interval 4096 cycles" "$out/budget.log"
echo "model: PASS"
