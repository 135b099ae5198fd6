// Top-level smoke testbench

`timescale 1ns/1ps

module top_smoke_tb;

  parameter int LANES = 4;

  localparam real HALF_PERIOD = 0.4545;

  localparam logic [11:0] ADDRESS_CONFIG = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_INT_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_INT_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR = 12'h014;
  localparam logic [11:0] ADDRESS_PRODUCT_COUNT = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
  logic        m_axis_tready = 1'b0;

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

  logic [7:0]  scan_out;

  int          errors = 0;
  int          words_checked = 0;
  int          results_checked [4];
  logic        ignore_results = 1'b1;
  logic        check_lite_phase = 1'b0;
  int          ready_percent = 100;

  logic [63:0] expected_data [4][$];
  logic        expected_last [4][$];

  dazaifu_mac #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .aresetn        (aresetn),
    .lite_aresetn   (lite_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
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
    .lite_phase     (lite_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run the clocks
  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    lite_phase <= ~lite_phase;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  // Step to the falling edge before the next clk_lite edge
  task automatic lite_cycle();
    do begin
      @(negedge clk);
    end while (!lite_phase);
  endtask

  // Write a register
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    logic address_pending;
    logic data_pending;
    lite_cycle();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_pending = 1'b1;
    data_pending = 1'b1;
    while (address_pending || data_pending) begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_pending = 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_pending = 1'b0;
      end
      lite_cycle();
      if (!address_pending) begin
        s_axil_awvalid = 1'b0;
      end
      if (!data_pending) begin
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      lite_cycle();
    end
    response = s_axil_bresp;
    lite_cycle();
    s_axil_bready = 1'b0;
  endtask

  // Read a register
  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    lite_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      lite_cycle();
    end
    lite_cycle();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) begin
      lite_cycle();
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    lite_cycle();
    s_axil_rready = 1'b0;
  endtask

  // Check a register value and response
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (data !== value || response !== expected_response) begin
      fail($sformatf("read 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d", address, data, response, value, expected_response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe, input logic [1:0] expected_response);
    logic [1:0] response;
    lite_write(address, value, strobe, response);
    if (response !== expected_response) begin
      fail($sformatf("write 0x%03h gave resp %0d, expected %0d", address, response, expected_response));
    end
  endtask

  // Send one stream word
  task automatic send_word(input logic [63:0] data, input logic [2:0] dest, input logic last);
    s_axis_tdata = data;
    s_axis_tdest = dest;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      @(negedge clk);
    end
  endtask

  task automatic send_operand(input int lane, input logic operand, input logic [63:0] words [$]);
    for (int index = 0; index < words.size(); index++) begin
      send_word(words[index], 3'(2 * lane + int'(operand)), index == words.size() - 1);
    end
  endtask

  // Build an operand
  function automatic void make_operand(input int length, input int pattern, output logic [63:0] words [$]);
    words = {};
    for (int index = 0; index < length; index++) begin
      if (pattern == 1) begin
        words.push_back('1);
      end else begin
        words.push_back({$urandom(), $urandom()});
      end
    end
  endfunction

  // Queue the product of two operands
  // Keep at most 128 words of A, as the tile does with an overlong operand.
  task automatic expect_product(input int lane, input logic [63:0] a [$], input logic [63:0] b [$]);
    logic [31:0] a_limbs [256];
    logic [31:0] b_limbs [256];
    logic [31:0] limbs [512];
    logic [63:0] accumulate;
    int          a_words;
    int          b_words;
    a_words = a.size() > 128 ? 128 : a.size();
    b_words = b.size() > 128 ? 128 : b.size();
    for (int index = 0; index < a_words; index++) begin
      a_limbs[2 * index] = a[index][31:0];
      a_limbs[2 * index + 1] = a[index][63:32];
    end
    for (int index = 0; index < b_words; index++) begin
      b_limbs[2 * index] = b[index][31:0];
      b_limbs[2 * index + 1] = b[index][63:32];
    end
    for (int index = 0; index < 512; index++) begin
      limbs[index] = '0;
    end
    for (int i = 0; i < 2 * a_words; i++) begin
      accumulate = '0;
      for (int j = 0; j < 2 * b_words; j++) begin
        accumulate = {32'd0, limbs[i + j]} + {32'd0, accumulate[63:32]} + {32'd0, a_limbs[i]} * {32'd0, b_limbs[j]};
        limbs[i + j] = accumulate[31:0];
      end
      limbs[i + 2 * b_words] = accumulate[63:32];
    end
    for (int index = 0; index < a_words + b_words; index++) begin
      expected_data[lane].push_back({limbs[2 * index + 1], limbs[2 * index]});
      expected_last[lane].push_back(index == a_words + b_words - 1);
    end
  endtask

  // Send a product with random lengths
  task automatic send_product(input int lane, input int max_words, input int pattern);
    logic [63:0] a [$];
    logic [63:0] b [$];
    make_operand($urandom_range(1, max_words), pattern, a);
    make_operand($urandom_range(1, max_words), pattern, b);
    expect_product(lane, a, b);
    if ($urandom_range(0, 1) == 0) begin
      send_operand(lane, 1'b0, a);
      send_operand(lane, 1'b1, b);
    end else begin
      send_operand(lane, 1'b1, b);
      send_operand(lane, 1'b0, a);
    end
  endtask

  // Wait until every expected word has left
  task automatic wait_results(input int limit);
    int cycles;
    cycles = 0;
    while ((expected_data[0].size() + expected_data[1].size() + expected_data[2].size() + expected_data[3].size()) != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles == limit) begin
        fail("results did not arrive");
        return;
      end
    end
  endtask

  function automatic logic [31:0] lane_mask();
    return 32'((1 << LANES) - 1);
  endfunction

  // Take and check result words
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic [1:0]  held_id;
  logic        held_last;

  always @(negedge clk) begin
    m_axis_tready = $urandom_range(1, 100) <= ready_percent;
    if (!ignore_results) begin
      if (held_valid && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tid == held_id && m_axis_tlast == held_last)) begin
        fail("m_axis changed while it waited for tready");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (int'(m_axis_tid) >= LANES || expected_data[m_axis_tid].size() == 0) begin
          fail($sformatf("unexpected result word 0x%016h from lane %0d", m_axis_tdata, m_axis_tid));
        end else begin
          if (m_axis_tdata !== expected_data[m_axis_tid][0] || m_axis_tlast !== expected_last[m_axis_tid][0]) begin
            fail($sformatf("lane %0d word 0x%016h last %0b, expected 0x%016h last %0b", m_axis_tid, m_axis_tdata, m_axis_tlast, expected_data[m_axis_tid][0], expected_last[m_axis_tid][0]));
          end
          if (expected_last[m_axis_tid][0]) begin
            results_checked[m_axis_tid]++;
          end
          void'(expected_data[m_axis_tid].pop_front());
          void'(expected_last[m_axis_tid].pop_front());
          words_checked++;
        end
      end
    end
    held_valid = !ignore_results && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_id = m_axis_tid;
    held_last = m_axis_tlast;
  end

  // Check that the lite outputs move only on clk_lite edges
  logic        lite_edge_before = 1'b0;
  logic [39:0] lite_outputs_before;
  logic [39:0] lite_outputs;

  assign lite_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, s_axil_rdata};

  always @(negedge clk) begin
    if (check_lite_phase && !lite_edge_before && lite_outputs !== lite_outputs_before) begin
      fail("an AXI4-Lite output changed off the clk_lite edge");
    end
    lite_edge_before = lite_phase;
    lite_outputs_before = lite_outputs;
  end

  // Run the cases
  logic [31:0] value;
  logic [31:0] count;
  logic [1:0]  response;
  logic [63:0] operand_a [$];
  logic [63:0] operand_b [$];
  logic [63:0] operand_c [$];
  int          total [4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      total[lane] = 0;
      results_checked[lane] = 0;
    end

    $display("top_smoke: LANES=%0d, resetting both domains", LANES);
    repeat (20) @(negedge clk);
    aresetn = 1'b1;
    lite_aresetn = 1'b1;
    ignore_results = 1'b0;
    check_lite_phase = 1'b1;

    $display("top_smoke: register reset values and decode");
    expect_read(ADDRESS_CONFIG, 32'(LANES), OKAY);
    expect_read(ADDRESS_LANE_ENABLE, lane_mask(), OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, OKAY);
    expect_read(ADDRESS_INT_STATUS, 32'h0, OKAY);
    expect_read(ADDRESS_INT_ENABLE, 32'h0, OKAY);
    expect_read(ADDRESS_ERROR, 32'h0, OKAY);
    expect_read(ADDRESS_PRODUCT_COUNT, 32'h0, OKAY);
    expect_read(12'h018, 32'h0, SLVERR);
    expect_read(12'h0FC, 32'h0, SLVERR);
    expect_read(ADDRESS_PRODUCT_COUNT + 12'(4 * LANES), 32'h0, SLVERR);
    expect_write(12'h018, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDRESS_CONFIG + 12'h003, 32'(LANES), OKAY);
    expect_write(ADDRESS_INT_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDRESS_INT_ENABLE, 32'h0000_010F, OKAY);
    expect_write(ADDRESS_INT_ENABLE, 32'h0, 4'h1, OKAY);
    expect_read(ADDRESS_INT_ENABLE, 32'h0000_0100, OKAY);
    expect_write(ADDRESS_INT_ENABLE, 32'h0, 4'h2, OKAY);
    expect_read(ADDRESS_INT_ENABLE, 32'h0, OKAY);

    $display("top_smoke: read and write of one register on one edge");
    lite_cycle();
    s_axil_awaddr = ADDRESS_INT_ENABLE;
    s_axil_wdata = 32'h0000_0101;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDRESS_INT_ENABLE;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) begin
      fail("AXI4-Lite port not idle");
    end
    lite_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    if (!(s_axil_bvalid && s_axil_rvalid)) begin
      fail("responses missing after a joint read and write");
    end
    if (s_axil_rdata !== 32'h0) begin
      fail($sformatf("joint read gave 0x%08h, expected the old value 0", s_axil_rdata));
    end
    lite_cycle();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_read(ADDRESS_INT_ENABLE, 32'h0000_0101, OKAY);
    expect_write(ADDRESS_INT_ENABLE, 32'h0, 4'hF, OKAY);

    $display("top_smoke: products on every lane");
    ready_percent = 70;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_product(lane, 6, round == 3 ? 1 : 0);
        total[lane]++;
      end
    end
    operand_a = {64'h3};
    operand_b = {64'h3};
    expect_product(0, operand_a, operand_b);
    send_operand(0, 1'b0, operand_a);
    send_operand(0, 1'b1, operand_b);
    total[0]++;
    operand_a = {64'h0};
    operand_b = {64'hFFFF_FFFF};
    expect_product(LANES - 1, operand_a, operand_b);
    send_operand(LANES - 1, 1'b1, operand_b);
    send_operand(LANES - 1, 1'b0, operand_a);
    total[LANES - 1]++;
    wait_results(20000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (results_checked[lane] != total[lane]) begin
        fail($sformatf("lane %0d returned %0d results, expected %0d", lane, results_checked[lane], total[lane]));
      end
    end
    $display("top_smoke: %0d result words checked", words_checked);

    $display("top_smoke: counts, done bits and irq");
    repeat (16) @(negedge clk);
    expect_read(ADDRESS_STATUS, 32'h0, OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(ADDRESS_PRODUCT_COUNT + 12'(4 * lane), 32'(total[lane]), OKAY);
    end
    expect_read(ADDRESS_INT_STATUS, lane_mask(), OKAY);
    if (irq !== 1'b0) begin
      fail("irq high with every source disabled");
    end
    expect_write(ADDRESS_INT_ENABLE, 32'h1, 4'hF, OKAY);
    lite_cycle();
    if (irq !== 1'b1) begin
      fail("irq low with DONE of lane 0 set and enabled");
    end
    expect_write(ADDRESS_INT_STATUS, 32'h1, 4'hF, OKAY);
    lite_cycle();
    if (irq !== 1'b0) begin
      fail("irq high after DONE of lane 0 was cleared");
    end
    expect_read(ADDRESS_INT_STATUS, lane_mask() & ~32'h1, OKAY);
    expect_write(ADDRESS_INT_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDRESS_INT_STATUS, 32'h0, OKAY);

    $display("top_smoke: disabled lane");
    expect_write(ADDRESS_INT_ENABLE, 32'h100, 4'hF, OKAY);
    expect_write(ADDRESS_LANE_ENABLE, lane_mask() & ~32'h2, 4'hF, OKAY);
    make_operand(3, 0, operand_a);
    send_operand(1, 1'b0, operand_a);
    make_operand(2, 0, operand_a);
    make_operand(2, 0, operand_b);
    expect_product(0, operand_a, operand_b);
    send_operand(0, 1'b0, operand_a);
    send_operand(0, 1'b1, operand_b);
    total[0]++;
    wait_results(2000);
    repeat (16) @(negedge clk);
    expect_read(ADDRESS_ERROR, 32'h0200_0000, OKAY);
    if (irq !== 1'b1) begin
      fail("irq low with ERROR set and enabled");
    end
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      expect_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_read(ADDRESS_ERROR, 32'h0, OKAY);
      make_operand(1, 0, operand_a);
      repeat (repeat_index % 2) @(negedge clk);
      send_operand(1, repeat_index % 4 >= 2, operand_a);
      repeat (16) @(negedge clk);
      expect_read(ADDRESS_ERROR, 32'h0200_0000, OKAY);
    end
    expect_write(ADDRESS_LANE_ENABLE, lane_mask(), 4'hF, OKAY);
    expect_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDRESS_ERROR, 32'h0, OKAY);
    expect_read(ADDRESS_INT_STATUS, 32'h1, OKAY);
    if (irq !== 1'b0) begin
      fail("irq high after ERROR was cleared");
    end

    $display("top_smoke: order rule and overlong operand");
    make_operand(2, 0, operand_a);
    make_operand(3, 0, operand_b);
    make_operand(1, 0, operand_c);
    send_operand(2, 1'b0, operand_a);
    send_operand(2, 1'b0, operand_b);
    send_operand(2, 1'b0, operand_c);
    expect_product(2, operand_a, operand_c);
    send_operand(2, 1'b1, operand_c);
    expect_product(2, operand_b, operand_a);
    send_operand(2, 1'b1, operand_a);
    make_operand(130, 0, operand_a);
    make_operand(2, 0, operand_b);
    expect_product(0, operand_a, operand_b);
    send_operand(0, 1'b0, operand_a);
    send_operand(0, 1'b1, operand_b);
    total[0]++;
    total[2] += 2;
    wait_results(20000);
    repeat (16) @(negedge clk);
    expect_read(ADDRESS_ERROR, 32'h0000_0100 | (32'h0001_0000 << (2)), OKAY);
    expect_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'hF, OKAY);

    if (LANES < 4) begin
      $display("top_smoke: unknown lanes");
      make_operand(3, 0, operand_a);
      send_operand(3, 1'b0, operand_a);
      send_operand(3, 1'b1, operand_a);
      make_operand(1, 0, operand_a);
      make_operand(1, 0, operand_b);
      expect_product(1, operand_a, operand_b);
      send_operand(1, 1'b0, operand_a);
      send_operand(1, 1'b1, operand_b);
      total[1]++;
      wait_results(2000);
      repeat (16) @(negedge clk);
      expect_read(ADDRESS_ERROR, 32'h0000_0008, OKAY);
      expect_write(ADDRESS_ERROR, 32'h0000_0008, 4'h1, OKAY);
      expect_read(ADDRESS_ERROR, 32'h0, OKAY);
    end

    $display("top_smoke: main reset in mid-result");
    ready_percent = 30;
    for (int lane = 0; lane < LANES; lane++) begin
      send_product(lane, 8, 0);
    end
    while (!m_axis_tvalid) begin
      @(negedge clk);
    end
    aresetn = 1'b0;
    ignore_results = 1'b1;
    repeat (3) @(negedge clk);
    for (int cycle = 3; cycle < 16; cycle++) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail("stream port active in main reset");
      end
      @(negedge clk);
    end
    for (int lane = 0; lane < 4; lane++) begin
      expected_data[lane] = {};
      expected_last[lane] = {};
    end
    aresetn = 1'b1;
    ignore_results = 1'b0;
    lite_read(ADDRESS_PRODUCT_COUNT, count, response);
    make_operand(2, 0, operand_a);
    make_operand(1, 0, operand_b);
    expect_product(0, operand_a, operand_b);
    send_operand(0, 1'b0, operand_a);
    send_operand(0, 1'b1, operand_b);
    wait_results(2000);
    repeat (16) @(negedge clk);
    expect_read(ADDRESS_PRODUCT_COUNT, count + 32'h1, OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, OKAY);

    $display("top_smoke: lite reset during traffic");
    ready_percent = 100;
    expect_write(ADDRESS_INT_ENABLE, 32'h10F, 4'hF, OKAY);
    fork
      begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_product(lane, 4, 0);
        end
      end
      begin
        repeat (4) @(negedge clk);
        lite_aresetn = 1'b0;
        repeat (16) @(negedge clk);
        lite_aresetn = 1'b1;
        lite_read(ADDRESS_INT_ENABLE, value, response);
        if (value !== 32'h0 || response !== OKAY) begin
          fail($sformatf("INT_ENABLE read 0x%08h after the lite reset", value));
        end
      end
    join
    wait_results(4000);
    if (irq !== 1'b0) begin
      fail("irq high after the lite reset");
    end

    $display("top_smoke: lite reset restores every lane enable");
    expect_write(ADDRESS_LANE_ENABLE, 32'h0, 4'hF, OKAY);
    expect_read(ADDRESS_LANE_ENABLE, 32'h0, OKAY);
    @(negedge clk);
    lite_aresetn = 1'b0;
    repeat (16) @(negedge clk);
    lite_aresetn = 1'b1;
    expect_read(ADDRESS_LANE_ENABLE, lane_mask(), OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      send_product(lane, 3, 0);
    end
    wait_results(4000);
    repeat (16) @(negedge clk);
    expect_read(ADDRESS_ERROR, 32'h0, OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(ADDRESS_PRODUCT_COUNT + 12'(4 * lane), 32'h1, OKAY);
    end

    if (errors == 0) begin
      $display("top_smoke: %0d result words checked, no errors", words_checked);
      $display("BENCH PASS");
    end else begin
      $display("top_smoke: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
