// Scan shift testbench for the netlist

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int period_ps = 10000;
  localparam int chains = 8;
  localparam int margin = 64;
  localparam int gated_cycles = 32;
  localparam int max_cycles = 65536;

  logic        clk = 1'b0;
  logic        aresetn = 1'b1;
  logic        lite_aresetn = 1'b1;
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

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          latency [chains];
  int          invert [chains];
  logic [chains-1:0] sent [max_cycles];
  int          mismatches [chains];
  int          compared [chains];
  int          ones [chains];
  int          errors = 0;

  dazaifu_mac dut (.*);

  // Run the shift clock
  always #(period_ps / 2) clk = ~clk;

  // Read the chains from the tracer
  function automatic int plusarg(input string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("scan_shift: ERROR plusarg +%s missing", name);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    return value;
  endfunction

  // Next bit of a 31-bit LFSR for each chain
  function automatic logic [30:0] lfsr_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Compare one cycle of scan_out
  // A bit driven on scan_in in cycle c leaves scan_out in cycle c + latency,
  // inverted once for every flop and inverter on its way.
  task automatic compare(input int cycle, input int first_pattern_cycle, input int last_pattern_cycle);
    for (int k = 0; k < chains; k++) begin
      int source;
      logic expected;
      source = cycle - latency[k];
      if (source >= first_pattern_cycle && source <= last_pattern_cycle) begin
        expected = sent[source][k] ^ invert[k][0];
        compared[k]++;
        ones[k] += (scan_out[k] === ~invert[k][0]);
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (mismatches[k] <= 4) begin
            $display("scan_shift: ERROR chain %0d cycle %0d: scan_out %b, expected %b from cycle %0d", k, cycle,
                     scan_out[k], expected, source);
          end
        end
      end
    end
  endtask

  initial begin
    int longest;
    int walking_cycles;
    int random_cycles;
    int last_cycle;
    int gated_first;
    int gated_checked;
    logic [30:0] state [chains];

    if (plusarg("chains") != chains) begin
      $display("scan_shift: ERROR the tracer found another chain count");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      latency[k] = plusarg($sformatf("latency%0d", k));
      invert[k] = plusarg($sformatf("invert%0d", k));
      mismatches[k] = 0;
      compared[k] = 0;
      ones[k] = 0;
      state[k] = 31'h1234567 * (k + 1);
      if (latency[k] > longest) longest = latency[k];
    end
    gated_checked = 0;
    walking_cycles = longest + margin;
    random_cycles = longest + margin;
    last_cycle = walking_cycles + random_cycles + longest + 1;
    if (last_cycle >= max_cycles) begin
      $display("scan_shift: ERROR chains of %0d cycles exceed the bench", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Shift a walking one, then a pseudo-random pattern
    // scan_in changes a quarter cycle after the rising edge, and scan_out is
    // sampled a quarter cycle before the next one, after the falling edge.
    // test_mode is low for a few cycles while the pseudo-random pattern
    // leaves the chains, and scan_out must then be low.
    gated_first = walking_cycles + longest + margin / 4;
    $display("scan_shift: shift mode, %0d cycles of walking one and %0d of pseudo-random pattern on %0d chains",
             walking_cycles, random_cycles, chains);
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(posedge clk);
      #(period_ps / 4);
      for (int k = 0; k < chains; k++) begin
        if (cycle < walking_cycles) begin
          sent[cycle][k] = (cycle == margin / 2);
        end else if (cycle < walking_cycles + random_cycles) begin
          state[k] = lfsr_step(state[k]);
          sent[cycle][k] = state[k][0];
        end else begin
          sent[cycle][k] = 1'b0;
        end
      end
      scan_in = sent[cycle];
      test_mode = !(cycle >= gated_first && cycle < gated_first + gated_cycles);
      #(period_ps / 2);
      if (test_mode) begin
        compare(cycle, 0, walking_cycles + random_cycles - 1);
      end else begin
        gated_checked++;
        if (scan_out !== 8'h00) begin
          errors++;
          $display("scan_shift: ERROR cycle %0d: scan_out is %b with test_mode low", cycle, scan_out);
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end
    $display("scan_shift: %0d cycles with test_mode low checked", gated_checked);

    // Report each chain
    for (int k = 0; k < chains; k++) begin
      $display("scan_shift: chain %0d, %0d cycles, %0d bits compared, %0d ones seen, %0d mismatches", k, latency[k],
               compared[k], ones[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] != walking_cycles + random_cycles - gated_cycles) begin
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("scan_shift: %0d errors", errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
