// Stream input and lane dispatch

module mac_stream_in #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,

  input  logic [63:0]      s_axis_tdata,
  input  logic [2:0]       s_axis_tdest,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  input  logic [LANES-1:0] lane_enable,

  output logic [LANES-1:0] lane_valid,
  output logic             lane_operand,
  output logic             lane_first,
  output logic             lane_last,
  output logic [63:0]      lane_data,
  input  logic [LANES-1:0] lane_ready,

  output logic [3:0]       unknown_lane,
  output logic [LANES-1:0] error_overlong,
  output logic [LANES-1:0] error_order,
  output logic [LANES-1:0] error_disabled,
  output logic [LANES-1:0] lane_pending
);

  // Word as it is taken from the port
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  lane;
    logic        operand;
    logic        first;
    logic        last;
    logic        drop;
  } word_t;

  logic        ready;
  logic        accept;
  word_t       arrival;

  // Operand in progress on the stream
  logic        open;
  logic [1:0]  open_lane;
  logic        open_operand;
  logic        open_drop;
  logic [6:0]  open_count;
  logic        open_full;
  logic        overlong_seen;

  // First-word checks
  logic [1:0]  dest_lane;
  logic        dest_operand;
  logic        dest_unknown;
  logic        dest_enabled;
  logic        dest_order_broken;
  logic        first_drop;

  // Accepted A less accepted B of each lane
  logic signed [2:0] balance [LANES];

  logic        head_valid;
  word_t       head;
  logic        head_ready;
  logic        head_free;
  logic        head_taken;

  logic        skid_valid;
  logic        skid_valid_next;
  word_t       skid;

  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid & ready;

  // Check the first word of an operand on the edge that takes it
  // LANE_ENABLE and the order rule are judged here, not when the word
  // reaches its lane, because a word can wait in the input registers for a
  // free half long after it arrived.
  assign dest_lane = s_axis_tdest[2:1];
  assign dest_operand = s_axis_tdest[0];
  assign dest_unknown = {1'b0, dest_lane} >= 3'(LANES);

  always_comb begin
    dest_enabled = 1'b0;
    dest_order_broken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dest_lane == 2'(lane)) begin
        dest_enabled = lane_enable[lane];
        dest_order_broken = dest_operand ? (balance[lane] <= -3'sd2) : (balance[lane] >= 3'sd2);
      end
    end
  end

  assign first_drop = dest_unknown | ~dest_enabled | dest_order_broken;

  // Carry the decision with the word
  assign arrival.data = s_axis_tdata;
  assign arrival.lane = open ? open_lane : dest_lane;
  assign arrival.operand = open ? open_operand : dest_operand;
  assign arrival.first = ~open;
  assign arrival.last = s_axis_tlast;
  assign arrival.drop = open ? open_drop : first_drop;

  // Track operand boundaries
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      open_count <= '0;
      open_full <= 1'b0;
      overlong_seen <= 1'b0;
    end else if (accept) begin
      open <= ~s_axis_tlast;
      if (~open) begin
        open_count <= 7'd1;
        open_full <= 1'b0;
        overlong_seen <= 1'b0;
      end else if (~open_full) begin
        open_count <= open_count + 7'd1;
        open_full <= open_count == 7'd127;
      end else if (~open_drop) begin
        overlong_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~open) begin
      open_lane <= dest_lane;
      open_operand <= dest_operand;
      open_drop <= first_drop;
    end
  end

  // Count kept operands for the order rule
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_balance
    always_ff @(posedge clk) begin
      if (rst) begin
        balance[lane] <= '0;
      end else if (accept & ~open & ~first_drop & (dest_lane == 2'(lane))) begin
        balance[lane] <= dest_operand ? balance[lane] - 3'sd1 : balance[lane] + 3'sd1;
      end
    end
  end

  // Report errors as single-cycle pulses from the edge that takes the word
  always_ff @(posedge clk) begin
    if (rst) begin
      unknown_lane <= '0;
      error_disabled <= '0;
      error_order <= '0;
      error_overlong <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        unknown_lane[lane] <= accept & ~open & dest_unknown & (dest_lane == 2'(lane));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        error_disabled[lane] <= accept & ~open & (dest_lane == 2'(lane)) & ~lane_enable[lane];
        error_order[lane] <= accept & ~open & (dest_lane == 2'(lane)) & lane_enable[lane] & dest_order_broken;
        error_overlong[lane] <= accept & open & (open_lane == 2'(lane)) & ~open_drop & open_full & ~overlong_seen;
      end
    end
  end

  // Present the head word to its lane
  always_comb begin
    lane_valid = '0;
    head_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head.lane == 2'(lane)) begin
        lane_valid[lane] = head_valid & ~head.drop;
        head_ready = lane_ready[lane];
      end
    end
  end

  assign lane_operand = head.operand;
  assign lane_first = head.first;
  assign lane_last = head.last;
  assign lane_data = head.data;

  // Drop words without waiting
  assign head_taken = head_valid & (head.drop | head_ready);
  assign head_free = ~head_valid | head_taken;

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
      head <= skid_valid ? skid : arrival;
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
      skid <= arrival;
    end
  end

  // Show a lane busy from the edge that takes a kept word for it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pending[lane] = (head_valid & ~head.drop & (head.lane == 2'(lane)))
                         | (skid_valid & ~skid.drop & (skid.lane == 2'(lane)));
    end
  end

  // Register tready
  // The port reset leads the reset of this logic by one cycle, so tready
  // is already low on every edge at which the logic takes its reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
    end
  end

endmodule
