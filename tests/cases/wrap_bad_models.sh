#!/usr/bin/env bash
# Wrapper testbench against wrong models
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/mul/wrap_bad
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
status=0

# Run the wrapper bench on one set of models and expect it to fail
expect_failure() {
  local name=$1
  local models=$2
  echo "wrap_bad_models: $name"
  if WRAP_BUILD=$work/$name/build WRAP_MODELS=$models "$root/tests/cases/wrap_run.sh" >"$work/$name/run.log" 2>&1; then
    echo "wrap_bad_models: FAIL, the bench passed $name"
    status=1
  else
    grep -m 3 "FAIL\|expected\|new value" "$work/$name/run.log" | sed 's/^/    /'
    echo "wrap_bad_models: caught $name"
  fi
}

# Make one model folder with a single file changed
variant() {
  local name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name/models"
  cp "$root"/sim/*.sv "$work/$name/models/"
}

# Edit one model and stop if the edit matched nothing
mutate() {
  local file=$1
  local expression=$2
  sed -i "$expression" "$file"
  if cmp -s "$file" "$root/sim/$(basename "$file")"; then
    echo "wrap_bad_models: FAIL, the edit '$expression' changed nothing"
    exit 1
  fi
}

# Use the kit's SRAM models, whose writes OR into the word
variant kit_or_write
cp "$kit_verilog/fakeram_256x64.v" "$work/kit_or_write/models/fakeram_256x64.sv"
cp "$kit_verilog/fakeram_256x128.v" "$work/kit_or_write/models/fakeram_256x128.sv"
expect_failure kit_or_write "$work/kit_or_write/models"

# Return the new word on a write
variant read_new
mutate "$work/read_new/models/fakeram_256x64.sv" 's/rd_out <= memory\[addr_in\];/rd_out <= we_in ? wd_in : memory[addr_in];/'
expect_failure read_new "$work/read_new/models"

# Gate without the latch
variant gate_no_latch
mutate "$work/gate_no_latch/models/ICGx2_ASAP7_75t_L.sv" 's/assign GCLK = CLK & latched;/assign GCLK = CLK \& (ENA | SE);/'
expect_failure gate_no_latch "$work/gate_no_latch/models"

# Gate that ignores the test enable
variant gate_no_test
mutate "$work/gate_no_test/models/ICGx2_ASAP7_75t_L.sv" 's/latched = ENA | SE;/latched = ENA;/'
expect_failure gate_no_test "$work/gate_no_test/models"

if [ $status -eq 0 ]; then
  echo "wrap_bad_models: PASS, every wrong model was caught"
fi
exit $status
