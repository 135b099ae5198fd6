#!/usr/bin/env bash
# Constraint read check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Take the grade's period from its level when make has not set it
if [ -z "${MAIN_PERIOD_PS:-}" ]; then
    MAIN_PERIOD_PS=$(cd "$root" && source scripts/level.sh && echo "$MAIN_PERIOD_PS") || exit 1
    export MAIN_PERIOD_PS
fi
out=${SDC_BUILD:-$root/build/constraints/tests/sdc}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "sdc_check: ok   $2"
  else
    failed=$((failed + 1))
    echo "sdc_check: FAIL $2"
  fi
}

# Generate the SRAM views
echo "sdc_check: generating the SRAM views in $out/views"
if ! python3 "$root/scripts/sram_views.py" --out "$out/views" >"$out/views.log" 2>&1; then
  cat "$out/views.log"
  echo "sdc_check: cannot generate the SRAM views"
  exit 1
fi

# Synthesize the RTL unless a netlist is given
netlist=${SDC_NETLIST:-$out/dazaifu_mac.v}
if [ -z "${SDC_NETLIST:-}" ]; then
  echo "sdc_check: synthesizing rtl/*.sv into $netlist"
  seq_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  abc_libs=""
  for group in SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120; do
    abc_libs="$abc_libs -liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz"
  done
  script="read_liberty -lib $out/views/fakeram_256x128.lib $out/views/fakeram_256x64.lib $seq_lib
read_slang --top dazaifu_mac $(ls "$root"/rtl/*.sv | tr '\n' ' ')
chformal -remove
synth -flatten -top dazaifu_mac
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQx4*
abc $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $netlist"
  if ! yosys -q -l "$out/synth.log" -p "$script" >/dev/null 2>&1; then
    tail -20 "$out/synth.log"
    echo "sdc_check: synthesis failed"
    exit 1
  fi
fi
if [ ! -s "$netlist" ]; then
  echo "sdc_check: no netlist at $netlist"
  exit 1
fi

# Read one SDC and report clean and unclocked counts
read_sdc() {
  local name=$1 file=$2 corner=$3
  shift 3
  env "$@" SDC_CORNER="$corner" SDC_VIEWS="$out/views" SDC_NETLIST="$netlist" SDC_FILE="$file" \
    SDC_WRITTEN="$out/$name.written.sdc" \
    openroad -no_init -no_splash -exit "$root/tests/cases/sdc_read.tcl" >"$out/$name.log" 2>&1
  grep "^sdc_read: result" "$out/$name.log" || echo "sdc_read: result clean=none unclocked=none"
}

# Expect a clean read with every register clocked
expect_clean() {
  local name=$1 file=$2 corner=$3 line
  shift 3
  echo "sdc_check: reading $(basename "$file") at $corner ($name)"
  line=$(read_sdc "$name" "$file" "$corner" "$@")
  if [ "$line" = "sdc_read: result clean=1 unclocked=0" ] \
    && ! grep -q -i -E "warning|error|not found" "$out/$name.log"; then
    result ok "$name reads clean, every register clocked"
  else
    grep -i -E "warning|error|not found|no active clock" "$out/$name.log" | head -10
    result fail "$name reads clean, every register clocked ($line)"
  fi
}

# Read each mode's constraints
expect_clean flow "$root/constraints/flow.sdc" SS
expect_clean flow_after_tree "$root/constraints/flow.sdc" SS SDC_AGAIN=1
expect_clean func "$root/constraints/func.sdc" SS
expect_clean func_fast "$root/constraints/func.sdc" FF
expect_clean shift "$root/constraints/shift.sdc" SS

# Hold the scan_en port at 1 in shift instead
echo "sdc_check: reading shift.sdc with the scan_en port held at 1"
printf 'source %s\nset_case_analysis 1 [get_ports scan_en]\n' "$root/constraints/shift.sdc" >"$out/shift_port_held.sdc"
line=$(read_sdc shift_port_held "$out/shift_port_held.sdc" SS)
unclocked=$(echo "$line" | sed -n 's/.*unclocked=\([0-9]*\)$/\1/p')
if [ -n "$unclocked" ] && [ "$unclocked" -gt 0 ]; then
  result ok "holding the scan_en port stops clk_scan at $unclocked register clock pins"
else
  result fail "holding the scan_en port stops clk_scan at some registers ($line)"
fi

# Drop the reset bounds from the flow constraints
echo "sdc_check: reading flow.sdc without its reset constraints"
grep -v 'reset_ports' "$root/constraints/flow.sdc" >"$out/flow_no_resets.sdc"
line=$(read_sdc flow_no_resets "$out/flow_no_resets.sdc" SS)
if cmp -s "$root/constraints/flow.sdc" "$out/flow_no_resets.sdc"; then
  result fail "flow.sdc has no reset constraints to drop"
elif [ "$line" = "sdc_read: result clean=0 unclocked=0" ] && grep -q "aresetn" "$out/flow_no_resets.log"; then
  result ok "without the reset constraints check_setup flags aresetn"
else
  result fail "without the reset constraints check_setup flags aresetn ($line)"
fi

echo "sdc_check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
