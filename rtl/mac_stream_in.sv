// Stream input and lane dispatch

module mac_stream_in #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [63:0]      s_axis_tdata,
  input  logic [2:0]       s_axis_tdest,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  output logic [LANES-1:0] lane_valid,
  output logic             lane_operand,
  output logic             lane_first,
  output logic             lane_last,
  output logic [63:0]      lane_data,
  input  logic [LANES-1:0] lane_ready,

  output logic [3:0]       unknown_lane,
  output logic [LANES-1:0] lane_pending
);

  logic        ready;
  logic        accept;

  logic        head_valid;
  logic [63:0] head_data;
  logic [2:0]  head_dest;
  logic        head_last;
  logic        head_free;
  logic        head_taken;

  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic [2:0]  skid_dest;
  logic        skid_last;

  logic        operand_open;
  logic [1:0]  operand_lane;
  logic        operand_b;
  logic        operand_drop;

  logic [1:0]  target_lane;
  logic        target_operand;
  logic        target_unknown;
  logic        target_ready;
  logic        first_unknown;

  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid & ready;

  // Resolve the operand of the head word
  assign first_unknown = {1'b0, head_dest[2:1]} >= 3'(LANES);
  assign target_lane = operand_open ? operand_lane : head_dest[2:1];
  assign target_operand = operand_open ? operand_b : head_dest[0];
  assign target_unknown = operand_open ? operand_drop : first_unknown;

  // Present the word to its lane
  always_comb begin
    lane_valid = '0;
    target_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (target_lane == 2'(lane)) begin
        lane_valid[lane] = head_valid & ~target_unknown;
        target_ready = lane_ready[lane];
      end
    end
  end

  assign lane_operand = target_operand;
  assign lane_first = ~operand_open;
  assign lane_last = head_last;
  assign lane_data = head_data;
  assign lane_pending = lane_valid;

  // Drop words of unknown lanes without waiting
  assign head_taken = head_valid & (target_unknown | target_ready);
  assign head_free = ~head_valid | head_taken;

  // Flag an unknown lane on the first word of its operand
  always_comb begin
    unknown_lane = '0;
    if (head_valid & ~operand_open & first_unknown) begin
      unknown_lane[head_dest[2:1]] = 1'b1;
    end
  end

  // Track operand boundaries
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_open <= 1'b0;
    end else if (head_taken) begin
      operand_open <= ~head_last;
    end
  end

  // Latch the destination of the first word
  always_ff @(posedge clk) begin
    if (head_taken & ~operand_open) begin
      operand_lane <= head_dest[2:1];
      operand_b <= head_dest[0];
      operand_drop <= first_unknown;
    end
  end

  // Fill the head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_dest <= skid_dest;
        head_last <= skid_last;
      end else begin
        head_data <= s_axis_tdata;
        head_dest <= s_axis_tdest;
        head_last <= s_axis_tlast;
      end
    end
  end

  // Park a word in the skid register while the head waits
  assign skid_valid_next = skid_valid ? ~head_free : accept & ~head_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_dest <= s_axis_tdest;
      skid_last <= s_axis_tlast;
    end
  end

  // Register tready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
    end
  end

endmodule
