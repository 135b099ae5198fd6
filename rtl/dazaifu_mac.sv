// Dazaifu-MAC tile

module dazaifu_mac #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        aresetn,
  input  logic        lite_aresetn,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tdest,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tid,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,
  input  logic        lite_phase,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                   main_reset_n;
  logic                   lite_reset_n;
  logic                   main_port_reset;
  logic                   lite_port_reset;
  logic                   main_reset;
  logic                   lite_reset_delay;
  logic                   lite_reset;

  logic                   phase_sample;
  logic                   lite_enable;
  logic                   clk_lite;

  logic [LANES-1:0]       in_valid;
  logic                   in_operand;
  logic                   in_first;
  logic                   in_last;
  logic [63:0]            in_data;
  logic [LANES-1:0]       in_ready;
  logic [3:0]             unknown_lane;
  logic [LANES-1:0]       stream_pending;

  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][63:0] out_data;
  logic [LANES-1:0]       out_last;
  logic [LANES-1:0]       out_ready;
  logic [LANES-1:0]       done;
  logic [LANES-1:0]       result_pending;

  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       error_overlong;
  logic [LANES-1:0]       error_order;
  logic [LANES-1:0]       error_disabled;
  logic [31:0]            error;
  logic [LANES-1:0]       busy;

  logic [LANES-1:0]       lane_enable_lite;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       done_toggle;
  logic [31:0]            error_level;
  logic [LANES-1:0]       busy_level;

  // Tie off scan_out until scan insertion
  assign scan_out = '0;

  // Synchronize the resets
  mac_sync u_main_reset_sync (
    .clk      (clk),
    .data_in  (aresetn),
    .data_out (main_reset_n)
  );

  mac_sync u_lite_reset_sync (
    .clk      (clk),
    .data_in  (lite_aresetn),
    .data_out (lite_reset_n)
  );

  assign main_port_reset = ~main_reset_n;
  assign lite_port_reset = ~lite_reset_n;

  // Let the logic take each reset after its ports
  // The ports' ready and valid registers clear on the synchronized reset,
  // and the logic behind them takes the reset one cycle of its clock later,
  // so that no handshake completes on an edge at which that logic takes its
  // reset. clk_lite samples every other clk edge, so its delay is two
  // stages.
  always_ff @(posedge clk) begin
    main_reset <= main_port_reset;
    lite_reset_delay <= lite_port_reset;
    lite_reset <= lite_reset_delay;
  end

  // Gate clk_lite from lite_phase
  // Delay lite_phase by two registers, so that the gate passes the clk edge on
  // which the chip's 550 MHz clock rises. One register would put clk_lite one
  // main cycle out of phase. Neither register has a reset, so no reset can
  // move the phase.
  always_ff @(posedge clk) begin
    phase_sample <= lite_phase;
    lite_enable <= phase_sample;
  end

  mac_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lite)
  );

  // Register the stream input and dispatch it to the lanes
  mac_stream_in #(
    .LANES (LANES)
  ) u_stream_in (
    .clk            (clk),
    .rst            (main_reset),
    .port_rst       (main_port_reset),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .lane_enable    (lane_enable),
    .lane_valid     (in_valid),
    .lane_operand   (in_operand),
    .lane_first     (in_first),
    .lane_last      (in_last),
    .lane_data      (in_data),
    .lane_ready     (in_ready),
    .unknown_lane   (unknown_lane),
    .error_overlong (error_overlong),
    .error_order    (error_order),
    .error_disabled (error_disabled),
    .lane_pending   (stream_pending)
  );

  // Build the lanes
  // Each lane takes the main reset through a register of its own, because
  // the reset reaches thousands of flops across the tile. The lanes therefore
  // enter and leave reset one clk cycle after the stream input logic. The keep
  // attribute stops synthesis from merging the equal registers into one.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic lane_reset;

    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset <= main_reset;
    end

    mac_lane u_lane (
      .clk            (clk),
      .rst            (lane_reset),
      .scan_en        (scan_en),
      .in_valid       (in_valid[lane]),
      .in_operand     (in_operand),
      .in_first       (in_first),
      .in_last        (in_last),
      .in_data        (in_data),
      .in_ready       (in_ready[lane]),
      .out_valid      (out_valid[lane]),
      .out_data       (out_data[lane]),
      .out_last       (out_last[lane]),
      .out_ready      (out_ready[lane]),
      .busy           (lane_busy[lane])
    );
  end

  // Serve the results round-robin
  mac_result_arbiter #(
    .LANES (LANES)
  ) u_result_arbiter (
    .clk           (clk),
    .rst           (main_reset),
    .port_rst      (main_port_reset),
    .lane_valid    (out_valid),
    .lane_data     (out_data),
    .lane_last     (out_last),
    .lane_ready    (out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .done          (done),
    .lane_pending  (result_pending)
  );

  // Collect the errors in the order of the ERROR register
  always_comb begin
    error = '0;
    error[3:0] = unknown_lane;
    error[8 +: LANES] = error_overlong;
    error[16 +: LANES] = error_order;
    error[24 +: LANES] = error_disabled;
  end

  assign busy = lane_busy | stream_pending | result_pending;

  // Pass events and levels between the clocks
  mac_lite_crossing #(
    .LANES (LANES)
  ) u_lite_crossing (
    .clk              (clk),
    .main_reset       (main_reset),
    .lite_reset       (lite_reset),
    .done             (done),
    .error            (error),
    .busy             (busy),
    .lane_enable_lite (lane_enable_lite),
    .done_toggle      (done_toggle),
    .error_level      (error_level),
    .busy_level       (busy_level),
    .lane_enable      (lane_enable)
  );

  // Serve the registers on clk_lite
  mac_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk            (clk_lite),
    .rst            (lite_reset),
    .port_rst       (lite_port_reset),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .lane_enable    (lane_enable_lite),
    .done_toggle    (done_toggle),
    .error_level    (error_level),
    .busy_level     (busy_level)
  );

endmodule
