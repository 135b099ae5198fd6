// Result stream arbiter

module mac_result_arbiter #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_data,
  input  logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0]       lane_ready,

  output logic [63:0]            m_axis_tdata,
  output logic [1:0]             m_axis_tid,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  output logic [LANES-1:0]       done,
  output logic [LANES-1:0]       lane_pending
);

  logic        serving;
  logic [1:0]  grant;
  logic [1:0]  last_served;
  logic [1:0]  pick;
  logic        pick_valid;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_taken;

  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_id;
  logic        out_last;
  logic        out_taken;
  logic        out_free;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_id;
  logic        skid_last;

  // Pick the next lane after the one served last
  always_comb begin
    pick = last_served;
    pick_valid = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (~pick_valid & lane_valid[(int'(last_served) + offset) % LANES]) begin
        pick = 2'((int'(last_served) + offset) % LANES);
        pick_valid = 1'b1;
      end
    end
  end

  // Hold the grant until the last word of the result
  always_ff @(posedge clk) begin
    if (rst) begin
      serving <= 1'b0;
      grant <= '0;
      last_served <= 2'(LANES - 1);
    end else if (~serving) begin
      serving <= pick_valid;
      grant <= pick;
    end else if (word_taken & word_last) begin
      serving <= 1'b0;
      last_served <= grant;
    end
  end

  // Take a word from the granted lane while the skid register is empty
  always_comb begin
    lane_ready = '0;
    word_valid = 1'b0;
    word_data = '0;
    word_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant == 2'(lane)) begin
        lane_ready[lane] = serving & ~skid_valid;
        word_valid = lane_valid[lane];
        word_data = lane_data[lane];
        word_last = lane_last[lane];
      end
    end
  end

  assign word_taken = word_valid & serving & ~skid_valid;

  // Drive the output from registers
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_data;
  assign m_axis_tid = out_id;
  assign m_axis_tlast = out_last;

  assign out_taken = out_valid & m_axis_tready;
  assign out_free = ~out_valid | out_taken;

  // The port reset leads the reset of this logic by one cycle, so tvalid
  // is already low on every edge at which the logic takes its reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_id <= skid_id;
        out_last <= skid_last;
      end else begin
        out_data <= word_data;
        out_id <= grant;
        out_last <= word_last;
      end
    end
  end

  // Park a word while the output waits
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~out_free;
    end else begin
      skid_valid <= word_taken & ~out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= word_data;
      skid_id <= grant;
      skid_last <= word_last;
    end
  end

  // Pulse done when a last word leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        done[lane] <= out_taken & out_last & (out_id == 2'(lane));
      end
    end
  end

  // Report words still held for each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pending[lane] = (out_valid & (out_id == 2'(lane))) | (skid_valid & (skid_id == 2'(lane)));
    end
  end

endmodule
