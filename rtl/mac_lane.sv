// Multiply lane

module mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_operand,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready,
  output logic        busy
);

  // Lane clock
  logic            lane_clk;
  logic            gate_enable;

  // Operand buffer to sequencer
  logic            read_a;
  logic [7:0]      read_a_address;
  logic            read_b;
  logic [7:0]      read_b_address;
  logic [63:0]     read_a_data;
  logic [63:0]     read_b_data;
  logic            release_a;
  logic            release_a_half;
  logic            release_b;
  logic            release_b_half;
  logic [1:0]      loaded_a;
  logic [1:0]      loaded_b;
  logic [1:0][6:0] last_word_a;
  logic [1:0][6:0] last_word_b;
  logic            operand_busy;

  // Operand transport
  logic            capture_a;
  logic            capture_b;
  logic            select_a_high;
  logic            select_b_high;
  logic [63:0]     a_word;
  logic [63:0]     b_word;
  logic [31:0]     a_limb;
  logic [31:0]     b_limb;
  logic [63:0]     product;

  // Sequencer to accumulator
  logic            token_valid;
  logic            token_half;
  logic [8:0]      token_column;
  logic [8:0]      token_column_next;
  logic            token_row_start;
  logic            token_row_end;
  logic            token_read_low;
  logic            token_read_high;
  logic            token_last;
  logic            sequencer_busy;
  logic            sequencer_active;

  // Accumulator to carry resolution
  logic            resolve_request;
  logic            resolve_half;
  logic [8:0]      resolve_column;
  logic            resolve_grant;
  logic [127:0]    resolve_data;
  logic            done;
  logic            done_half;
  logic [8:0]      done_last_column;
  logic            half_free;
  logic            half_free_index;
  logic            resolve_active;

  // Take the operands on the free clock
  mac_operand_buffer u_operand (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_operand     (in_operand),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .read_a         (read_a),
    .read_a_address (read_a_address),
    .read_b         (read_b),
    .read_b_address (read_b_address),
    .read_a_data    (read_a_data),
    .read_b_data    (read_b_data),
    .release_a      (release_a),
    .release_a_half (release_a_half),
    .release_b      (release_b),
    .release_b_half (release_b_half),
    .loaded_a       (loaded_a),
    .loaded_b       (loaded_b),
    .last_word_a    (last_word_a),
    .last_word_b    (last_word_b),
    .busy           (operand_busy)
  );

  // Gate the datapath clock
  // Keep the gate open in reset, so that an idle lane still takes the reset,
  // and in every cycle with a token, a resolution or a queued word, so that
  // no bank request captured on a falling edge waits for its rising edge.
  assign gate_enable = rst | sequencer_active | resolve_active;

  mac_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Schedule the limb products
  mac_sequencer u_sequencer (
    .clk               (lane_clk),
    .rst               (rst),
    .loaded_a          (loaded_a),
    .loaded_b          (loaded_b),
    .last_word_a       (last_word_a),
    .last_word_b       (last_word_b),
    .read_a            (read_a),
    .read_a_address    (read_a_address),
    .read_b            (read_b),
    .read_b_address    (read_b_address),
    .release_a         (release_a),
    .release_a_half    (release_a_half),
    .release_b         (release_b),
    .release_b_half    (release_b_half),
    .capture_a         (capture_a),
    .capture_b         (capture_b),
    .select_a_high     (select_a_high),
    .select_b_high     (select_b_high),
    .token_valid       (token_valid),
    .token_half        (token_half),
    .token_column      (token_column),
    .token_column_next (token_column_next),
    .token_row_start   (token_row_start),
    .token_row_end     (token_row_end),
    .token_read_low    (token_read_low),
    .token_read_high   (token_read_high),
    .token_last        (token_last),
    .half_free         (half_free),
    .half_free_index   (half_free_index),
    .busy              (sequencer_busy),
    .active            (sequencer_active)
  );

  // Move the operand words to the multiplier
  always_ff @(posedge lane_clk) begin
    if (capture_a) begin
      a_word <= read_a_data;
    end
    if (capture_b) begin
      b_word <= read_b_data;
    end
    a_limb <= select_a_high ? a_word[63:32] : a_word[31:0];
    b_limb <= select_b_high ? b_word[63:32] : b_word[31:0];
  end

  // Multiply one limb pair each cycle
  mac_mul32 u_mul (
    .clk     (lane_clk),
    .a       (a_limb),
    .b       (b_limb),
    .product (product)
  );

  // Accumulate the columns in four banks
  mac_column_acc u_acc (
    .clk               (lane_clk),
    .rst               (rst),
    .token_valid       (token_valid),
    .token_half        (token_half),
    .token_column      (token_column),
    .token_column_next (token_column_next),
    .token_row_start   (token_row_start),
    .token_row_end     (token_row_end),
    .token_read_low    (token_read_low),
    .token_read_high   (token_read_high),
    .token_last        (token_last),
    .product           (product),
    .resolve_request   (resolve_request),
    .resolve_half      (resolve_half),
    .resolve_column    (resolve_column),
    .resolve_grant     (resolve_grant),
    .resolve_data      (resolve_data),
    .done              (done),
    .done_half         (done_half),
    .done_last_column  (done_last_column)
  );

  // Resolve the carries and send the result
  mac_carry_resolve u_resolve (
    .clk              (lane_clk),
    .rst              (rst),
    .done             (done),
    .done_half        (done_half),
    .done_last_column (done_last_column),
    .request          (resolve_request),
    .request_half     (resolve_half),
    .request_column   (resolve_column),
    .grant            (resolve_grant),
    .read_data        (resolve_data),
    .half_free        (half_free),
    .half_free_index  (half_free_index),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_ready        (out_ready),
    .active           (resolve_active)
  );

  // Report the lane as busy
  assign busy = operand_busy | sequencer_busy | resolve_active;

  // Check that the gate is open whenever the datapath acts
  always @(posedge clk) begin
    if (!rst && !gate_enable) begin
      assert (!(read_a | read_b | release_a | release_b))
        else $error("mac_lane: operand request while the lane clock is stopped");
      assert (!(token_valid | done | half_free | resolve_request | out_valid))
        else $error("mac_lane: datapath work while the lane clock is stopped");
    end
  end

endmodule
