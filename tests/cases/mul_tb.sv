// Multiplier testbench

`timescale 1ns/1ps

module mul_tb;

  localparam int LATENCY = 4;
  localparam int RANDOM_CYCLES = 20000;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [63:0] product;
  logic [63:0] expected [LATENCY + 1];
  logic        valid [LATENCY + 1];
  int          checks = 0;
  int          errors = 0;

  mac_mul32 dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // Run the main clock at 909 ps
  always #0.4545 clk = ~clk;

  // Track the expected product through the pipeline
  // Slot 0 holds the pair on the inputs now, so slot LATENCY matches the
  // product register after LATENCY edges.
  always @(posedge clk) begin
    if (valid[LATENCY]) begin
      checks <= checks + 1;
      if (product !== expected[LATENCY]) begin
        errors <= errors + 1;
        $display("mul_tb: product %h, expected %h", product, expected[LATENCY]);
      end
    end
    for (int slot = LATENCY; slot > 1; slot--) begin
      expected[slot] <= expected[slot - 1];
      valid[slot] <= valid[slot - 1];
    end
    expected[1] <= 64'(a) * 64'(b);
    valid[1] <= valid[0];
  end

  // Present one pair for a single cycle
  task automatic present(input logic [31:0] next_a, input logic [31:0] next_b);
    a <= next_a;
    b <= next_b;
    valid[0] <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    for (int slot = 0; slot <= LATENCY; slot++) begin
      valid[slot] = 1'b0;
    end
    @(posedge clk);

    // Apply the corner cases
    $display("mul_tb: corner cases");
    present(32'd3, 32'd3);
    present(32'd0, 32'hFFFF_FFFF);
    present(32'hFFFF_FFFF, 32'd0);
    present(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    present(32'hFFFF_FFFF, 32'd1);
    present(32'd1, 32'hFFFF_FFFF);
    present(32'h8000_0000, 32'h8000_0000);
    present(32'hFFFF_FFFF, 32'hFFFF_FFFE);
    present(32'hAAAA_AAAA, 32'h5555_5555);
    present(32'h0000_FFFF, 32'hFFFF_0000);

    // Walk a single one across each operand against all ones
    $display("mul_tb: walking ones");
    for (int position = 0; position < 32; position++) begin
      present(32'(1) << position, 32'hFFFF_FFFF);
      present(32'hFFFF_FFFF, 32'(1) << position);
      present(~(32'(1) << position), 32'hFFFF_FFFF);
    end

    // Apply random operands, some with all-ones or zero halves
    $display("mul_tb: %0d random pairs", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      logic [31:0] next_a;
      logic [31:0] next_b;
      next_a = $urandom();
      next_b = $urandom();
      case ($urandom_range(0, 7))
        0: next_a[31:16] = 16'hFFFF;
        1: next_b[15:0] = 16'hFFFF;
        2: next_a = next_a | 32'hFFFF_FF00;
        default: ;
      endcase
      present(next_a, next_b);
    end

    // Drain the pipeline
    valid[0] <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);

    if (checks == 0 || errors != 0) begin
      $display("mul_tb: 0 passed, 1 failed (%0d checks, %0d errors)", checks, errors);
      $fatal(1, "mul_tb: FAIL");
    end
    $display("mul_tb: %0d checks, no errors", checks);
    $display("mul_tb: 1 passed, 0 failed");
    $finish;
  end

endmodule
