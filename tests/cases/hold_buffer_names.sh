#!/usr/bin/env bash
# Names of the buffers that hold repair inserts
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d "${TMPDIR:-/tmp}/hold_buffer_names.XXXXXX")
platform=$FLOW_HOME/platforms/asap7

# Write two flops with a skewed capture clock
cat > "$work/pair.v" <<'VERILOG'
module pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q, capture_q, clk_1, clk_2, clk_3, clk_4;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_q));
  BUFx2_ASAP7_75t_L delay_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_L delay_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_L delay_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_L delay_4 (.A(clk_3), .Y(clk_4));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_4), .D(launch_q), .QN(capture_q));
  INVx1_ASAP7_75t_L drive (.A(capture_q), .Y(q));
endmodule
VERILOG

# Place them and repair hold at FF
cat > "$work/repair.tcl" <<TCL
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*] {
  read_liberty \$lib
}
read_verilog $work/pair.v
link_design pair
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_initial_place -density 0.3
detailed_placement
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
set before [lmap inst [[ord::get_db_block] getInsts] {\$inst getName}]
repair_timing -hold -hold_margin 60
foreach inst [[ord::get_db_block] getInsts] {
  if {[\$inst getName] ni \$before} {
    puts "inserted [\$inst getName] [[\$inst getMaster] getName]"
  }
}
TCL

echo "repairing hold on two flops with OpenROAD"
openroad -no_init -no_splash -exit -threads 1 "$work/repair.tcl" > "$work/repair.log" 2>&1
inserted=$(grep -c '^inserted ' "$work/repair.log")
other=$(grep '^inserted ' "$work/repair.log" | grep -v -c -E '^inserted hold[0-9]+ ')
grep '^inserted ' "$work/repair.log" | sed 's/^/      /'
if [ "$inserted" -gt 0 ] && [ "$other" -eq 0 ]; then
    echo "ok    every one of the $inserted inserted buffers is named hold<N>"
    rm -rf "$work"
    exit 0
fi
echo "FAIL  $inserted buffers inserted, $other of them not named hold<N> (log $work/repair.log)"
exit 1
