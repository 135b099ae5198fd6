// Lane sequencer

module mac_sequencer (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      loaded_a,
  input  logic [1:0]      loaded_b,
  input  logic [1:0][6:0] last_word_a,
  input  logic [1:0][6:0] last_word_b,
  output logic            read_a,
  output logic [7:0]      read_a_address,
  output logic            read_b,
  output logic [7:0]      read_b_address,
  output logic            release_a,
  output logic            release_a_half,
  output logic            release_b,
  output logic            release_b_half,
  output logic            capture_a,
  output logic            capture_b,
  output logic            select_a_high,
  output logic            select_b_high,
  output logic            token_valid,
  output logic            token_half,
  output logic [8:0]      token_column,
  output logic [8:0]      token_column_next,
  output logic            token_row_start,
  output logic            token_row_end,
  output logic            token_read_low,
  output logic            token_read_high,
  output logic            token_last,
  input  logic            half_free,
  input  logic            half_free_index,
  output logic            busy,
  output logic            active
);

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [8:0] column;
    logic [8:0] column_next;
    logic       row_start;
    logic       row_end;
    logic       read_low;
    logic       read_high;
    logic       last;
  } token_t;

  // Product state
  logic       running;
  logic       half;
  logic       next_half;
  logic [1:0] accumulator_busy;
  logic [7:0] last_row;
  logic [7:0] last_column;

  // Candidate limb product
  logic [7:0] row;
  logic [7:0] column_in_row;
  logic [8:0] column;
  logic [8:0] column_next;

  logic       candidate_row_start;
  logic       candidate_row_end;
  logic       candidate_last;
  token_t     candidate;
  logic       ready_next;
  logic       hazard;
  logic       issue;
  logic       start;

  // Issue stage and the stages before the accumulator
  token_t     issue_token;
  logic       issue_read_a;
  logic       issue_read_b;
  logic [6:0] issue_a_word;
  logic [6:0] issue_b_word;
  logic       issue_a_high;
  logic       issue_b_high;
  logic       issue_release_a;
  logic       issue_release_b;
  token_t     stage0;
  logic       stage0_read_a;
  logic       stage0_read_b;
  logic       stage0_a_high;
  logic       stage0_b_high;
  token_t     stage1;
  logic       stage1_a_high;
  logic       stage1_b_high;
  token_t     stage2;

  // Describe the candidate
  assign candidate_row_start = column_in_row == 8'd0;
  assign candidate_row_end = column_in_row == last_column;
  assign candidate_last = candidate_row_end & (row == last_row);

  always_comb begin
    candidate.valid = running;
    candidate.half = half;
    candidate.column = column;
    candidate.column_next = column_next;
    candidate.row_start = candidate_row_start;
    candidate.row_end = candidate_row_end;
    candidate.read_low = candidate_row_start & (row != 8'd0);
    candidate.read_high = (row != 8'd0) & ~candidate_row_end;
    candidate.last = candidate_last;
  end

  // Find read-after-write and bank hazards
  // A bank captures a token's reads five cycles and its writes nine cycles
  // after issue. Hold the candidate while it would read a column that one of
  // the four tokens ahead still has to write, or a bank that the fourth token
  // ahead writes in the same cycle.
  function automatic logic reads_written(token_t reader, token_t writer);
    logic low_low;
    logic low_high;
    logic high_low;
    logic high_high;
    low_low = reader.read_low & (reader.column == writer.column);
    low_high = reader.read_low & writer.row_end & (reader.column == writer.column_next);
    high_low = reader.read_high & (reader.column_next == writer.column);
    high_high = reader.read_high & writer.row_end & (reader.column_next == writer.column_next);
    return writer.valid & (reader.half == writer.half) & (low_low | low_high | high_low | high_high);
  endfunction

  function automatic logic bank_clash(token_t reader, token_t writer);
    logic low_low;
    logic low_high;
    logic high_low;
    logic high_high;
    low_low = reader.read_low & (reader.column[1:0] == writer.column[1:0]);
    low_high = reader.read_low & writer.row_end & (reader.column[1:0] == writer.column_next[1:0]);
    high_low = reader.read_high & (reader.column_next[1:0] == writer.column[1:0]);
    high_high = reader.read_high & writer.row_end & (reader.column_next[1:0] == writer.column_next[1:0]);
    return writer.valid & (low_low | low_high | high_low | high_high);
  endfunction

  assign hazard = reads_written(candidate, issue_token)
                | reads_written(candidate, stage0)
                | reads_written(candidate, stage1)
                | reads_written(candidate, stage2)
                | bank_clash(candidate, stage2);

  assign issue = running & ~hazard;

  // Start the next product once its operands are loaded and its half is resolved
  assign ready_next = loaded_a[next_half] & loaded_b[next_half] & ~accumulator_busy[next_half];
  assign start = ready_next & (~running | (issue & candidate_last));

  // Step through rows and columns
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      half <= 1'b0;
      next_half <= 1'b0;
      row <= '0;
      column_in_row <= '0;
      column <= '0;
      column_next <= 9'd1;
      last_row <= '0;
      last_column <= '0;
    end else if (start) begin
      running <= 1'b1;
      half <= next_half;
      next_half <= ~next_half;
      row <= '0;
      column_in_row <= '0;
      column <= '0;
      column_next <= 9'd1;
      last_row <= {next_half ? last_word_a[1] : last_word_a[0], 1'b1};
      last_column <= {next_half ? last_word_b[1] : last_word_b[0], 1'b1};
    end else if (issue) begin
      if (candidate_last) begin
        running <= 1'b0;
      end else if (candidate_row_end) begin
        row <= row + 8'd1;
        column_in_row <= '0;
        column <= {1'b0, row} + 9'd1;
        column_next <= {1'b0, row} + 9'd2;
      end else begin
        column_in_row <= column_in_row + 8'd1;
        column <= column + 9'd1;
        column_next <= column_next + 9'd1;
      end
    end
  end

  // Hold each accumulator half from its start to the end of its resolution
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_busy <= '0;
    end else begin
      if (start) begin
        accumulator_busy[next_half] <= 1'b1;
      end
      if (half_free) begin
        accumulator_busy[half_free_index] <= 1'b0;
      end
    end
  end

  // Register the issued limb product
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_token <= '0;
      issue_read_a <= 1'b0;
      issue_read_b <= 1'b0;
      issue_release_a <= 1'b0;
      issue_release_b <= 1'b0;
    end else begin
      issue_token <= candidate;
      issue_token.valid <= issue;
      issue_read_a <= issue & candidate_row_start & ~row[0];
      issue_read_b <= issue & ~column_in_row[0];
      issue_release_a <= issue & candidate_row_start & (row == {last_row[7:1], 1'b0});
      issue_release_b <= issue & (row == last_row) & (column_in_row == {last_column[7:1], 1'b0});
    end
  end

  // Keep the word addresses and limb selects
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_a_word <= row[7:1];
      issue_b_word <= column_in_row[7:1];
      issue_a_high <= row[0];
      issue_b_high <= column_in_row[0];
    end
  end

  // Read the operand words for the issued product
  assign read_a = issue_read_a;
  assign read_a_address = {issue_token.half, issue_a_word};
  assign read_b = issue_read_b;
  assign read_b_address = {issue_token.half, issue_b_word};
  assign release_a = issue_release_a;
  assign release_a_half = issue_token.half;
  assign release_b = issue_release_b;
  assign release_b_half = issue_token.half;

  // Carry the token towards the accumulator with the operand transport
  always_ff @(posedge clk) begin
    if (rst) begin
      stage0 <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage0_read_a <= 1'b0;
      stage0_read_b <= 1'b0;
    end else begin
      stage0 <= issue_token;
      stage1 <= stage0;
      stage2 <= stage1;
      stage0_read_a <= issue_read_a;
      stage0_read_b <= issue_read_b;
    end
  end

  // Delay the limb selects
  always_ff @(posedge clk) begin
    stage0_a_high <= issue_a_high;
    stage0_b_high <= issue_b_high;
    stage1_a_high <= stage0_a_high;
    stage1_b_high <= stage0_b_high;
  end

  // Drive the operand transport
  assign capture_a = stage0_read_a;
  assign capture_b = stage0_read_b;
  assign select_a_high = stage1_a_high;
  assign select_b_high = stage1_b_high;

  // Hand the token to the accumulator
  assign token_valid = stage2.valid;
  assign token_half = stage2.half;
  assign token_column = stage2.column;
  assign token_column_next = stage2.column_next;
  assign token_row_start = stage2.row_start;
  assign token_row_end = stage2.row_end;
  assign token_read_low = stage2.read_low;
  assign token_read_high = stage2.read_high;
  assign token_last = stage2.last;

  // Report work for the status bit and the lane clock gate
  assign busy = running | (|accumulator_busy);
  assign active = busy | (loaded_a[next_half] & loaded_b[next_half]);

endmodule
