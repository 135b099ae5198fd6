// Sequencer mutant equivalence harness

module sequencer_equal (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      loaded_a,
  input  logic [1:0]      loaded_b,
  input  logic [1:0][6:0] last_word_a,
  input  logic [1:0][6:0] last_word_b,
  input  logic            half_free,
  input  logic            half_free_index
);

  logic first = 1'b1;

  // Feed both copies the same inputs
  mac_sequencer u_original (
    .clk             (clk),
    .rst             (rst),
    .loaded_a        (loaded_a),
    .loaded_b        (loaded_b),
    .last_word_a     (last_word_a),
    .last_word_b     (last_word_b),
    .half_free       (half_free),
    .half_free_index (half_free_index)
  );

  mac_sequencer_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .loaded_a        (loaded_a),
    .loaded_b        (loaded_b),
    .last_word_a     (last_word_a),
    .last_word_b     (last_word_b),
    .half_free       (half_free),
    .half_free_index (half_free_index)
  );

  // Gather the outputs and the registers of one copy
  `define SEQUENCER_OUTPUTS(copy) { \
    copy.read_a, copy.read_a_address, copy.read_b, copy.read_b_address, \
    copy.release_a, copy.release_a_half, copy.release_b, copy.release_b_half, \
    copy.capture_a, copy.capture_b, copy.select_a_high, copy.select_b_high, \
    copy.token_valid, copy.token_half, copy.token_column, copy.token_column_next, \
    copy.token_row_start, copy.token_row_end, copy.token_read_low, copy.token_read_high, \
    copy.token_last, copy.busy, copy.active}

  `define SEQUENCER_REGISTERS(copy) { \
    copy.running, copy.half, copy.next_half, copy.accumulator_busy, copy.last_row, \
    copy.last_column, copy.row, copy.column_in_row, copy.column, copy.column_next, \
    copy.issue_token, copy.issue_read_a, copy.issue_read_b, copy.issue_a_word, \
    copy.issue_b_word, copy.issue_a_high, copy.issue_b_high, copy.issue_release_a, \
    copy.issue_release_b, copy.stage0, copy.stage0_read_a, copy.stage0_read_b, \
    copy.stage0_a_high, copy.stage0_b_high, copy.stage1, copy.stage1_a_high, \
    copy.stage1_b_high, copy.stage2}

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Start both copies under reset
  // The script starts every register at zero, so the copies begin equal.
  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // Keep the copies equal
  always_comb begin
    assert (`SEQUENCER_REGISTERS(u_original) == `SEQUENCER_REGISTERS(u_mutant));
    assert (`SEQUENCER_OUTPUTS(u_original) == `SEQUENCER_OUTPUTS(u_mutant));
  end

  // Hold the position of the candidate limb product
  // These lemmas bound the states that the induction step may start from.
  always_comb begin
    if (!first) begin
      assert (u_original.column == 9'(u_original.row) + 9'(u_original.column_in_row));
      assert (u_original.column_next == u_original.column + 9'd1);
      assert (u_original.column_in_row <= u_original.last_column);
      assert (u_original.row <= u_original.last_row);
    end
  end

  // Reach the term that the mutant removes
  // The term is true in reachable states, where the proof shows that
  // another term of the hazard is true as well.
  always_comb begin
    cover (!first && u_original.running && u_original.stage1.valid && u_original.candidate.read_high
           && u_original.stage1.row_end && (u_original.candidate.half == u_original.stage1.half)
           && (u_original.candidate.column_next == u_original.stage1.column_next));
  end

endmodule
