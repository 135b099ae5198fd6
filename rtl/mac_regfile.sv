// AXI4-Lite register file

module mac_regfile #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  output logic             irq,
  output logic [LANES-1:0] lane_enable,

  input  logic [LANES-1:0] done_toggle,
  input  logic [31:0]      error_level,
  input  logic [LANES-1:0] busy_level
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_CONFIG = 10'h000;
  localparam logic [9:0] WORD_LANE_ENABLE = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_INT_STATUS = 10'h003;
  localparam logic [9:0] WORD_INT_ENABLE = 10'h004;
  localparam logic [9:0] WORD_ERROR = 10'h005;
  localparam logic [9:0] WORD_PRODUCT_COUNT = 10'h040;

  logic                  aw_held;
  logic [9:0]            aw_word;
  logic                  w_held;
  logic [31:0]           w_data;
  logic [3:0]            w_strobe;

  logic                  aw_accept;
  logic                  w_accept;
  logic                  ar_accept;
  logic                  write_now;
  logic [9:0]            write_word;
  logic [31:0]           write_data;
  logic [31:0]           write_mask;
  logic                  write_mapped;
  logic [9:0]            read_word;
  logic                  read_mapped;
  logic [31:0]           read_value;

  logic                  aw_held_next;
  logic                  w_held_next;
  logic                  bvalid_next;
  logic                  rvalid_next;

  logic [LANES-1:0]      status;
  logic [LANES-1:0]      done;
  logic [LANES-1:0]      done_sample;
  logic [LANES-1:0]      done_seen;
  logic [LANES-1:0]      done_event;
  logic [3:0]            int_enable_done;
  logic                  int_enable_error;
  logic [31:0]           error;
  logic [31:0]           error_sample;
  logic [LANES-1:0][31:0] product_count;

  logic [LANES-1:0]      lane_enable_next;
  logic [LANES-1:0]      done_next;
  logic [3:0]            int_enable_done_next;
  logic                  int_enable_error_next;
  logic [31:0]           error_next;
  logic [3:0]            done_wide_next;

  // Mask of the lanes that exist
  localparam logic [3:0] PRESENT_LANES = 4'((1 << LANES) - 1);

  // Decode an address to a mapped register
  function automatic logic mapped(input logic [9:0] word);
    mapped = word <= WORD_ERROR;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word == WORD_PRODUCT_COUNT + 10'(lane)) begin
        mapped = 1'b1;
      end
    end
  endfunction

  // Accept address and data, one write at a time
  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept = s_axil_wvalid & s_axil_wready;
  assign write_now = (aw_held | aw_accept) & (w_held | w_accept);

  assign write_word = aw_held ? aw_word : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data : s_axil_wdata;
  assign write_mapped = mapped(write_word);

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{w_held ? w_strobe[byte_index] : s_axil_wstrb[byte_index]}};
    end
  end

  assign aw_held_next = (aw_held | aw_accept) & ~write_now;
  assign w_held_next = (w_held | w_accept) & ~write_now;
  assign bvalid_next = write_now | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (write_now) begin
        s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Clear the handshake outputs on the port reset
  // It leads the reset of the registers by one clk_lite cycle, so no
  // handshake completes on an edge at which the registers take their reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
  end

  // Read on the edge that accepts the address
  assign ar_accept = s_axil_arvalid & s_axil_arready;
  assign read_word = s_axil_araddr[11:2];
  assign read_mapped = mapped(read_word);
  assign rvalid_next = ar_accept | (s_axil_rvalid & ~s_axil_rready);

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_CONFIG: read_value[3:0] = 4'(LANES);
      WORD_LANE_ENABLE: read_value[LANES-1:0] = lane_enable;
      WORD_STATUS: read_value[LANES-1:0] = status;
      WORD_INT_STATUS: begin
        read_value[LANES-1:0] = done;
        read_value[8] = |error;
      end
      WORD_INT_ENABLE: begin
        read_value[3:0] = int_enable_done;
        read_value[8] = int_enable_error;
      end
      WORD_ERROR: read_value = error;
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (read_word == WORD_PRODUCT_COUNT + 10'(lane)) begin
            read_value = product_count[lane];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= ~rvalid_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else if (ar_accept) begin
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      s_axil_rdata <= read_value;
    end
  end

  // Sample the main-domain events
  // Take every main-domain signal straight into a register, so that only a
  // wire sits on the one-main-period path into this domain.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_sample <= '0;
      done_seen <= '0;
      error_sample <= '0;
    end else begin
      done_sample <= done_toggle;
      done_seen <= done_sample;
      error_sample <= error_level;
    end
  end

  assign done_event = done_sample ^ done_seen;

  // Compute register updates, new events winning over clears
  always_comb begin
    lane_enable_next = lane_enable;
    int_enable_done_next = int_enable_done;
    int_enable_error_next = int_enable_error;
    done_next = done | done_event;
    error_next = error | error_sample;
    if (write_now & (write_word == WORD_LANE_ENABLE)) begin
      lane_enable_next = (lane_enable & ~write_mask[LANES-1:0]) | (write_data[LANES-1:0] & write_mask[LANES-1:0]);
    end
    if (write_now & (write_word == WORD_INT_ENABLE)) begin
      int_enable_done_next = (int_enable_done & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0] & PRESENT_LANES);
      int_enable_error_next = write_mask[8] ? write_data[8] : int_enable_error;
    end
    if (write_now & (write_word == WORD_INT_STATUS)) begin
      done_next = (done & ~(write_data[LANES-1:0] & write_mask[LANES-1:0])) | done_event;
    end
    if (write_now & (write_word == WORD_ERROR)) begin
      error_next = (error & ~(write_data & write_mask)) | error_sample;
    end
  end

  // Update the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '1;
      int_enable_done <= '0;
      int_enable_error <= 1'b0;
      done <= '0;
      error <= '0;
      status <= '0;
    end else begin
      lane_enable <= lane_enable_next;
      int_enable_done <= int_enable_done_next;
      int_enable_error <= int_enable_error_next;
      done <= done_next;
      error <= error_next;
      status <= busy_level;
    end
  end

  // Count results of each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        product_count[lane] <= '0;
      end else if (done_event[lane]) begin
        product_count[lane] <= product_count[lane] + 32'd1;
      end
    end
  end

  // Raise irq from the values that the registers take on this edge
  always_comb begin
    done_wide_next = '0;
    done_wide_next[LANES-1:0] = done_next;
  end

  always_ff @(posedge clk) begin
    if (port_rst | rst) begin
      irq <= 1'b0;
    end else begin
      irq <= (|(done_wide_next & int_enable_done_next)) | ((|error_next) & int_enable_error_next);
    end
  end

endmodule
