// Main side of the lite crossing

module mac_lite_crossing #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             main_reset,
  input  logic             lite_reset,

  input  logic [LANES-1:0] done,
  input  logic [31:0]      error,
  input  logic [LANES-1:0] busy,
  input  logic [LANES-1:0] lane_enable_lite,

  output logic [LANES-1:0] done_toggle,
  output logic [31:0]      error_level,
  output logic [LANES-1:0] busy_level,
  output logic [LANES-1:0] lane_enable
);

  logic [31:0] error_first;

  // Toggle once per finished result
  // Reset the toggles with the lite reset, not the main one, so that both
  // sides of the crossing restart from 0 together and a main reset alone
  // cannot look like a result to the lite domain.
  always_ff @(posedge clk) begin
    if (lite_reset) begin
      done_toggle <= '0;
    end else begin
      done_toggle <= done_toggle ^ done;
    end
  end

  // Hold each error for two main cycles
  // The lite domain samples every other main edge, so a level that lasts two
  // cycles is seen exactly once. Repeats of one cause merge, which the sticky
  // error bits allow.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      error_first <= '0;
      error_level <= '0;
    end else begin
      error_first <= error;
      error_level <= error | error_first;
    end
  end

  // Register the busy levels
  always_ff @(posedge clk) begin
    if (main_reset) begin
      busy_level <= '0;
    end else begin
      busy_level <= busy;
    end
  end

  // Copy the lane enables into the main domain
  always_ff @(posedge clk) begin
    lane_enable <= lane_enable_lite;
  end

endmodule
