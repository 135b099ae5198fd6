// Carry-save level relation

module mul_level_relation #(
  parameter int INPUTS = 3
) (
  input  logic [63:0] rows_in [INPUTS],
  input  logic [63:0] rows_out [2 * (INPUTS / 3) + INPUTS % 3],
  output logic        holds
);

  localparam int GROUPS = INPUTS / 3;
  localparam int PASSED = INPUTS % 3;

  logic [GROUPS + PASSED - 1:0] row_holds;

  // Keep the weighted sum of each group of three rows
  // The sum row is written in solved form, so that the arithmetic proof can
  // substitute it, and the carry row is left free.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    assign row_holds[group] = rows_out[2 * group] == rows_in[3 * group] + rows_in[3 * group + 1] + rows_in[3 * group + 2] - rows_out[2 * group + 1];
  end

  // Pass the remaining rows unchanged
  for (genvar pass = 0; pass < PASSED; pass++) begin : gen_pass
    assign row_holds[GROUPS + pass] = rows_out[2 * GROUPS + pass] == rows_in[3 * GROUPS + pass];
  end

  assign holds = &row_holds;

endmodule
