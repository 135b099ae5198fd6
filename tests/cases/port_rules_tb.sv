// Port rule testbench: operand checks at the handshake and handshakes around each reset

`timescale 1ns/1ps

module port_rules_tb #(
  parameter int LANES = 3
);

  // Tile ports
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dazaifu_mac #(.LANES(LANES)) dut (.*);

  // Register map
  localparam logic [11:0] ADDR_CONFIG = 12'h000;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_PRODUCT_COUNT = 12'h100;
  localparam logic [3:0]  ALL_LANES = 4'((1 << LANES) - 1);

  // ERROR bit positions
  localparam int ERROR_UNKNOWN = 0;
  localparam int ERROR_ORDER = 16;
  localparam int ERROR_DISABLED = 24;

  // Latencies in clk cycles
  // EVENT_LATENCY is 4 clk_lite cycles. A port behind a reset input that
  // falls after edge F is shut from edge F + 7 until edge F + length + 1.
  // The lanes may see the old LANE_ENABLE for LITE_RESET_WINDOW edges after
  // lite_aresetn falls. An event within CROSSING_WINDOW before a lite reset,
  // or LITE_SETTLE after it, may or may not be recorded. The interface gives
  // no figure for these three, so they are generous.
  localparam int EVENT_LATENCY = 8;
  localparam int ENABLE_LATENCY = 4;
  localparam int PORT_STOP = 7;
  localparam int LITE_RESET_WINDOW = 12;
  localparam int LITE_SETTLE = 12;
  localparam int CROSSING_WINDOW = 32;
  localparam int RESET_LENGTH = 16;

  // Run control
  string case_name = "kept_operand";
  int    offset = 0;
  int    seed = 1;
  int    max_cycles = 30000;
  int    error_count = 0;

  // Cycles from a LANE_ENABLE write to the next operand
  // Below ENABLE_LATENCY an operand can arrive inside the change, which the
  // bench must reject, so only the damaged-input test sets it that low.
  int    enable_wait = 8;

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, case_name, message);
  endfunction

  function automatic void report_error(string message);
    error_count = error_count + 1;
    $display("ERROR [%0d] %s: %s", cycle, case_name, message);
    if (error_count >= 50) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Clocks
  // clk rises on edge number `cycle`, and clk_lite on the even edges, which
  // follow the main cycles with lite_phase high. Monitors sample on strobe,
  // in the low phase before the next edge. Drivers move inputs on the falling
  // edge, and the stream and ready drivers a little after it, so that a
  // test step taken on a falling edge is seen by them in the same cycle.
  int      cycle = 0;
  logic    strobe = 1'b0;
  realtime lite_edge_time = 0.0;

  initial begin : clock_source
    forever begin
      #0.227;
      strobe = 1'b1;
      #0.228;
      strobe = 1'b0;
      cycle = cycle + 1;
      if (cycle % 2 == 0) begin
        lite_edge_time = $realtime;
      end
      clk = 1'b1;
      if (cycle > max_cycles) begin
        report_error($sformatf("watchdog expired after %0d cycles", max_cycles));
        finish_run();
      end
      #0.454;
      clk = 1'b0;
      lite_phase = ((cycle + 1) % 2 == 0);
    end
  end

  function automatic bit lite_edge_next();
    return (cycle + 1) % 2 == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for the falling edge after edge edge_number
  task automatic wait_until(int edge_number);
    while (cycle < edge_number) begin
      @(negedge clk);
    end
  endtask

  // Confirm the bench's view of clk_lite
  always @(posedge dut.clk_lite) begin
    if (cycle > 4 && cycle % 2 != 0) begin
      report_error($sformatf("bench: clk_lite rose on odd edge %0d", cycle));
    end
  end

  // Random data from a xorshift generator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Reference product, schoolbook on 32-bit limbs
  logic [63:0] product_words[$];

  function automatic void multiply(input logic [63:0] a_words[$], input logic [63:0] b_words[$]);
    logic [31:0] a_limbs[256];
    logic [31:0] b_limbs[256];
    logic [31:0] result_limbs[512];
    int a_count;
    int b_count;
    a_count = 2 * a_words.size();
    b_count = 2 * b_words.size();
    foreach (a_words[k]) begin
      a_limbs[2 * k] = a_words[k][31:0];
      a_limbs[2 * k + 1] = a_words[k][63:32];
    end
    foreach (b_words[k]) begin
      b_limbs[2 * k] = b_words[k][31:0];
      b_limbs[2 * k + 1] = b_words[k][63:32];
    end
    for (int k = 0; k < a_count + b_count; k++) begin
      result_limbs[k] = '0;
    end
    for (int i = 0; i < a_count; i++) begin
      logic [63:0] carry;
      carry = '0;
      for (int j = 0; j < b_count; j++) begin
        logic [63:0] sum;
        sum = {32'h0, a_limbs[i]} * {32'h0, b_limbs[j]} + {32'h0, result_limbs[i + j]} + carry;
        result_limbs[i + j] = sum[31:0];
        carry = {32'h0, sum[63:32]};
      end
      result_limbs[i + b_count] = carry[31:0];
    end
    product_words.delete();
    for (int k = 0; k < (a_count + b_count) / 2; k++) begin
      product_words.push_back({result_limbs[2 * k + 1], result_limbs[2 * k]});
    end
  endfunction

  // Stream words queued for s_axis
  typedef struct {
    logic [63:0] data;
    logic [2:0]  dest;
    bit          last;
    int          id;
  } stream_word_t;

  stream_word_t word_queue[$];
  stream_word_t word_shown;
  bit           word_presented = 1'b0;
  int           next_word_id = 0;
  int           taken_edge[int];

  // Queue an operand and return the id of its first word
  function automatic int send_operand(int lane_field, int kind, int words);
    stream_word_t word;
    int first_id;
    first_id = next_word_id;
    for (int k = 0; k < words; k++) begin
      word.data = random64();
      word.dest = {lane_field[1:0], kind[0]};
      word.last = (k == words - 1);
      word.id = next_word_id;
      next_word_id = next_word_id + 1;
      word_queue.push_back(word);
    end
    return first_id;
  endfunction

  function automatic bit word_taken(int id);
    return taken_edge.exists(id);
  endfunction

  // Drop the word on the port and every queued word
  function automatic void stream_abandon();
    word_queue.delete();
    word_presented = 1'b0;
  endfunction

  always @(negedge clk) begin : stream_driver
    #0.05;
    if (!word_presented && word_queue.size() > 0) begin
      word_shown = word_queue.pop_front();
      word_presented = 1'b1;
    end
    s_axis_tvalid = word_presented;
    s_axis_tdata = word_presented ? word_shown.data : '0;
    s_axis_tdest = word_presented ? word_shown.dest : '0;
    s_axis_tlast = word_presented ? word_shown.last : 1'b0;
  end

  // Result ready, set by the cases
  bit result_ready = 1'b1;

  always @(negedge clk) begin : ready_driver
    #0.05;
    m_axis_tready = result_ready;
  end

  // Reset inputs and their edges
  int main_fall_edge = 0;
  int main_release_edge = -1000;
  int lite_fall_edge = 0;
  int lite_release_edge = -1000;

  // Pulse a reset input from the current falling edge
  task automatic main_reset_pulse(int length);
    aresetn = 1'b0;
    main_fall_edge = cycle;
    note($sformatf("aresetn falls after edge %0d", cycle));
    wait_cycles(length);
    aresetn = 1'b1;
    main_release_edge = cycle;
    clear_stream_model();
    note($sformatf("aresetn rises after edge %0d", cycle));
  endtask

  task automatic lite_reset_pulse(int length);
    lite_aresetn = 1'b0;
    lite_fall_edge = cycle;
    enable_change(cycle, cycle + LITE_RESET_WINDOW, ALL_LANES);
    lane_enable_register = 32'(ALL_LANES);
    note($sformatf("lite_aresetn falls after edge %0d", cycle));
    wait_cycles(length);
    lite_aresetn = 1'b1;
    lite_release_edge = cycle;
    note($sformatf("lite_aresetn rises after edge %0d", cycle));
  endtask

  // Hold both resets and release them together
  task automatic start_tile();
    wait_cycles(RESET_LENGTH + 4);
    aresetn = 1'b1;
    lite_aresetn = 1'b1;
    main_release_edge = cycle;
    lite_release_edge = cycle;
    wait_cycles(20);
  endtask

  function automatic bit main_port_quiet_edge(int edge_number);
    return reset_window(edge_number, main_fall_edge, main_release_edge);
  endfunction

  function automatic bit lite_port_quiet_edge(int edge_number);
    return reset_window(edge_number, lite_fall_edge, lite_release_edge);
  endfunction

  // Tell whether a port must be shut on an edge, given the reset input's
  // last fall and rise
  function automatic bit reset_window(int edge_number, int fall_edge, int release_edge);
    if (release_edge > fall_edge) begin
      return edge_number >= fall_edge + PORT_STOP && edge_number <= release_edge + 1;
    end
    return edge_number >= fall_edge + PORT_STOP;
  endfunction

  // LANE_ENABLE as the lanes see it
  // Each change lists the last edge of the old value and the first edge of
  // the new one. Between them either value is allowed.
  int          enable_old_until[$];
  int          enable_new_from[$];
  logic [3:0]  enable_value[$];
  logic [31:0] lane_enable_register = 32'(ALL_LANES);

  function automatic void enable_change(int old_until, int new_from, logic [3:0] value);
    enable_old_until.push_back(old_until);
    enable_new_from.push_back(new_from);
    enable_value.push_back(value);
  endfunction

  // Return 1 or 0, or -1 where the interface leaves it open
  function automatic int lane_enabled(int lane, int edge_number);
    logic [3:0] value;
    value = ALL_LANES;
    foreach (enable_value[k]) begin
      if (edge_number >= enable_new_from[k]) begin
        value = enable_value[k];
      end else if (edge_number > enable_old_until[k] && value[lane] != enable_value[k][lane]) begin
        return -1;
      end
    end
    return int'(value[lane]);
  endfunction

  // Pairing model
  logic [63:0] a_store[4][$];
  logic [63:0] b_store[4][$];
  int          a_lengths[4][$];
  int          b_lengths[4][$];
  int          accepted_a[4];
  int          accepted_b[4];
  logic [63:0] expected_words[4][$];
  int          expected_lengths[4][$];
  bit          operand_open = 1'b0;
  bit          operand_dropped = 1'b0;
  int          operand_lane = 0;
  int          operand_kind = 0;
  logic [63:0] operand_words[$];

  // Event edges for ERROR bits and for DONE and PRODUCT_COUNT
  int error_edges[32][$];
  int done_edges[4][$];

  function automatic void clear_stream_model();
    for (int lane = 0; lane < 4; lane++) begin
      a_store[lane].delete();
      b_store[lane].delete();
      a_lengths[lane].delete();
      b_lengths[lane].delete();
      expected_words[lane].delete();
      expected_lengths[lane].delete();
      accepted_a[lane] = 0;
      accepted_b[lane] = 0;
    end
    operand_open = 1'b0;
    operand_words.delete();
    receive_lane = -1;
  endfunction

  function automatic void pair_operands(int lane);
    logic [63:0] a_words[$];
    logic [63:0] b_words[$];
    int a_length;
    int b_length;
    while (a_lengths[lane].size() > 0 && b_lengths[lane].size() > 0) begin
      a_length = a_lengths[lane].pop_front();
      b_length = b_lengths[lane].pop_front();
      a_words.delete();
      b_words.delete();
      for (int k = 0; k < a_length; k++) begin
        a_words.push_back(a_store[lane].pop_front());
      end
      for (int k = 0; k < b_length; k++) begin
        b_words.push_back(b_store[lane].pop_front());
      end
      multiply(a_words, b_words);
      foreach (product_words[k]) begin
        expected_words[lane].push_back(product_words[k]);
      end
      expected_lengths[lane].push_back(a_length + b_length);
    end
  endfunction

  // Judge an operand on its first word and store it at its last
  function automatic void model_stream_word(int edge_number, logic [63:0] data, logic [2:0] dest, bit last);
    int enabled;
    if (!operand_open) begin
      operand_open = 1'b1;
      operand_lane = int'(dest[2:1]);
      operand_kind = int'(dest[0]);
      operand_words.delete();
      operand_dropped = 1'b1;
      if (operand_lane >= LANES) begin
        error_edges[ERROR_UNKNOWN + operand_lane].push_back(edge_number);
      end else begin
        enabled = lane_enabled(operand_lane, edge_number);
        if (enabled < 0) begin
          report_error($sformatf("bench: operand for lane %0d arrives on edge %0d, inside a LANE_ENABLE change", operand_lane, edge_number));
        end
        if (enabled == 0) begin
          error_edges[ERROR_DISABLED + operand_lane].push_back(edge_number);
        end else if (operand_kind == 0 && accepted_a[operand_lane] >= accepted_b[operand_lane] + 2) begin
          error_edges[ERROR_ORDER + operand_lane].push_back(edge_number);
        end else if (operand_kind == 1 && accepted_b[operand_lane] >= accepted_a[operand_lane] + 2) begin
          error_edges[ERROR_ORDER + operand_lane].push_back(edge_number);
        end else begin
          operand_dropped = 1'b0;
          if (operand_kind == 0) begin
            accepted_a[operand_lane] = accepted_a[operand_lane] + 1;
          end else begin
            accepted_b[operand_lane] = accepted_b[operand_lane] + 1;
          end
        end
      end
    end
    if (!operand_dropped) begin
      operand_words.push_back(data);
    end
    if (last) begin
      operand_open = 1'b0;
      if (!operand_dropped) begin
        foreach (operand_words[k]) begin
          if (operand_kind == 0) begin
            a_store[operand_lane].push_back(operand_words[k]);
          end else begin
            b_store[operand_lane].push_back(operand_words[k]);
          end
        end
        if (operand_kind == 0) begin
          a_lengths[operand_lane].push_back(operand_words.size());
        end else begin
          b_lengths[operand_lane].push_back(operand_words.size());
        end
        pair_operands(operand_lane);
      end
    end
  endfunction

  // Result receiver
  int receive_lane = -1;
  int receive_index = 0;
  int results_received[4];
  int result_first_edge[4][$];
  int last_result_edge = -1;

  function automatic void receive_word(int edge_number);
    int lane;
    int length;
    logic [63:0] expected;
    lane = int'(m_axis_tid);

    // Open a result, or continue the one in progress
    if (receive_lane < 0) begin
      if (lane >= LANES || expected_lengths[lane].size() == 0) begin
        report_error($sformatf("stray result word 0x%016h with m_axis_tid %0d", m_axis_tdata, lane));
        return;
      end
      receive_lane = lane;
      receive_index = 0;
      result_first_edge[lane].push_back(edge_number);
    end else if (lane != receive_lane) begin
      report_error($sformatf("word of lane %0d inside a result of lane %0d", lane, receive_lane));
      return;
    end

    // Compare the word and its tlast
    length = expected_lengths[lane][0];
    expected = expected_words[lane].pop_front();
    if (m_axis_tdata !== expected) begin
      report_error($sformatf("lane %0d result %0d word %0d of %0d: got 0x%016h, expected 0x%016h",
                             lane, results_received[lane], receive_index, length, m_axis_tdata, expected));
    end
    if (m_axis_tlast !== (receive_index == length - 1)) begin
      report_error($sformatf("lane %0d result %0d word %0d of %0d: m_axis_tlast %0d",
                             lane, results_received[lane], receive_index, length, m_axis_tlast));
    end
    receive_index = receive_index + 1;

    // Close the result on its last word
    if (receive_index == length) begin
      void'(expected_lengths[lane].pop_front());
      results_received[lane] = results_received[lane] + 1;
      done_edges[lane].push_back(edge_number);
      last_result_edge = edge_number;
      receive_lane = -1;
      note($sformatf("lane %0d result %0d complete on edge %0d", lane, results_received[lane] - 1, edge_number));
    end
  endfunction

  // Port monitor
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  logic [1:0]  previous_id = '0;
  bit          previous_last = 1'b0;
  int          stream_handshakes = 0;
  int          result_handshakes = 0;
  int          lite_handshake_edges[5][$];
  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W = 1;
  localparam int CHANNEL_B = 2;
  localparam int CHANNEL_AR = 3;
  localparam int CHANNEL_R = 4;
  string       channel_names[5] = '{"AW", "W", "B", "AR", "R"};

  always @(posedge strobe) begin : monitor
    int edge_number;
    bit stream_reset;
    bit result_reset;
    bit lite_reset;
    bit lite_handshake[5];
    edge_number = cycle + 1;
    stream_reset = dut.u_stream_in.rst;
    result_reset = dut.u_result_arbiter.rst;
    lite_reset = dut.u_regfile.rst;

    // Take a stream word
    if (s_axis_tvalid && s_axis_tready) begin
      stream_handshakes = stream_handshakes + 1;
      if (stream_reset) begin
        report_error($sformatf("s_axis handshake on edge %0d with u_stream_in.rst high", edge_number));
      end
      if (main_port_quiet_edge(edge_number)) begin
        report_error($sformatf("s_axis handshake on edge %0d, inside main reset", edge_number));
      end
      taken_edge[word_shown.id] = edge_number;
      word_presented = 1'b0;
      if (aresetn) begin
        model_stream_word(edge_number, word_shown.data, word_shown.dest, word_shown.last);
      end
    end

    // Take a result word
    if (m_axis_tvalid && m_axis_tready) begin
      result_handshakes = result_handshakes + 1;
      if (result_reset) begin
        report_error($sformatf("m_axis handshake on edge %0d with u_result_arbiter.rst high (tlast %0d)", edge_number, m_axis_tlast));
      end
      if (main_port_quiet_edge(edge_number)) begin
        report_error($sformatf("m_axis handshake on edge %0d, inside main reset", edge_number));
      end
      receive_word(edge_number);
    end

    // Keep the result stable until it is taken
    if (aresetn && cycle > main_release_edge + 4 && previous_valid && !previous_ready) begin
      if (!m_axis_tvalid) begin
        report_error("m_axis_tvalid dropped before m_axis_tready");
      end else if (m_axis_tdata !== previous_data || m_axis_tid !== previous_id || m_axis_tlast !== previous_last) begin
        report_error("m_axis_tdata, m_axis_tid or m_axis_tlast changed before m_axis_tready");
      end
    end
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_id = m_axis_tid;
    previous_last = m_axis_tlast;

    // Shut the stream ports in main reset
    if (main_port_quiet_edge(edge_number) && (s_axis_tready || m_axis_tvalid)) begin
      report_error($sformatf("s_axis_tready %0d and m_axis_tvalid %0d before edge %0d, inside main reset", s_axis_tready, m_axis_tvalid, edge_number));
    end

    // Check the register port handshakes on clk_lite edges
    if (lite_edge_next()) begin
      lite_handshake[CHANNEL_AW] = s_axil_awvalid && s_axil_awready;
      lite_handshake[CHANNEL_W] = s_axil_wvalid && s_axil_wready;
      lite_handshake[CHANNEL_B] = s_axil_bvalid && s_axil_bready;
      lite_handshake[CHANNEL_AR] = s_axil_arvalid && s_axil_arready;
      lite_handshake[CHANNEL_R] = s_axil_rvalid && s_axil_rready;
      for (int channel = 0; channel < 5; channel++) begin
        if (lite_handshake[channel]) begin
          lite_handshake_edges[channel].push_back(edge_number);
          if (lite_reset) begin
            report_error($sformatf("%s handshake on clk_lite edge %0d with u_regfile.rst high", channel_names[channel], edge_number));
          end
          if (lite_port_quiet_edge(edge_number)) begin
            report_error($sformatf("%s handshake on clk_lite edge %0d, inside lite reset", channel_names[channel], edge_number));
          end
        end
      end
      if (lite_port_quiet_edge(edge_number) && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq)) begin
        report_error($sformatf("register port not shut before edge %0d, inside lite reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d",
                               edge_number, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
      end
    end
  end

  // Let the register outputs and irq move only on clk_lite edges
  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready
           or s_axil_rvalid or s_axil_rdata or s_axil_rresp or irq) begin
    if (cycle > 4 && $realtime != lite_edge_time) begin
      report_error($sformatf("AXI4-Lite output or irq changed at %0.3f ns, off the clk_lite edge at %0.3f ns", $realtime, lite_edge_time));
    end
  end

  // Register access, driven after a clk_lite edge and sampled before the next
  task automatic lite_drive_point();
    @(negedge clk);
    while (cycle % 2 != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic lite_sample_point();
    do begin
      @(posedge strobe);
    end while (!lite_edge_next());
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output int bvalid_edge);
    bit address_done;
    bit data_done;
    bit completed;
    int start;
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    bvalid_edge = -1;
    start = cycle;
    lite_drive_point();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!completed) begin
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_bready = address_done && data_done;
      lite_sample_point();
      if (s_axil_bvalid && bvalid_edge < 0) begin
        bvalid_edge = cycle - 1;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        completed = 1'b1;
        if (s_axil_bresp != 2'b00) begin
          report_error($sformatf("write to 0x%03h returned response %0d", address, s_axil_bresp));
        end
      end
      if (cycle - start > 200) begin
        report_error($sformatf("write to 0x%03h got no response", address));
        break;
      end
      lite_drive_point();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (address == ADDR_LANE_ENABLE && completed) begin
      lane_enable_register = data & 32'(ALL_LANES);
      enable_change(bvalid_edge, bvalid_edge + ENABLE_LATENCY, data[3:0] & ALL_LANES);
      note($sformatf("LANE_ENABLE 0x%01h performed, bvalid on edge %0d", data[3:0] & ALL_LANES, bvalid_edge));
    end
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output int address_edge);
    bit address_done;
    bit completed;
    int start;
    address_done = 1'b0;
    completed = 1'b0;
    address_edge = -1;
    data = '0;
    start = cycle;
    lite_drive_point();
    s_axil_araddr = address;
    while (!completed) begin
      s_axil_arvalid = !address_done;
      s_axil_rready = address_done;
      lite_sample_point();
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        address_edge = cycle + 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        completed = 1'b1;
        data = s_axil_rdata;
        if (s_axil_rresp != 2'b00) begin
          report_error($sformatf("read of 0x%03h returned response %0d", address, s_axil_rresp));
        end
      end
      if (cycle - start > 200) begin
        report_error($sformatf("read of 0x%03h got no response", address));
        break;
      end
      lite_drive_point();
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Judge an event for a read whose address is accepted on read_edge:
  // 2 it must be recorded, 1 it may be, 0 it must not be. An event shortly
  // before a lite reset may still be seen after it.
  function automatic int event_state(int event_edge, int read_edge);
    if (event_edge < lite_fall_edge - CROSSING_WINDOW) begin
      return 0;
    end
    if (event_edge <= lite_release_edge + LITE_SETTLE || read_edge <= event_edge + EVENT_LATENCY) begin
      return 1;
    end
    return 2;
  endfunction

  task automatic expected_error(int read_edge, output logic [31:0] must, output logic [31:0] may);
    int state;
    must = '0;
    may = '0;
    for (int index = 0; index < 32; index++) begin
      foreach (error_edges[index][k]) begin
        state = event_state(error_edges[index][k], read_edge);
        may[index] = may[index] | (state > 0);
        must[index] = must[index] | (state == 2);
      end
    end
  endtask

  // Read ERROR and compare it with the events so far
  task automatic check_error(string where, output logic [31:0] data);
    int read_edge;
    logic [31:0] must;
    logic [31:0] may;
    lite_read(ADDR_ERROR, data, read_edge);
    expected_error(read_edge, must, may);
    note($sformatf("%s: ERROR 0x%08h, address accepted on edge %0d", where, data, read_edge));
    if ((data & ~may) != 0 || (~data & must) != 0) begin
      report_error($sformatf("%s: ERROR read 0x%08h on edge %0d, expected 0x%08h (bits 0x%08h may also be set)",
                             where, data, read_edge, must, may & ~must));
    end
  endtask

  // Compare every register that the events set
  task automatic check_registers(string where);
    logic [31:0] error_data;
    logic [31:0] data;
    int read_edge;
    int count_must;
    int count_may;
    int state;
    logic [3:0] done_must;
    logic [3:0] done_may;
    logic [3:0] busy;

    check_error(where, error_data);

    // Compare PRODUCT_COUNT and collect DONE
    done_must = '0;
    done_may = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lite_read(ADDR_PRODUCT_COUNT + 12'(4 * lane), data, read_edge);
      count_must = 0;
      count_may = 0;
      foreach (done_edges[lane][k]) begin
        state = event_state(done_edges[lane][k], read_edge);
        count_may = count_may + (state > 0 ? 1 : 0);
        count_must = count_must + (state == 2 ? 1 : 0);
      end
      done_must[lane] = count_must > 0;
      done_may[lane] = count_may > 0;
      if (int'(data) < count_must || int'(data) > count_may) begin
        report_error($sformatf("%s: PRODUCT_COUNT[%0d] read %0d, expected %0d to %0d", where, lane, data, count_must, count_may));
      end
    end

    // Compare DONE and the ERROR summary
    lite_read(ADDR_INT_STATUS, data, read_edge);
    if ((data[3:0] & ~done_may) != 0 || (~data[3:0] & done_must) != 0) begin
      report_error($sformatf("%s: INT_STATUS read 0x%08h, expected DONE 0x%01h (0x%01h may also be set)", where, data, done_must, done_may & ~done_must));
    end
    if (data[8] != (error_data != 0)) begin
      report_error($sformatf("%s: INT_STATUS[8] is %0d with ERROR 0x%08h", where, data[8], error_data));
    end

    // Compare LANE_ENABLE and STATUS
    lite_read(ADDR_LANE_ENABLE, data, read_edge);
    if (data != lane_enable_register) begin
      report_error($sformatf("%s: LANE_ENABLE read 0x%08h, expected 0x%08h", where, data, lane_enable_register));
    end
    busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      busy[lane] = a_lengths[lane].size() > 0 || b_lengths[lane].size() > 0 || expected_lengths[lane].size() > 0;
    end
    lite_read(ADDR_STATUS, data, read_edge);
    if (data != 32'(busy)) begin
      report_error($sformatf("%s: STATUS read 0x%08h, expected 0x%08h", where, data, busy));
    end
  endtask

  function automatic int results_outstanding();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total = total + expected_lengths[lane].size();
    end
    return total;
  endfunction

  // Wait for the queued words and every expected result
  task automatic drain(int limit);
    int start;
    start = cycle;
    while (word_queue.size() > 0 || word_presented || results_outstanding() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (expected_lengths[lane].size() > 0) begin
            report_error($sformatf("lane %0d: %0d results never came, first is result %0d",
                                   lane, expected_lengths[lane].size(), results_received[lane]));
          end
        end
        if (word_queue.size() > 0 || word_presented) begin
          report_error($sformatf("%0d stream words never taken", word_queue.size() + (word_presented ? 1 : 0)));
        end
        break;
      end
    end
    wait_cycles(2 * EVENT_LATENCY);
  endtask

  task automatic wait_taken(int id, int limit, string what);
    int start;
    start = cycle;
    while (!word_taken(id)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("scenario: %s not taken within %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  function automatic void expect_results(int lane, int count);
    if (results_received[lane] != count) begin
      report_error($sformatf("lane %0d sent %0d results, expected %0d", lane, results_received[lane], count));
    end
  endfunction

  // Read ERROR until a bit appears, to report how late it is
  task automatic watch_error_bit(int bit_index, int event_edge, int limit);
    logic [31:0] data;
    int read_edge;
    while (cycle - event_edge < limit) begin
      wait_cycles(32);
      lite_read(ADDR_ERROR, data, read_edge);
      if (data[bit_index]) begin
        note($sformatf("ERROR bit %0d first read set with the address on edge %0d, %0d cycles after the event", bit_index, read_edge, read_edge - event_edge));
        return;
      end
    end
    note($sformatf("ERROR bit %0d still clear %0d cycles after the event", bit_index, limit));
  endtask

  // Check that an error bit is set once its latency has passed
  task automatic check_error_latency(int bit_index, int event_edge);
    logic [31:0] data;
    bit late;
    late = 1'b0;
    wait_until(event_edge + EVENT_LATENCY - 1);
    check_error($sformatf("first read after edge %0d + %0d", event_edge, EVENT_LATENCY), data);
    late = late | !data[bit_index];
    wait_until(event_edge + 24);
    check_error($sformatf("read after edge %0d + 25", event_edge), data);
    late = late | !data[bit_index];
    if (late) begin
      watch_error_bit(bit_index, event_edge, 5000);
    end
  endtask

  function automatic logic [31:0] enable_all_but(int lane);
    logic [31:0] value;
    value = 32'(ALL_LANES);
    value[lane] = 1'b0;
    return value;
  endfunction

  // Lane of the long product and the other lane
  int lane_long = LANES - 1;
  int lane_other = 0;

  // Fill lane_long with a long product 0 and a one-word product 1, then
  // queue A2, which waits for half 0 of the A buffer
  function automatic int queue_long_products(int a2_words);
    void'(send_operand(lane_long, 0, 24));
    void'(send_operand(lane_long, 1, 24));
    void'(send_operand(lane_long, 0, 1));
    void'(send_operand(lane_long, 1, 1));
    return send_operand(lane_long, 0, a2_words);
  endfunction

  // Check that a word went in while product 0 of lane_long still held half 0
  function automatic void expect_waiting(int edge_number, string what);
    if (result_first_edge[lane_long].size() > 0 && result_first_edge[lane_long][0] <= edge_number) begin
      report_error($sformatf("scenario: %s on edge %0d, after product 0 of lane %0d began to leave", what, edge_number, lane_long));
    end
  endfunction

  // A kept operand that is still waiting must not be dropped
  task automatic run_kept_operand();
    int a2_first;
    int bvalid_edge;
    int t_edge;

    // Queue products 0 and 1 and a five-word A2
    a2_first = queue_long_products(5);
    wait_taken(a2_first, 1000, "first word of A2");
    t_edge = taken_edge[a2_first];
    note($sformatf("first word of A2 taken on edge %0d", t_edge));

    // Clear the lane's enable while A2 waits
    wait_until(t_edge + 19);
    lite_write(ADDR_LANE_ENABLE, enable_all_but(lane_long), bvalid_edge);
    note($sformatf("LANE_ENABLE written %0d cycles after A2 arrived", bvalid_edge - t_edge));
    if (word_taken(a2_first + 4) && taken_edge[a2_first + 4] <= bvalid_edge) begin
      report_error($sformatf("scenario: A2 was taken whole by edge %0d, before the LANE_ENABLE write", taken_edge[a2_first + 4]));
    end
    expect_waiting(bvalid_edge, "LANE_ENABLE write");

    // Enable every lane once product 0 has left, then send B2
    while (results_received[lane_long] < 1 && cycle < t_edge + 6000) begin
      @(negedge clk);
    end
    lite_write(ADDR_LANE_ENABLE, 32'(ALL_LANES), bvalid_edge);
    wait_cycles(enable_wait);
    void'(send_operand(lane_long, 1, 3));
    drain(4000);
    expect_results(lane_long, 3);
    check_registers("end");
  endtask

  // A word for a disabled lane that queues behind a waiting word must be
  // dropped, even when its lane is enabled before it moves on
  task automatic run_dropped_operand(bit by_lite_reset);
    int a2_first;
    int other_first;
    int bvalid_edge;
    int h_edge;
    logic [31:0] data;

    // Disable the other lane
    lite_write(ADDR_LANE_ENABLE, enable_all_but(lane_other), bvalid_edge);
    wait_cycles(enable_wait);

    // Queue lane_long's products and a one-word A2, then a word for the other lane
    a2_first = queue_long_products(1);
    other_first = send_operand(lane_other, 0, 1);
    wait_taken(other_first, 1000, "word for the disabled lane");
    h_edge = taken_edge[other_first];
    note($sformatf("A2 taken on edge %0d, word for lane %0d on edge %0d", taken_edge[a2_first], lane_other, h_edge));
    expect_waiting(h_edge, "word for the disabled lane");

    // Enable every lane by a write or by the lite reset
    wait_until(h_edge + 20);
    if (by_lite_reset) begin
      lite_reset_pulse(RESET_LENGTH);
      wait_cycles(LITE_SETTLE);
      expect_waiting(cycle, "lite reset");
    end else begin
      lite_write(ADDR_LANE_ENABLE, 32'(ALL_LANES), bvalid_edge);
      expect_waiting(bvalid_edge, "LANE_ENABLE write");
    end

    // Send B2 and a product for the other lane
    wait_cycles(enable_wait);
    void'(send_operand(lane_long, 1, 2));
    void'(send_operand(lane_other, 0, 1));
    void'(send_operand(lane_other, 1, 1));
    drain(4000);
    expect_results(lane_long, 3);
    expect_results(lane_other, 1);
    check_registers("end");
    if (!by_lite_reset) begin
      check_error("DISABLED of the dropped word", data);
      if (!data[ERROR_DISABLED + lane_other]) begin
        report_error($sformatf("DISABLED[%0d] not set for the word taken on edge %0d", lane_other, h_edge));
      end
    end
  endtask

  // An error on a word that queues behind a waiting word must be flagged
  // within its latency
  task automatic run_late_error(string kind);
    int a2_first;
    int word_first;
    int bvalid_edge;
    int bit_index;
    int h_edge;

    // Prepare the cause
    if (kind == "disabled") begin
      lite_write(ADDR_LANE_ENABLE, enable_all_but(lane_other), bvalid_edge);
      wait_cycles(enable_wait);
      bit_index = ERROR_DISABLED + lane_other;
    end else if (kind == "unknown") begin
      if (LANES != 3) begin
        report_error("scenario: the unknown lane case needs LANES = 3");
        finish_run();
      end
      bit_index = ERROR_UNKNOWN + 3;
    end else begin
      void'(send_operand(lane_other, 0, 1));
      wait_taken(send_operand(lane_other, 0, 1), 200, "second A of the other lane");
      bit_index = ERROR_ORDER + lane_other;
    end

    // Queue the word behind A2
    a2_first = queue_long_products(1);
    if (kind == "unknown") begin
      word_first = send_operand(3, 0, 1);
    end else begin
      word_first = send_operand(lane_other, 0, 1);
    end
    wait_taken(word_first, 1000, "erroneous word");
    h_edge = taken_edge[word_first];
    note($sformatf("A2 taken on edge %0d, erroneous word on edge %0d", taken_edge[a2_first], h_edge));
    if (error_edges[bit_index].size() == 0) begin
      report_error("scenario: the bench expects no error for the word");
    end

    // Read ERROR after the latency
    check_error_latency(bit_index, h_edge);
    expect_waiting(h_edge + 25, "ERROR read");

    // Complete every product and compare the registers
    void'(send_operand(lane_long, 1, 2));
    if (kind == "order") begin
      void'(send_operand(lane_other, 1, 1));
      void'(send_operand(lane_other, 1, 1));
    end
    drain(4000);
    expect_results(lane_long, 3);
    if (kind == "order") begin
      expect_results(lane_other, 2);
    end
    check_registers("end");
  endtask

  // Sweep the edge at which m_axis_tready rises around a main reset, with
  // the last word of a result waiting
  task automatic run_result_reset();
    int present_edge;
    int fall_edge;
    int last_taken;
    logic [31:0] data;
    int read_edge;

    // Send a 1 x 2-word product and take its first two words
    void'(send_operand(lane_long, 0, 1));
    void'(send_operand(lane_long, 1, 2));
    wait (receive_lane == lane_long && receive_index == 2);
    result_ready = 1'b0;
    @(negedge clk);

    // Find the edge that presents the last word
    do begin
      @(posedge strobe);
    end while (!(m_axis_tvalid && m_axis_tlast));
    present_edge = cycle;
    fall_edge = present_edge + 2;
    note($sformatf("last word presented after edge %0d, aresetn falls after edge %0d, m_axis_tready rises for edge %0d",
                   present_edge, fall_edge, fall_edge + offset));

    // Raise m_axis_tready for edge F + offset, with aresetn falling after F
    fork
      begin
        wait_until(fall_edge);
        main_reset_pulse(RESET_LENGTH);
      end
      begin
        wait_until(fall_edge + offset - 1);
        result_ready = 1'b1;
      end
    join
    last_taken = results_received[lane_long];
    note($sformatf("last word %s", last_taken > 0 ? $sformatf("taken on edge %0d", done_edges[lane_long][0]) : "not taken"));

    // Compare the count after both resets have ended
    wait_cycles(40);
    if (result_handshakes != 2 + last_taken) begin
      report_error($sformatf("%0d m_axis handshakes, expected %0d", result_handshakes, 2 + last_taken));
    end
    lite_read(ADDR_PRODUCT_COUNT + 12'(4 * lane_long), data, read_edge);
    if (data != 32'(last_taken)) begin
      report_error($sformatf("PRODUCT_COUNT[%0d] read %0d, expected %0d", lane_long, data, last_taken));
    end
    lite_read(ADDR_INT_STATUS, data, read_edge);
    if (data[lane_long] != (last_taken > 0)) begin
      report_error($sformatf("DONE[%0d] read %0d, expected %0d", lane_long, data[lane_long], last_taken));
    end
    check_registers("end");
  endtask

  // Hold s_axis_tvalid high while aresetn falls, at offset cycles into
  // the traffic
  task automatic run_stream_reset();
    int start_edge;

    // Leave one result of every lane waiting at the output
    result_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      void'(send_operand(lane, 0, 1));
      void'(send_operand(lane, 1, 1));
    end
    wait_cycles(60);

    // Queue more one-word products behind them
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(send_operand(lane, 0, 1));
        void'(send_operand(lane, 1, 1));
      end
    end
    @(negedge clk);
    start_edge = cycle;

    // Drop aresetn, then the stream, and release with a product queued
    wait_until(start_edge + offset);
    fork
      main_reset_pulse(RESET_LENGTH);
      begin
        wait_until(start_edge + offset + 12);
        stream_abandon();
        note($sformatf("stream stopped with %0d words taken in all", stream_handshakes));
        wait_until(start_edge + offset + RESET_LENGTH);
        for (int lane = 0; lane < LANES; lane++) begin
          void'(send_operand(lane, 1, 1));
          void'(send_operand(lane, 0, 2));
        end
        result_ready = 1'b1;
      end
    join

    // Expect exactly the products sent after the reset
    drain(2000);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_results(lane, 1);
    end
    check_registers("end");
  endtask

  // Hold a write and a read response around a lite reset, and raise their
  // readies on each clk_lite edge in turn
  task automatic run_lite_reset();
    int fall_edge;
    int ready_edge;
    int release_edge;
    int start;
    int seen_after[5];
    logic [31:0] data;
    int read_edge;

    for (int step = 0; step < 6; step++) begin
      // Hold a write response and a read response
      lite_drive_point();
      s_axil_awaddr = ADDR_INT_ENABLE;
      s_axil_wdata = 32'h0000_0100;
      s_axil_wstrb = 4'hF;
      s_axil_araddr = ADDR_CONFIG;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      start = cycle;
      while (!(s_axil_bvalid && s_axil_rvalid)) begin
        @(negedge clk);
        if (cycle - start > 40) begin
          report_error("scenario: no write and read response to hold");
          finish_run();
        end
      end
      wait_cycles(3);

      // Let lite_aresetn fall after edge F and raise both readies for one
      // clk_lite edge from F - 1 onwards
      fall_edge = cycle + 2 + offset;
      ready_edge = fall_edge - 1 + ((fall_edge - 1) % 2) + 2 * step;
      note($sformatf("step %0d: lite_aresetn falls after edge %0d, readies rise for clk_lite edge %0d", step, fall_edge, ready_edge));
      fork
        begin
          wait_until(fall_edge);
          lite_reset_pulse(RESET_LENGTH);
        end
        begin
          wait_until(ready_edge - 1);
          s_axil_bready = 1'b1;
          s_axil_rready = 1'b1;
        end
      join
      release_edge = cycle;

      // Expect every channel to take a transfer again
      for (int channel = 0; channel < 5; channel++) begin
        seen_after[channel] = 0;
      end
      while (cycle < release_edge + 40) begin
        @(negedge clk);
        for (int channel = 0; channel < 5; channel++) begin
          if (lite_handshake_edges[channel].size() > 0 && lite_handshake_edges[channel][$] > release_edge && seen_after[channel] == 0) begin
            seen_after[channel] = lite_handshake_edges[channel][$];
          end
        end
        if (seen_after[CHANNEL_AW] > 0 && seen_after[CHANNEL_W] > 0) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (seen_after[CHANNEL_AR] > 0) begin
          s_axil_arvalid = 1'b0;
        end
        if (seen_after[CHANNEL_B] > 0 && seen_after[CHANNEL_R] > 0 && !s_axil_awvalid && !s_axil_arvalid) begin
          break;
        end
      end
      for (int channel = 0; channel < 5; channel++) begin
        if (seen_after[channel] == 0) begin
          report_error($sformatf("step %0d: no %s handshake within 40 cycles of the lite reset", step, channel_names[channel]));
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      wait_cycles(4);
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      wait_cycles(4);

      // Read back the write that went in after the reset
      lite_read(ADDR_INT_ENABLE, data, read_edge);
      if (data != 32'h0000_0100) begin
        report_error($sformatf("step %0d: INT_ENABLE read 0x%08h after the reset, expected 0x00000100", step, data));
      end
      lite_read(ADDR_CONFIG, data, read_edge);
      if (data != 32'(LANES)) begin
        report_error($sformatf("step %0d: CONFIG read 0x%08h", step, data));
      end
      check_registers($sformatf("step %0d", step));
      wait_cycles(10);
    end
  endtask

  initial begin : run_case
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("enable_wait=%d", enable_wait));
    random_state = random_state ^ 64'(seed);
    note($sformatf("LANES=%0d offset %0d seed %0d", LANES, offset, seed));
    start_tile();

    case (case_name)
      "kept_operand": run_kept_operand();
      "dropped_operand": run_dropped_operand(1'b0);
      "dropped_operand_lite_reset": run_dropped_operand(1'b1);
      "late_disabled": run_late_error("disabled");
      "late_unknown": run_late_error("unknown");
      "late_order": run_late_error("order");
      "result_reset": run_result_reset();
      "stream_reset": run_stream_reset();
      "lite_reset": run_lite_reset();
      default: report_error($sformatf("unknown case %s", case_name));
    endcase
    finish_run();
  end

endmodule
