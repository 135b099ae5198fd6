#!/usr/bin/env bash
# Scan chain trace and shift simulation on damaged netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
small=$root/tests/cases/scan_chains_small.v
full=${1:-}
work=${NETSIM_BUILD:-$root/build/netsim}/scan_damaged
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Write a damaged copy of a netlist with one sed edit
damage() {
  local name=$1 source=$2 edit=$3
  sed -e "$edit" "$source" >"$work/$name.v"
  if cmp -s "$work/$name.v" "$source"; then
    echo "FAIL  $name: the edit changed nothing"
    failed=$((failed + 1))
    return 1
  fi
}

# Judge one run by its exit status and a line of its log
judge() {
  local name=$1 verdict=$2 status=$3 text=$4
  if [[ $verdict == pass && $status -eq 0 ]]; then
    echo "ok    $name: passes"
    passed=$((passed + 1))
  elif [[ $verdict == fail && $status -ne 0 ]] && grep -q -- "$text" "$work/$name.log"; then
    echo "ok    $name: fails with '$text'"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected $verdict${text:+ with '$text'}, exit $status"
    grep -m 4 'ERROR\|FAIL' "$work/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Trace a netlist
expect_trace() {
  local name=$1 netlist=$2 verdict=$3 text=${4:-}
  python3 "$root/scripts/scan_chains.py" "$netlist" --plusargs "$work/$name.args" >"$work/$name.log" 2>&1
  judge "$name" "$verdict" $? "$text"
}

# Simulate a netlist against the chains of the intact one
expect_shift() {
  local name=$1 netlist=$2 chains=$3 verdict=$4 text=${5:-}
  SCAN_SHIFT_BUILD=$work/$name "$root/scripts/scan_shift_sim.sh" --chains "$chains" "$netlist" >"$work/$name.log" 2>&1
  judge "$name" "$verdict" $? "$text"
}

echo "scan_shift_damaged: intact small netlist"
expect_trace intact "$small" pass
expect_shift intact_shift "$small" "$work/intact.args" pass

echo "scan_shift_damaged: damaged links and flops, caught by the trace"
damage broken_link "$small" 's/\.SI(q0a)/.SI(floating)/' &&
  expect_trace broken_link "$work/broken_link.v" fail "chain 0 is broken after f0a"
damage fork "$small" 's/\.SI(q7a)/.SI(q6a_buffered)/' &&
  expect_trace fork "$work/fork.v" fail "chain 6 forks after f6a"
damage unchained "$small" 's/^endmodule/ SDFHx1_ASAP7_75t_L loose (.CLK(clk), .D(q3a), .SE(se_leaf_a), .SI(loose_q), .QN(loose_q));\nendmodule/' &&
  expect_trace unchained "$work/unchained.v" fail "loose is on no chain"
damage plain_flop "$small" 's/^endmodule/ DFFHQNx1_ASAP7_75t_L plain (.CLK(clk), .D(q3a), .QN(plain_q));\nendmodule/' &&
  expect_trace plain_flop "$work/plain_flop.v" fail "plain (DFFHQNx1_ASAP7_75t_L) is not a scan flop"
damage edge_order "$small" 's/SDFLx1_ASAP7_75t_L f0a/SDFHx1_ASAP7_75t_L f0a/; s/SDFHx1_ASAP7_75t_L f0b/SDFLx1_ASAP7_75t_L f0b/' &&
  expect_trace edge_order "$work/edge_order.v" fail "falling-edge f0b follows rising-edge f0a"
damage flop_enable "$small" '/ f3a /s/\.SE(se_leaf_a)/.SE(gate_off)/' &&
  expect_trace flop_enable "$work/flop_enable.v" fail "SE of f3a is not driven by scan_en"
damage gate_enable "$small" '/ lane_gate /s/\.SE(se_leaf_b)/.SE(gate_off)/' &&
  expect_trace gate_enable "$work/gate_enable.v" fail "SE of clock gate lane_gate is not driven by scan_en"
damage ungated_output "$small" 's/AND2x2_ASAP7_75t_L scan_out_gate_3 (\.A(q3a), \.B(tm_buffered),/BUFx2_ASAP7_75t_L scan_out_gate_3 (.A(q3a),/' &&
  expect_trace ungated_output "$work/ungated_output.v" fail "reaches scan_out\[3\] without the test-mode gate"
damage swapped_outputs "$small" 's/\.Y(scan_out\[4\])/.Y(swap_net)/; s/\.Y(scan_out\[5\])/.Y(scan_out[4])/; s/\.Y(swap_net)/.Y(scan_out[5])/' &&
  expect_trace swapped_outputs "$work/swapped_outputs.v" fail "chain 4 ends at scan_out\[5\]"

echo "scan_shift_damaged: damaged clocks, enables and gates, caught by the simulation"
damage no_clock "$small" '/ f6b /s/\.CLK(clk)/.CLK(gate_off)/' &&
  expect_shift no_clock "$work/no_clock.v" "$work/intact.args" fail "ERROR chain 6 cycle"
damage flop_enable_low "$small" '/ f1b /s/\.SE(se_leaf_a)/.SE(gate_off)/' &&
  expect_shift flop_enable_low "$work/flop_enable_low.v" "$work/intact.args" fail "ERROR chain 1 cycle"
damage gate_enable_low "$small" '/ lane_gate /s/\.SE(se_leaf_b)/.SE(gate_off)/' &&
  expect_shift gate_enable_low "$work/gate_enable_low.v" "$work/intact.args" fail "ERROR chain 5 cycle"
damage output_not_gated "$small" '/ scan_out_gate_0 /s/\.B(tm_buffered)/.B(se_leaf_a)/' &&
  expect_shift output_not_gated "$work/output_not_gated.v" "$work/intact.args" fail "with test_mode low"
sed -e 's/^+latency2=\(.*\)/echo "+latency2=$((\1 + 1))"/e' "$work/intact.args" >"$work/late.args"
expect_shift wrong_latency "$small" "$work/late.args" fail "ERROR chain 2 cycle"
sed -e 's/^+invert1=0/+invert1=1/; s/^+invert1=1$/+invert1=0/' "$work/intact.args" >"$work/inverted.args"
expect_shift wrong_inversion "$small" "$work/inverted.args" fail "ERROR chain 1 cycle"

# Break one link of the full netlist
if [[ -n $full ]]; then
  echo "scan_shift_damaged: full netlist $full"
  damage full_broken "$full" '0,/\.SI(scan_in\[3\])/s//.SI(floating)/' &&
    expect_trace full_broken "$work/full_broken.v" fail "chain 3 is broken after scan_in\[3\]"
fi

echo "scan_shift_damaged: $passed as expected, $failed not"
[[ $failed -eq 0 ]]
