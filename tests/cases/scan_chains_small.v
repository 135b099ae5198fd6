// Small stitched netlist for the scan checks

module dazaifu_mac (clk, aresetn, lite_aresetn, s_axis_tdata, s_axis_tdest, s_axis_tlast, s_axis_tvalid,
    s_axis_tready, m_axis_tdata, m_axis_tid, m_axis_tlast, m_axis_tvalid, m_axis_tready, s_axil_awaddr,
    s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready, s_axil_bresp,
    s_axil_bvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp,
    s_axil_rvalid, s_axil_rready, irq, lite_phase, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input aresetn;
 input lite_aresetn;
 input [63:0] s_axis_tdata;
 input [2:0] s_axis_tdest;
 input s_axis_tlast;
 input s_axis_tvalid;
 output s_axis_tready;
 output [63:0] m_axis_tdata;
 output [1:0] m_axis_tid;
 output m_axis_tlast;
 output m_axis_tvalid;
 input m_axis_tready;
 input [11:0] s_axil_awaddr;
 input s_axil_awvalid;
 output s_axil_awready;
 input [31:0] s_axil_wdata;
 input [3:0] s_axil_wstrb;
 input s_axil_wvalid;
 output s_axil_wready;
 output [1:0] s_axil_bresp;
 output s_axil_bvalid;
 input s_axil_bready;
 input [11:0] s_axil_araddr;
 input s_axil_arvalid;
 output s_axil_arready;
 output [31:0] s_axil_rdata;
 output [1:0] s_axil_rresp;
 output s_axil_rvalid;
 input s_axil_rready;
 output irq;
 input lite_phase;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire se_leaf_a;
 wire se_leaf_b;
 wire tm_buffered;
 wire lane_clk;
 wire gate_off;
 wire in0_buffered;
 wire q0a;
 wire q0b;
 wire q1a;
 wire q1a_inverted;
 wire q1b;
 wire q2a;
 wire q2b;
 wire q2c;
 wire q3a;
 wire q4a;
 wire q5a;
 wire q5a_held;
 wire q5b;
 wire q6a;
 wire q6a_buffered;
 wire q6b;
 wire q7a;
 wire q7b;
 wire out7_gated;
 wire logic0;

 // Scan enable and test mode trees
 BUFx4f_ASAP7_75t_L se_leaf_a_buffer (.A(scan_en), .Y(se_leaf_a));
 BUFx4f_ASAP7_75t_L se_leaf_b_buffer (.A(scan_en), .Y(se_leaf_b));
 BUFx2_ASAP7_75t_L tm_buffer (.A(test_mode), .Y(tm_buffered));

 // Lane gate, shut in normal operation
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_off));
 ICGx2_ASAP7_75t_L lane_gate (.CLK(clk), .ENA(gate_off), .SE(se_leaf_b), .GCLK(lane_clk));

 // Chain 0: input buffer, falling then rising edge
 BUFx2_ASAP7_75t_L in0_buffer (.A(scan_in[0]), .Y(in0_buffered));
 SDFLx1_ASAP7_75t_L f0a (.CLK(clk), .D(s_axis_tdata[0]), .SE(se_leaf_a), .SI(in0_buffered), .QN(q0a));
 SDFHx1_ASAP7_75t_L f0b (.CLK(clk), .D(s_axis_tdata[1]), .SE(se_leaf_a), .SI(q0a), .QN(q0b));
 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(q0b), .B(tm_buffered), .Y(scan_out[0]));

 // Chain 1: an inverter on the link
 SDFHx1_ASAP7_75t_L f1a (.CLK(clk), .D(s_axis_tdata[2]), .SE(se_leaf_a), .SI(scan_in[1]), .QN(q1a));
 INVx1_ASAP7_75t_L link1_inverter (.A(q1a), .Y(q1a_inverted));
 SDFHx1_ASAP7_75t_L f1b (.CLK(clk), .D(q1a), .SE(se_leaf_a), .SI(q1a_inverted), .QN(q1b));
 AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(q1b), .B(test_mode), .Y(scan_out[1]));

 // Chain 2: two falling-edge flops, then a gated one
 SDFLx1_ASAP7_75t_L f2a (.CLK(clk), .D(s_axis_tdata[3]), .SE(se_leaf_a), .SI(scan_in[2]), .QN(q2a));
 SDFLx2_ASAP7_75t_SL f2b (.CLK(clk), .D(q2a), .SE(se_leaf_a), .SI(q2a), .QN(q2b));
 SDFHx1_ASAP7_75t_L f2c (.CLK(lane_clk), .D(q2b), .SE(se_leaf_b), .SI(q2b), .QN(q2c));
 AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(q2c), .B(tm_buffered), .Y(scan_out[2]));

 // Chain 3: one rising-edge flop
 SDFHx1_ASAP7_75t_L f3a (.CLK(clk), .D(s_axis_tdata[4]), .SE(se_leaf_a), .SI(scan_in[3]), .QN(q3a));
 AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(q3a), .B(tm_buffered), .Y(scan_out[3]));

 // Chain 4: one falling-edge flop
 SDFLx1_ASAP7_75t_L f4a (.CLK(clk), .D(s_axis_tdata[5]), .SE(se_leaf_a), .SI(scan_in[4]), .QN(q4a));
 AND2x2_ASAP7_75t_L scan_out_gate_4 (.A(q4a), .B(tm_buffered), .Y(scan_out[4]));

 // Chain 5: a hold buffer on a gated link
 SDFHx1_ASAP7_75t_L f5a (.CLK(lane_clk), .D(s_axis_tdata[6]), .SE(se_leaf_b), .SI(scan_in[5]), .QN(q5a));
 HB1xp67_ASAP7_75t_L link5_hold (.A(q5a), .Y(q5a_held));
 SDFHx1_ASAP7_75t_L f5b (.CLK(lane_clk), .D(q5a), .SE(se_leaf_b), .SI(q5a_held), .QN(q5b));
 AND2x2_ASAP7_75t_L scan_out_gate_5 (.A(q5b), .B(tm_buffered), .Y(scan_out[5]));

 // Chain 6: a link shared with logic and a buffer
 SDFHx1_ASAP7_75t_L f6a (.CLK(clk), .D(s_axis_tdata[7]), .SE(se_leaf_a), .SI(scan_in[6]), .QN(q6a));
 NAND2x1_ASAP7_75t_L logic6 (.A(q6a), .B(q5b), .Y(s_axis_tready));
 BUFx2_ASAP7_75t_L link6_buffer (.A(q6a), .Y(q6a_buffered));
 SDFHx1_ASAP7_75t_L f6b (.CLK(clk), .D(s_axis_tdata[8]), .SE(se_leaf_a), .SI(q6a_buffered), .QN(q6b));
 AND2x2_ASAP7_75t_L scan_out_gate_6 (.A(q6b), .B(tm_buffered), .Y(scan_out[6]));

 // Chain 7: an output buffer after the gate
 SDFHx1_ASAP7_75t_L f7a (.CLK(clk), .D(s_axis_tdata[9]), .SE(se_leaf_a), .SI(scan_in[7]), .QN(q7a));
 SDFHx1_ASAP7_75t_L f7b (.CLK(clk), .D(q7a), .SE(se_leaf_a), .SI(q7a), .QN(q7b));
 AND2x2_ASAP7_75t_L scan_out_gate_7 (.A(q7b), .B(tm_buffered), .Y(out7_gated));
 BUFx2_ASAP7_75t_L out7_buffer (.A(out7_gated), .Y(scan_out[7]));

 // Other outputs
 TIELOx1_ASAP7_75t_L output_tie (.L(logic0));
 assign irq = logic0;
 assign m_axis_tvalid = logic0;

endmodule
