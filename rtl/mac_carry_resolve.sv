// Carry resolution

module mac_carry_resolve (
  input  logic         clk,
  input  logic         rst,
  input  logic         done,
  input  logic         done_half,
  input  logic [8:0]   done_last_column,
  output logic         request,
  output logic         request_half,
  output logic [8:0]   request_column,
  input  logic         grant,
  input  logic [127:0] read_data,
  output logic         half_free,
  output logic         half_free_index,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,
  input  logic         out_ready,
  output logic         active
);

  localparam int DEPTH = 4;

  // Finished halves waiting for resolution
  logic [1:0]       pending;
  logic [8:0]       last_column [2];
  logic             half;
  logic [8:0]       column;
  logic             final_column;

  // Limbs granted and not yet sent, two for each word in the queue
  logic [3:0]       reserved;
  logic             pop;

  // Resolution pipeline
  // Add only the low 42 bits of each word and keep 10 bits of carry. A column
  // holds at most 512 terms below 2^32, which keeps both of its words below
  // 2^41 and the carry into the next column at or below 2^9.
  logic             read_valid;
  logic             read_first;
  logic             read_last;
  logic             add_valid;
  logic             add_first;
  logic             add_last;
  logic [41:0]      add_sum;
  logic [41:0]      add_carry;
  logic             split_valid;
  logic             split_first;
  logic             split_last;
  logic [41:0]      total;
  logic             carry_valid;
  logic             carry_first;
  logic             carry_last;
  logic [9:0]       low;
  logic [21:0]      middle;
  logic [21:0]      middle_next;
  logic             middle_full;
  logic [9:0]       upper;
  logic [9:0]       upper_next;
  logic [9:0]       carry_in;
  logic [10:0]      low_sum;
  logic [31:0]      limb;
  logic [9:0]       carry_out;
  logic             odd;
  logic             limb_odd;
  logic [31:0]      low_limb;
  logic             push;

  // Result word queue
  logic [63:0]            queue_data [DEPTH];
  logic [DEPTH-1:0]       queue_last;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;

  // Request the next column while the queue has room for it
  assign final_column = column == last_column[half];
  assign request = pending[half] & (reserved < 4'd8);
  assign request_half = half;
  assign request_column = column;

  // Step through the columns of each finished half
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      half <= 1'b0;
      column <= '0;
      half_free <= 1'b0;
      half_free_index <= 1'b0;
    end else begin
      half_free <= grant & final_column;
      half_free_index <= half;
      if (grant) begin
        if (final_column) begin
          pending[half] <= 1'b0;
          half <= ~half;
          column <= '0;
        end else begin
          column <= column + 9'd1;
        end
      end
      if (done) begin
        pending[done_half] <= 1'b1;
      end
    end
  end

  // Record the last column of each half
  always_ff @(posedge clk) begin
    if (done) begin
      last_column[done_half] <= done_last_column;
    end
  end

  // Count reserved limbs
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {3'd0, grant} - {1'b0, pop, 1'b0};
    end
  end

  // Follow each granted column through the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      split_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      read_valid <= grant;
      add_valid <= read_valid;
      split_valid <= add_valid;
      carry_valid <= split_valid;
    end
  end

  // Add the sum and carry words
  always_ff @(posedge clk) begin
    read_first <= column == 9'd0;
    read_last <= final_column;
    if (read_valid) begin
      add_first <= read_first;
      add_last <= read_last;
      add_sum <= read_data[41:0];
      add_carry <= read_data[105:64];
    end
    if (add_valid) begin
      split_first <= add_first;
      split_last <= add_last;
      total <= add_sum + add_carry;
    end
  end

  // Precompute both outcomes of each inner carry
  always_ff @(posedge clk) begin
    if (split_valid) begin
      carry_first <= split_first;
      carry_last <= split_last;
      low <= total[9:0];
      middle <= total[31:10];
      middle_next <= total[31:10] + 22'd1;
      middle_full <= &total[31:10];
      upper <= total[41:32];
      upper_next <= total[41:32] + 10'd1;
    end
  end

  // Add the incoming carry, one column each cycle
  assign low_sum = {1'b0, low} + {1'b0, carry_first ? 10'd0 : carry_in};
  assign limb = {low_sum[10] ? middle_next : middle, low_sum[9:0]};
  assign carry_out = (low_sum[10] & middle_full) ? upper_next : upper;

  // Restart the limb parity with every result
  assign limb_odd = odd & ~carry_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd <= 1'b0;
    end else if (carry_valid) begin
      odd <= ~limb_odd;
    end
  end

  // Keep the carry and the even limb
  always_ff @(posedge clk) begin
    if (carry_valid) begin
      carry_in <= carry_out;
      low_limb <= limb;
    end
  end

  // Pair the limbs into result words
  assign push = carry_valid & limb_odd;

  // Write the tail entry with every limb, because the reserved count keeps
  // the queue from being full while a limb is in the pipeline
  always_ff @(posedge clk) begin
    if (carry_valid) begin
      queue_data[tail] <= {limb, low_limb};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_last <= '0;
    end else if (carry_valid) begin
      queue_last[tail] <= carry_last;
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Present the head of the queue
  assign out_valid = count != 3'd0;
  assign out_data = queue_data[head];
  assign out_last = queue_last[head];
  assign active = (|pending) | (reserved != 4'd0);

  // Check the queue bounds
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(carry_valid & (count == 3'(DEPTH))))
        else $error("mac_carry_resolve: result queue full with a limb in the pipeline");
      assert (reserved <= 4'd8)
        else $error("mac_carry_resolve: more limbs reserved than the queue holds");
      assert (!(read_valid & ((read_data[63:41] != '0) | (read_data[127:105] != '0))))
        else $error("mac_carry_resolve: column word at or above 2^41");
    end
  end

endmodule
