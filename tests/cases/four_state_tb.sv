// Four-state reset testbench for the netlist

`timescale 1ps / 1ps

module four_state_tb;

  localparam int period_ps = 909;
  localparam int reset_cycles = 16;
  localparam int window_cycles = 64;
  localparam int lite_timeout = 32;

  logic        clk = 1'b0;
  logic        aresetn = 1'b0;
  logic        lite_aresetn = 1'b0;
  logic        lite_phase = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tdest = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tid;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          lanes = 3;
  int          errors = 0;
  int          cycle = 0;
  bit          checking = 1'b0;
  int          unknown_data_cycles = 0;
  int          unknown_response_cycles = 0;

  dazaifu_mac dut (.*);

  // Run the main clock
  always #(period_ps / 2) clk = ~clk;

  // Alternate lite_phase
  // It changes on the falling edge, so each rising edge of clk sees the value
  // of the cycle that the edge ends.
  always @(negedge clk) begin
    lite_phase <= ~lite_phase;
  end

  // Count rising edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report one unknown control output
  function automatic void unknown(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("four_state: ERROR cycle %0d, %s is %s", cycle, name, value);
    end
  endfunction

  // Check every control output
  // Outputs change 10 ps after a rising edge, so the falling edge sees them
  // settled.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tid)) unknown("m_axis_tid", $sformatf("%b", m_axis_tid));
      if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
      if ($isunknown(s_axil_awready)) unknown("s_axil_awready", $sformatf("%b", s_axil_awready));
      if ($isunknown(s_axil_wready)) unknown("s_axil_wready", $sformatf("%b", s_axil_wready));
      if ($isunknown(s_axil_bvalid)) unknown("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
      if ($isunknown(s_axil_arready)) unknown("s_axil_arready", $sformatf("%b", s_axil_arready));
      if ($isunknown(s_axil_rvalid)) unknown("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(m_axis_tdata)) unknown_data_cycles++;
      if ($isunknown({s_axil_rdata, s_axil_rresp, s_axil_bresp})) unknown_response_cycles++;
    end
  end

  // Wait for the next clk_lite edge
  // clk_lite rises on the clk edge that ends a cycle with lite_phase high.
  // The task returns on the falling edge after it, with the outputs settled.
  task automatic lite_edge();
    do begin
      @(posedge clk);
    end while (lite_phase !== 1'b1);
    @(negedge clk);
  endtask

  // Read one register over AXI4-Lite
  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    logic accepted;

    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      accepted = s_axil_arready;
      lite_edge();
      waited++;
    end while (accepted !== 1'b1 && waited < lite_timeout);
    s_axil_arvalid = 1'b0;
    if (accepted !== 1'b1) begin
      $display("four_state: ERROR read of 0x%03x not accepted in %0d lite cycles", address, lite_timeout);
      errors++;
      data = 'x;
      response = 'x;
      return;
    end

    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < lite_timeout) begin
      lite_edge();
      waited++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    if (s_axil_rvalid !== 1'b1) begin
      $display("four_state: ERROR no read response for 0x%03x in %0d lite cycles", address, lite_timeout);
      errors++;
    end
    lite_edge();
    s_axil_rready = 1'b0;
  endtask

  // Read a register and compare it
  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;

    lite_read(address, data, response);
    if ($isunknown(data) || $isunknown(response)) begin
      $display("four_state: ERROR %s read back %h with response %b", name, data, response);
      errors++;
    end else if (data !== expected || response !== 2'b00) begin
      $display("four_state: ERROR %s read %h response %b, expected %h OKAY", name, data, response, expected);
      errors++;
    end else begin
      $display("four_state: %s reads %h OKAY", name, data);
    end
  endtask

  initial begin
    if ($value$plusargs("lanes=%d", lanes)) begin
    end
    $display("four_state: every register starts unknown, resets low for %0d cycles of %0d ps", reset_cycles,
             period_ps);

    // Hold both resets at their minimum length
    repeat (reset_cycles) @(negedge clk);
    aresetn = 1'b1;
    lite_aresetn = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at cycle %0d, checking control outputs", cycle);

    // Let the ports settle into idle
    repeat (window_cycles) @(negedge clk);
    $display("four_state: %0d idle cycles checked", window_cycles);

    // Read three registers with known reset values
    expect_register("CONFIG", 12'h000, lanes);
    expect_register("LANE_ENABLE", 12'h004, (1 << lanes) - 1);
    expect_register("STATUS", 12'h008, 0);
    repeat (8) @(negedge clk);
    checking = 1'b0;

    // Report the data outputs
    // Data outputs may be unknown while their valid is low, so they are
    // counted and not judged.
    $display("four_state: m_axis_tdata unknown in %0d checked cycles (not judged)", unknown_data_cycles);
    $display("four_state: AXI4-Lite data or response unknown in %0d checked cycles (not judged)",
             unknown_response_cycles);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("four_state: %0d errors", errors);
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ps * (reset_cycles + window_cycles + 20 * lite_timeout));
    $display("four_state: ERROR watchdog expired");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
