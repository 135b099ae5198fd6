// Lane operand buffer

module mac_operand_buffer (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic            in_operand,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [63:0]     in_data,
  output logic            in_ready,
  input  logic            read_a,
  input  logic [7:0]      read_a_address,
  input  logic            read_b,
  input  logic [7:0]      read_b_address,
  output logic [63:0]     read_a_data,
  output logic [63:0]     read_b_data,
  input  logic            release_a,
  input  logic            release_a_half,
  input  logic            release_b,
  input  logic            release_b_half,
  output logic [1:0]      loaded_a,
  output logic [1:0]      loaded_b,
  output logic [1:0][6:0] last_word_a,
  output logic [1:0][6:0] last_word_b,
  output logic            busy
);

  // Lane requests, index 0 for operand A and 1 for operand B
  logic [1:0]   lane_read;
  logic [7:0]   lane_read_address [2];
  logic [1:0]   release_valid;
  logic [1:0]   release_half;

  // Half state, indexed by {operand, half}
  logic [3:0]   held;
  logic [3:0]   loaded;
  logic [6:0]   last_word [4];

  // Next half of each operand
  logic [1:0]   next_half;

  // Operand in progress
  logic         receiving;
  logic         current_operand;
  logic         current_half;
  logic [6:0]   word_count;
  logic         full;

  // Write registers
  logic [1:0]   pending;
  logic [1:0]   pending_last;
  logic [7:0]   pending_address [2];
  logic [63:0]  pending_data [2];
  logic [1:0]   drain;

  // Presented word
  logic         word_operand;
  logic         drop;
  logic         half_free;
  logic         accept;
  logic         take;
  logic         take_first;
  logic         overlong_end;

  // SRAM ports
  logic [1:0]   sram_read;
  logic [1:0]   sram_write;
  logic [7:0]   sram_address [2];
  logic [63:0]  sram_read_data [2];

  // Index the lane's requests by operand
  assign lane_read[0] = read_a;
  assign lane_read[1] = read_b;
  assign lane_read_address[0] = read_a_address;
  assign lane_read_address[1] = read_b_address;
  assign release_valid[0] = release_a;
  assign release_valid[1] = release_b;
  assign release_half[0] = release_a_half;
  assign release_half[1] = release_b_half;

  // Drain each write register unless the lane reads that SRAM
  assign drain = pending & ~lane_read;

  // Classify the presented word
  // The stream input drops whole operands before they reach the lane, so
  // only the words past 128 of an overlong operand are dropped here.
  assign word_operand = in_first ? in_operand : current_operand;
  assign half_free = ~held[{in_operand, next_half[in_operand]}];
  assign drop = ~in_first & ~(receiving & ~full);

  // Accept dropped words at once and kept words when their write can go
  always_comb begin
    if (rst) begin
      in_ready = 1'b0;
    end else if (drop) begin
      in_ready = 1'b1;
    end else if (in_first) begin
      in_ready = half_free & (~pending[in_operand] | drain[in_operand]);
    end else begin
      in_ready = ~pending[current_operand] | drain[current_operand];
    end
  end

  assign accept = in_valid & in_ready;
  assign take = accept & ~drop;
  assign take_first = take & in_first;
  assign overlong_end = accept & ~in_first & in_last & receiving & full;

  // Track the operand in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      current_operand <= 1'b0;
      current_half <= 1'b0;
      word_count <= '0;
      full <= 1'b0;
    end else if (accept) begin
      if (in_first) begin
        receiving <= ~in_last;
        current_operand <= in_operand;
        current_half <= next_half[in_operand];
        word_count <= 7'd1;
        full <= 1'b0;
      end else begin
        if (in_last) begin
          receiving <= 1'b0;
        end
        if (take) begin
          word_count <= word_count + 7'd1;
          full <= word_count == 7'd127;
        end
      end
    end
  end

  // Pair the operands in the order they arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      next_half <= '0;
    end else if (take_first) begin
      next_half[in_operand] <= ~next_half[in_operand];
    end
  end

  for (genvar operand = 0; operand < 2; operand++) begin : gen_operand

    // Load the write register
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[operand] <= 1'b0;
        pending_last[operand] <= 1'b0;
      end else if (take & (word_operand == operand)) begin
        pending[operand] <= 1'b1;
        pending_last[operand] <= in_last;
      end else if (drain[operand]) begin
        pending[operand] <= 1'b0;
        pending_last[operand] <= 1'b0;
      end else if (overlong_end & (current_operand == operand)) begin
        pending_last[operand] <= 1'b1;
      end
    end

    // Capture every presented word while the register is free, because
    // only a taken word is marked pending. This keeps the order checks and
    // the ready logic off the enable of the 72 data and address bits.
    always_ff @(posedge clk) begin
      if (~pending[operand] | drain[operand]) begin
        pending_data[operand] <= in_data;
        if (in_first) begin
          pending_address[operand] <= {next_half[operand], 7'd0};
        end else begin
          pending_address[operand] <= {current_half, word_count};
        end
      end
    end

    // Keep the state of both halves
    // An overlong operand ends on a dropped word, so its half is marked
    // loaded either at once or by its last kept word still waiting to drain.
    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic here;
      logic ends_here;
      logic opens_here;
      logic frees_here;

      assign here = (current_operand == operand) & (current_half == half);
      assign ends_here = (drain[operand] & pending_last[operand] & (pending_address[operand][7] == half))
                       | (overlong_end & here & (~pending[operand] | drain[operand]));
      assign opens_here = take_first & (in_operand == operand) & (next_half[operand] == half);
      assign frees_here = release_valid[operand] & (release_half[operand] == half);

      always_ff @(posedge clk) begin
        if (rst) begin
          held[2 * operand + half] <= 1'b0;
          loaded[2 * operand + half] <= 1'b0;
        end else if (frees_here) begin
          held[2 * operand + half] <= 1'b0;
          loaded[2 * operand + half] <= 1'b0;
        end else begin
          if (opens_here) begin
            held[2 * operand + half] <= 1'b1;
          end
          if (ends_here) begin
            loaded[2 * operand + half] <= 1'b1;
          end
        end
      end
    end

    // Give the lane's reads priority over stream writes
    assign sram_read[operand] = lane_read[operand] & ~rst;
    assign sram_write[operand] = pending[operand] & ~lane_read[operand] & ~rst;
    assign sram_address[operand] = lane_read[operand] ? lane_read_address[operand] : pending_address[operand];

  end

  // Record the last word of every operand
  always_ff @(posedge clk) begin
    if (accept & in_last & ~drop) begin
      if (in_first) begin
        last_word[{in_operand, next_half[in_operand]}] <= 7'd0;
      end else begin
        last_word[{current_operand, current_half}] <= word_count;
      end
    end else if (overlong_end) begin
      last_word[{current_operand, current_half}] <= 7'd127;
    end
  end

  // Store A and B in their own SRAMs
  mac_sram_256x64 u_sram_a (
    .clk        (clk),
    .read       (sram_read[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (pending_data[0]),
    .read_data  (sram_read_data[0])
  );

  mac_sram_256x64 u_sram_b (
    .clk        (clk),
    .read       (sram_read[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (pending_data[1]),
    .read_data  (sram_read_data[1])
  );

  // Report the half state to the sequencer
  assign read_a_data = sram_read_data[0];
  assign read_b_data = sram_read_data[1];
  assign loaded_a = loaded[1:0];
  assign loaded_b = loaded[3:2];
  assign last_word_a[0] = last_word[0];
  assign last_word_a[1] = last_word[1];
  assign last_word_b[0] = last_word[2];
  assign last_word_b[1] = last_word[3];
  assign busy = |held;

  // Check the handshake with the sequencer
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(read_a & !loaded[{1'b0, read_a_address[7]}]))
        else $error("mac_operand_buffer: read of an A half that is not loaded");
      assert (!(read_b & !loaded[{1'b1, read_b_address[7]}]))
        else $error("mac_operand_buffer: read of a B half that is not loaded");
      assert (!(pending[0] & loaded[{1'b0, pending_address[0][7]}]))
        else $error("mac_operand_buffer: write into a loaded A half");
      assert (!(pending[1] & loaded[{1'b1, pending_address[1][7]}]))
        else $error("mac_operand_buffer: write into a loaded B half");
    end
  end

endmodule
