#!/usr/bin/env bash
# Cell models for netlist simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/netsim/cells}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=(asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v
  empty.v)
mkdir -p "$out"

# Check the kit's models
for file in "${kit_files[@]}"; do
  if [[ ! -f $kit_models/$file ]]; then
    echo "netsim_cells: missing kit model $kit_models/$file"
    exit 1
  fi
done

# Write one copy for each threshold flavour
# The kit ships functional models for RVT only, and every flavour has the same
# function, so the copies differ in the cell suffix alone. Sequential outputs
# get 10 ps of delay because the clock tree and the clock gates have none, and
# a flop that sees its clock a few zero-time events late would otherwise
# capture its neighbour's new value. The project's own model of
# ICGx2_ASAP7_75t_L replaces the kit's.
for flavour in R L SL; do
  target=$out/asap7_cells_$flavour.v
  echo "netsim_cells: writing $target"
  : >"$target"
  for file in "${kit_files[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
      "$kit_models/$file" |
      awk -v skip="ICGx2_ASAP7_75t_L" '
        /^module / { name = $2; sub(/[ (;].*/, "", name); dropping = (name == skip) }
        !dropping { print }
        /^endmodule/ { dropping = 0 }
      ' >>"$target"
    echo >>"$target"
  done
done

# Check the edits took hold
delayed=$(grep -c 'buf #0.01 (QN\?,' "$out/asap7_cells_L.v" || true)
if [[ $delayed -lt 20 ]]; then
  echo "netsim_cells: only $delayed sequential outputs got a delay, the kit's models have changed"
  exit 1
fi
if grep -q '^module ICGx2_ASAP7_75t_L\b' "$out/asap7_cells_L.v"; then
  echo "netsim_cells: the kit's ICGx2_ASAP7_75t_L is still in the copy"
  exit 1
fi
echo "netsim_cells: $delayed sequential cells delayed in each flavour"
