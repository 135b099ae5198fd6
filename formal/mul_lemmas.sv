// Multiplier lemma harness

module mul_lemmas (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b
);

  logic [63:0] product;
  logic [7:0]  level_holds;
  logic [31:0] partial_holds;
  logic [63:0] multiplier_terms [32];
  logic [63:0] multiplier;
  logic [63:0] past_level3 [10];
  logic [63:0] past_level7 [3];
  logic [63:0] past_sum [2];
  logic [1:0]  steps = 2'd0;

  mac_mul32 dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // Relate each partial product to one bit of b
  for (genvar row = 0; row < 32; row++) begin : gen_partial
    assign partial_holds[row] = dut.partial[row] == 64'(a) * 64'(b[row]) * (64'd1 << row);
    assign multiplier_terms[row] = 64'(b[row]) * (64'd1 << row);
  end

  // Weigh the bits of b
  always_comb begin
    multiplier = '0;
    for (int row = 0; row < 32; row++) begin
      multiplier = multiplier + multiplier_terms[row];
    end
  end

  // Relate the rows of each carry-save level
  // Levels 4 and 8 start from the stage registers, which carry the rows of
  // levels 3 and 7 one cycle later.
  mul_level_relation #(.INPUTS(32)) u_level1 (.rows_in(dut.partial),     .rows_out(dut.level1), .holds(level_holds[0]));
  mul_level_relation #(.INPUTS(22)) u_level2 (.rows_in(dut.level1),      .rows_out(dut.level2), .holds(level_holds[1]));
  mul_level_relation #(.INPUTS(15)) u_level3 (.rows_in(dut.level2),      .rows_out(dut.level3), .holds(level_holds[2]));
  mul_level_relation #(.INPUTS(10)) u_level4 (.rows_in(dut.stage1_rows), .rows_out(dut.level4), .holds(level_holds[3]));
  mul_level_relation #(.INPUTS(7))  u_level5 (.rows_in(dut.level4),      .rows_out(dut.level5), .holds(level_holds[4]));
  mul_level_relation #(.INPUTS(5))  u_level6 (.rows_in(dut.level5),      .rows_out(dut.level6), .holds(level_holds[5]));
  mul_level_relation #(.INPUTS(4))  u_level7 (.rows_in(dut.level6),      .rows_out(dut.level7), .holds(level_holds[6]));
  mul_level_relation #(.INPUTS(3))  u_level8 (.rows_in(dut.stage2_rows), .rows_out(dut.level8), .holds(level_holds[7]));

  // Keep the values of earlier cycles
  always_ff @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    past_level3 <= dut.level3;
    past_level7 <= dut.level7;
    past_sum[0] <= dut.level8[0] + dut.level8[1];
    past_sum[1] <= past_sum[0];
  end

  // Check the lemmas of this task
  always_comb begin
`ifdef MUL_CHECK_PARTIAL
    assert (&partial_holds);
`endif
`ifdef MUL_CHECK_MULTIPLIER
    assert (64'(b) == multiplier);
`endif
`ifdef MUL_CHECK_LEVEL
    assert (level_holds[`MUL_CHECK_LEVEL - 1]);
`endif
`ifdef MUL_CHECK_PIPELINE
    if (steps != 2'd0) begin
      assert (dut.stage1_rows == past_level3);
      assert (dut.stage2_rows == past_level7);
    end
    if (steps[1]) begin
      assert (product == past_sum[1]);
    end
`endif
  end

endmodule
