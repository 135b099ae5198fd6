// 32 x 32 pipelined multiplier

module mac_mul32 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [63:0] product
);

  function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [63:0] partial [32];
  logic [63:0] level1 [22];
  logic [63:0] level2 [15];
  logic [63:0] level3 [10];
  logic [63:0] stage1_rows [10];
  logic [63:0] level4 [7];
  logic [63:0] level5 [5];
  logic [63:0] level6 [4];
  logic [63:0] level7 [3];
  logic [63:0] stage2_rows [3];
  logic [63:0] level8 [2];
  logic [63:0] early_generate [4];
  logic [63:0] early_propagate [4];
  logic [63:0] bit_propagate;
  logic [63:0] stage3_generate;
  logic [63:0] stage3_propagate;
  logic [63:0] late_generate [4];
  logic [63:0] late_propagate [4];
  logic [63:0] sum;

  // Form the partial products
  for (genvar row = 0; row < 32; row++) begin : gen_partial
    assign partial[row] = {32'b0, a & {32{b[row]}}} << row;
  end

  // Compress 32 rows to 22
  for (genvar group = 0; group < 10; group++) begin : gen_level1
    assign level1[2 * group] = csa_sum(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    assign level1[2 * group + 1] = csa_carry(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
  end
  assign level1[20] = partial[30];
  assign level1[21] = partial[31];

  // Compress 22 rows to 15
  for (genvar group = 0; group < 7; group++) begin : gen_level2
    assign level2[2 * group] = csa_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    assign level2[2 * group + 1] = csa_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
  end
  assign level2[14] = level1[21];

  // Compress 15 rows to 10
  for (genvar group = 0; group < 5; group++) begin : gen_level3
    assign level3[2 * group] = csa_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    assign level3[2 * group + 1] = csa_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
  end

  // Register stage 1
  always_ff @(posedge clk) begin
    for (int row = 0; row < 10; row++) begin
      stage1_rows[row] <= level3[row];
    end
  end

  // Compress 10 rows to 7
  for (genvar group = 0; group < 3; group++) begin : gen_level4
    assign level4[2 * group] = csa_sum(stage1_rows[3 * group], stage1_rows[3 * group + 1], stage1_rows[3 * group + 2]);
    assign level4[2 * group + 1] = csa_carry(stage1_rows[3 * group], stage1_rows[3 * group + 1], stage1_rows[3 * group + 2]);
  end
  assign level4[6] = stage1_rows[9];

  // Compress 7 rows to 5
  for (genvar group = 0; group < 2; group++) begin : gen_level5
    assign level5[2 * group] = csa_sum(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
    assign level5[2 * group + 1] = csa_carry(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
  end
  assign level5[4] = level4[6];

  // Compress 5 rows to 4
  assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  assign level6[2] = level5[3];
  assign level6[3] = level5[4];

  // Compress 4 rows to 3
  assign level7[0] = csa_sum(level6[0], level6[1], level6[2]);
  assign level7[1] = csa_carry(level6[0], level6[1], level6[2]);
  assign level7[2] = level6[3];

  // Register stage 2
  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      stage2_rows[row] <= level7[row];
    end
  end

  // Compress 3 rows to 2
  assign level8[0] = csa_sum(stage2_rows[0], stage2_rows[1], stage2_rows[2]);
  assign level8[1] = csa_carry(stage2_rows[0], stage2_rows[1], stage2_rows[2]);

  // Form bit generate and propagate
  // Add the last two rows in full before the product leaves. A carry-save
  // pair equals the product only modulo 2^64, so a pair split at bit 32
  // would put a stray carry into the upper limb.
  assign early_generate[0] = level8[0] & level8[1];
  assign early_propagate[0] = level8[0] ^ level8[1];

  // Combine prefixes over spans of 1, 2 and 4 bits
  for (genvar step = 0; step < 3; step++) begin : gen_early_prefix
    localparam int SPAN = 1 << step;
    assign early_generate[step + 1] = early_generate[step] | (early_propagate[step] & {early_generate[step][63 - SPAN:0], {SPAN{1'b0}}});
    assign early_propagate[step + 1] = early_propagate[step] & {early_propagate[step][63 - SPAN:0], {SPAN{1'b1}}};
  end

  // Register stage 3
  always_ff @(posedge clk) begin
    bit_propagate <= early_propagate[0];
    stage3_generate <= early_generate[3];
    stage3_propagate <= early_propagate[3];
  end

  assign late_generate[0] = stage3_generate;
  assign late_propagate[0] = stage3_propagate;

  // Combine prefixes over spans of 8, 16 and 32 bits
  for (genvar step = 0; step < 3; step++) begin : gen_late_prefix
    localparam int SPAN = 8 << step;
    assign late_generate[step + 1] = late_generate[step] | (late_propagate[step] & {late_generate[step][63 - SPAN:0], {SPAN{1'b0}}});
    assign late_propagate[step + 1] = late_propagate[step] & {late_propagate[step][63 - SPAN:0], {SPAN{1'b1}}};
  end

  // Add the carries
  assign sum = bit_propagate ^ {late_generate[3][62:0], 1'b0};

  // Register stage 4
  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
