// Wrapper testbench

`timescale 1ns/1ps

module wrap_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic run = 1'b0;
  int   cycle = 0;
  int   failures = 0;
  int   passes = 0;

  // Run the main clock at 909 ps
  always #0.4545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check both SRAM wrappers on dense and sparse addresses
  int narrow_dense_checks;
  int narrow_dense_errors;
  int narrow_sparse_checks;
  int narrow_sparse_errors;
  int wide_dense_checks;
  int wide_dense_errors;
  int wide_sparse_checks;
  int wide_sparse_errors;

  wrap_sram_port #(.WIDTH(64),  .ADDRESS_SPAN(8))   u_narrow_dense  (.clk(clk), .run(run), .checks(narrow_dense_checks),  .errors(narrow_dense_errors));
  wrap_sram_port #(.WIDTH(64),  .ADDRESS_SPAN(256)) u_narrow_sparse (.clk(clk), .run(run), .checks(narrow_sparse_checks), .errors(narrow_sparse_errors));
  wrap_sram_port #(.WIDTH(128), .ADDRESS_SPAN(8))   u_wide_dense    (.clk(clk), .run(run), .checks(wide_dense_checks),    .errors(wide_dense_errors));
  wrap_sram_port #(.WIDTH(128), .ADDRESS_SPAN(256)) u_wide_sparse   (.clk(clk), .run(run), .checks(wide_sparse_checks),   .errors(wide_sparse_errors));

  // Drive the synchronizer and compare it with a two-cycle delay
  logic sync_in = 1'b1;
  logic sync_out;
  logic [1:0] sync_history = 2'b11;
  int   sync_errors = 0;
  int   sync_checks = 0;

  mac_sync u_sync (
    .clk      (clk),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  always @(posedge clk) begin
    if (cycle > 2) begin
      sync_checks <= sync_checks + 1;
      if (sync_out !== sync_history[1]) begin
        sync_errors <= sync_errors + 1;
        $display("wrap_tb: cycle %0d sync_out %b, expected %b", cycle, sync_out, sync_history[1]);
      end
    end
    sync_history <= {sync_history[0], sync_in};
    sync_in <= 1'($urandom_range(0, 1));
  end

  // Drive the clock gate from rising-edge registers
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int   expected_pulses = 0;
  int   gated_pulses = 0;
  int   gate_errors = 0;
  int   gate_checks = 0;

  mac_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk) begin
    if (gate_enable || gate_test_enable) begin
      expected_pulses <= expected_pulses + 1;
    end
    gate_enable <= 1'($urandom_range(0, 1));
    gate_test_enable <= ($urandom_range(0, 7) == 0);
  end

  // Capture a main-clock register on the gated clock
  // The gated flop must take the value from before the edge, as real
  // hardware with its hold margin does, and not the one written on it.
  int source_count = 0;
  int sink_count = 0;
  int race_errors = 0;

  always @(posedge clk) begin
    source_count <= source_count + 1;
  end

  always @(posedge gated_clk) begin
    gated_pulses <= gated_pulses + 1;
    sink_count <= source_count;
  end

  always @(negedge clk) begin
    if (cycle > 1) begin
      gate_checks <= gate_checks + 1;
      if (gated_pulses != expected_pulses) begin
        gate_errors <= gate_errors + 1;
        $display("wrap_tb: cycle %0d gated pulses %0d, expected %0d", cycle, gated_pulses, expected_pulses);
      end
      if (gated_pulses != 0 && sink_count == source_count) begin
        race_errors <= race_errors + 1;
        $display("wrap_tb: cycle %0d gated flop took the new value %0d", cycle, sink_count);
      end
    end
  end

  task automatic report(input string name, input int checks, input int errors);
    if (checks == 0 || errors != 0) begin
      failures++;
      $display("wrap_tb: FAIL %s (%0d checks, %0d errors)", name, checks, errors);
    end else begin
      passes++;
      $display("wrap_tb: pass %s (%0d checks)", name, checks);
    end
  endtask

  // Run the random traffic, then report each part
  initial begin
    $display("wrap_tb: running %0d cycles", CYCLES);
    repeat (2) @(posedge clk);
    run <= 1'b1;
    repeat (CYCLES) @(posedge clk);
    run <= 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);

    report("sram 256x64, 8 addresses", narrow_dense_checks, narrow_dense_errors);
    report("sram 256x64, 256 addresses", narrow_sparse_checks, narrow_sparse_errors);
    report("sram 256x128, 8 addresses", wide_dense_checks, wide_dense_errors);
    report("sram 256x128, 256 addresses", wide_sparse_checks, wide_sparse_errors);
    report("synchronizer delay", sync_checks, sync_errors);
    report("clock gate pulses", gate_checks, gate_errors);
    report("clock gate capture", gate_checks, race_errors);

    $display("wrap_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "wrap_tb: FAIL");
    end
    $finish;
  end

endmodule
