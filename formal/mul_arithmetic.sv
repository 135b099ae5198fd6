// Carry-save arithmetic proof harness

module mul_arithmetic (
  input  logic clk
);

  logic [63:0] multiplicand;
  logic [63:0] multiplier_bit [32];
  logic [63:0] weight [32];
  logic [63:0] partial [32];
  logic [63:0] level1 [22];
  logic [63:0] level2 [15];
  logic [63:0] level3 [10];
  logic [63:0] level4 [7];
  logic [63:0] level5 [5];
  logic [63:0] level6 [4];
  logic [63:0] level7 [3];
  logic [63:0] level8 [2];
  logic [7:0]  level_holds;
  logic [31:0] partial_holds;
  logic [63:0] multiplier;

  // Give every value a free register of its own
  // A register that holds its value is free at the first step and is a
  // separate solver variable, so the relation that defines a row can be
  // substituted into the next one. Every value is a full 64-bit word, so
  // that synthesis does not narrow any product.
  always_ff @(posedge clk) begin
    multiplicand <= multiplicand;
  end
  for (genvar row = 0; row < 32; row++) begin : gen_free_partial
    always_ff @(posedge clk) begin
      multiplier_bit[row] <= multiplier_bit[row];
      weight[row] <= weight[row];
      partial[row] <= partial[row];
    end
  end
  for (genvar row = 0; row < 22; row++) begin : gen_free_level1
    always_ff @(posedge clk) level1[row] <= level1[row];
  end
  for (genvar row = 0; row < 15; row++) begin : gen_free_level2
    always_ff @(posedge clk) level2[row] <= level2[row];
  end
  for (genvar row = 0; row < 10; row++) begin : gen_free_level3
    always_ff @(posedge clk) level3[row] <= level3[row];
  end
  for (genvar row = 0; row < 7; row++) begin : gen_free_level4
    always_ff @(posedge clk) level4[row] <= level4[row];
  end
  for (genvar row = 0; row < 5; row++) begin : gen_free_level5
    always_ff @(posedge clk) level5[row] <= level5[row];
  end
  for (genvar row = 0; row < 4; row++) begin : gen_free_level6
    always_ff @(posedge clk) level6[row] <= level6[row];
  end
  for (genvar row = 0; row < 3; row++) begin : gen_free_level7
    always_ff @(posedge clk) level7[row] <= level7[row];
  end
  for (genvar row = 0; row < 2; row++) begin : gen_free_level8
    always_ff @(posedge clk) level8[row] <= level8[row];
  end

  // Relate each partial product to its multiplier bit and weight
  for (genvar row = 0; row < 32; row++) begin : gen_partial
    assign partial_holds[row] = partial[row] == multiplicand * multiplier_bit[row] * weight[row];
  end

  // Weigh the multiplier bits
  always_comb begin
    multiplier = '0;
    for (int row = 0; row < 32; row++) begin
      multiplier = multiplier + multiplier_bit[row] * weight[row];
    end
  end

  // Chain the eight carry-save levels
  mul_level_relation #(.INPUTS(32)) u_level1 (.rows_in(partial), .rows_out(level1), .holds(level_holds[0]));
  mul_level_relation #(.INPUTS(22)) u_level2 (.rows_in(level1), .rows_out(level2), .holds(level_holds[1]));
  mul_level_relation #(.INPUTS(15)) u_level3 (.rows_in(level2), .rows_out(level3), .holds(level_holds[2]));
  mul_level_relation #(.INPUTS(10)) u_level4 (.rows_in(level3), .rows_out(level4), .holds(level_holds[3]));
  mul_level_relation #(.INPUTS(7))  u_level5 (.rows_in(level4), .rows_out(level5), .holds(level_holds[4]));
  mul_level_relation #(.INPUTS(5))  u_level6 (.rows_in(level5), .rows_out(level6), .holds(level_holds[5]));
  mul_level_relation #(.INPUTS(4))  u_level7 (.rows_in(level6), .rows_out(level7), .holds(level_holds[6]));
  mul_level_relation #(.INPUTS(3))  u_level8 (.rows_in(level7), .rows_out(level8), .holds(level_holds[7]));

  // Assume the relations and check the final pair
  always_comb begin
    assume (&partial_holds);
    assume (&level_holds);
    assert (level8[0] + level8[1] == multiplicand * multiplier);
  end

endmodule
