// Lane testbench

`timescale 1ns/1ps

module lane_tb;

  localparam int WATCHDOG_CYCLES = 80000;
  localparam int THROUGHPUT_LIMIT = 4311;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_operand = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_ready = 1'b0;
  logic        busy;

  string       test_name;
  int          seed;
  int          seed_state;
  int          sweep_first;
  int          sweep_last;
  int          sweep_span;
  real         half_period;
  int          cycle = 0;
  int          errors = 0;

  // Run the clock from the period given on the command line
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period) clk = ~clk;
    end
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Connect the lane
  mac_lane dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_operand     (in_operand),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .busy           (busy)
  );

  // Stream words queued for the lane
  // Queue only operands that the stream input keeps, because it drops
  // disabled and order-breaking operands before they reach a lane.
  // Keep plain vectors in the queues, because Icarus takes no queue of structs
  typedef struct packed {
    logic [63:0] data;
    logic        operand;
    logic        first;
    logic        last;
    logic [7:0]  gap;
  } stream_word_t;

  logic [$bits(stream_word_t)-1:0] stream[$];

  // Result words expected from the lane
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [31:0] product;
  } result_word_t;

  logic [$bits(result_word_t)-1:0] expected[$];
  result_word_t  head_result;

  // Reference model of the overlong cut and pairing
  logic [8191:0] kept_a_value[$];
  logic [8191:0] kept_b_value[$];
  int            kept_a_words[$];
  int            kept_b_words[$];
  logic [8191:0] collect_value;
  int            collect_words;
  int            collect_total;
  logic          collect_operand;
  logic          collect_active;
  int            products_expected;
  int            products_seen;
  int            overlong_operands;

  // Output control and measurement
  int            ready_percent = 100;
  int            result_word_index;
  int            last_word_cycle[$];
  int            progress_cycle;
  logic          previous_stalled;
  logic [63:0]   previous_data;
  logic          previous_last;

  // Return the fate of a word before it is accepted
  function automatic logic predict_drop(stream_word_t word);
    if (word.first) begin
      return 1'b0;
    end
    return !collect_active || collect_words >= 128;
  endfunction

  // Queue the reference result of a product
  // Sum each result column over its limb pairs (product scanning), which is
  // a different order from the lane's row by row accumulation. Products of
  // up to eight words are also checked against the multiply operator.
  logic [31:0] reference_a [256];
  logic [31:0] reference_b [256];
  logic [31:0] reference_limb [512];

  function automatic void pair_products();
    logic [95:0]  column_sum;
    logic [63:0]  limb_product;
    logic [1023:0] short_product;
    logic [8191:0] a_value;
    logic [8191:0] b_value;
    int           a_limbs;
    int           b_limbs;
    int           total;
    result_word_t result;
    while (kept_a_value.size() > 0 && kept_b_value.size() > 0) begin
      a_value = kept_a_value[0];
      b_value = kept_b_value[0];
      a_limbs = 2 * kept_a_words[0];
      b_limbs = 2 * kept_b_words[0];
      for (int index = 0; index < a_limbs; index++) begin
        reference_a[index] = a_value[32 * index +: 32];
      end
      for (int index = 0; index < b_limbs; index++) begin
        reference_b[index] = b_value[32 * index +: 32];
      end
      column_sum = '0;
      for (int column = 0; column < a_limbs + b_limbs; column++) begin
        for (int row = 0; row < a_limbs; row++) begin
          if (column - row >= 0 && column - row < b_limbs) begin
            limb_product = {32'd0, reference_a[row]} * {32'd0, reference_b[column - row]};
            column_sum = column_sum + {32'd0, limb_product};
          end
        end
        reference_limb[column] = column_sum[31:0];
        column_sum = column_sum >> 32;
      end
      total = kept_a_words[0] + kept_b_words[0];
      if (total <= 8) begin
        short_product = {512'd0, a_value[511:0]} * {512'd0, b_value[511:0]};
        for (int column = 0; column < 2 * total; column++) begin
          if (short_product[32 * column +: 32] !== reference_limb[column]) begin
            errors++;
            $display("lane_tb: reference limb %0d disagrees with the multiply operator", column);
          end
        end
      end
      for (int word = 0; word < total; word++) begin
        result.data = {reference_limb[2 * word + 1], reference_limb[2 * word]};
        result.last = word == total - 1;
        result.product = products_expected;
        expected.push_back(result);
      end
      void'(kept_a_value.pop_front());
      void'(kept_b_value.pop_front());
      void'(kept_a_words.pop_front());
      void'(kept_b_words.pop_front());
      products_expected++;
    end
  endfunction

  // Keep the first 128 words of an accepted operand
  function automatic void model_accept(stream_word_t word);
    if (word.first) begin
      collect_operand = word.operand;
      collect_value = '0;
      collect_words = 0;
      collect_total = 0;
      collect_active = 1'b1;
    end
    collect_total++;
    if (collect_active) begin
      if (collect_words < 128) begin
        collect_value[64 * collect_words +: 64] = word.data;
        collect_words++;
      end else if (collect_total == 129) begin
        overlong_operands++;
      end
    end
    if (word.last) begin
      if (collect_active) begin
        if (collect_operand) begin
          kept_b_value.push_back(collect_value);
          kept_b_words.push_back(collect_words);
        end else begin
          kept_a_value.push_back(collect_value);
          kept_a_words.push_back(collect_words);
        end
        pair_products();
      end
      collect_active = 1'b0;
    end
  endfunction

  // Forget every operand and result, as a main reset does
  function automatic void model_reset();
    stream.delete();
    expected.delete();
    kept_a_value.delete();
    kept_b_value.delete();
    kept_a_words.delete();
    kept_b_words.delete();
    collect_active = 1'b0;
    result_word_index = 0;
  endfunction

  // Build operand values
  function automatic logic [63:0] make_word(int pattern, int index);
    case (pattern)
      0: return {$urandom(), $urandom()};
      1: return '1;
      2: return '0;
      3: return (index % 2 == 0) ? 64'hAAAA_AAAA_5555_5555 : 64'hFFFF_FFFF_0000_0001;
      default: return {$urandom_range(0, 3) == 0 ? 32'hFFFF_FFFF : $urandom(), $urandom_range(0, 3) == 0 ? 32'd0 : $urandom()};
    endcase
  endfunction

  // Queue an operand of the given length
  function automatic void queue_operand(logic operand, int words, int pattern, int gap_max);
    stream_word_t word;
    for (int index = 0; index < words; index++) begin
      word.data = make_word(pattern, index);
      word.operand = operand;
      word.first = index == 0;
      word.last = index == words - 1;
      word.gap = gap_max == 0 ? 8'd0 : 8'($urandom_range(0, gap_max));
      stream.push_back(word);
    end
  endfunction

  // Queue an operand of one word
  function automatic void queue_value(logic operand, logic [63:0] value);
    stream_word_t word;
    word.data = value;
    word.operand = operand;
    word.first = 1'b1;
    word.last = 1'b1;
    word.gap = 0;
    stream.push_back(word);
  endfunction

  // Drive the stream from the queue, as the skid registers of the tile do
  logic         presenting = 1'b0;
  int           gap_count = -1;
  stream_word_t head_word;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      presenting = 1'b0;
      gap_count = -1;
    end else begin
      if (in_valid && in_ready) begin
        head_word = stream[0];
        model_accept(head_word);
        void'(stream.pop_front());
        presenting = 1'b0;
        gap_count = -1;
        progress_cycle = cycle;
      end else if (in_valid && predict_drop(head_word)) begin
        errors++;
        $display("lane_tb: cycle %0d a word to be dropped waits", cycle);
      end
      if (!presenting && stream.size() > 0) begin
        head_word = stream[0];
        if (gap_count < 0) begin
          gap_count = int'(head_word.gap);
        end
        if (gap_count == 0) begin
          presenting = 1'b1;
          in_data <= head_word.data;
          in_operand <= head_word.operand;
          in_first <= head_word.first;
          in_last <= head_word.last;
        end else begin
          gap_count--;
        end
      end
      in_valid <= presenting;
    end
  end

  // Check the result words and the stream rules on the output
  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
      previous_stalled <= 1'b0;
    end else begin
      if (previous_stalled && (!out_valid || out_data !== previous_data || out_last !== previous_last)) begin
        errors++;
        $display("lane_tb: cycle %0d output changed while stalled", cycle);
      end
      if (out_valid && out_ready) begin
        progress_cycle = cycle;
        if (expected.size() == 0) begin
          errors++;
          $display("lane_tb: cycle %0d unexpected result word %h", cycle, out_data);
        end else begin
          head_result = expected[0];
          if (out_data !== head_result.data || out_last !== head_result.last) begin
            errors++;
            if (errors < 20) begin
              $display("lane_tb: cycle %0d product %0d word %0d is %h last %b, expected %h last %b", cycle,
                       head_result.product, result_word_index, out_data, out_last, head_result.data, head_result.last);
            end
          end
          result_word_index++;
          if (head_result.last) begin
            products_seen++;
            result_word_index = 0;
            last_word_cycle.push_back(cycle);
          end
          void'(expected.pop_front());
        end
      end
      previous_stalled <= out_valid && !out_ready;
      previous_data <= out_data;
      previous_last <= out_last;
      out_ready <= $urandom_range(1, 100) <= ready_percent;
    end
  end

  // Tell whether the lane still holds an operand without its partner
  function automatic logic unpaired();
    return kept_a_value.size() > 0 || kept_b_value.size() > 0;
  endfunction

  // Wait until the queued traffic has been sent and checked
  task automatic drain(int limit);
    int start;
    start = cycle;
    progress_cycle = cycle;
    while (stream.size() > 0 || expected.size() > 0 || (busy && !unpaired())) begin
      @(posedge clk);
      if (cycle - progress_cycle > limit) begin
        errors++;
        $display("lane_tb: watchdog, %0d words queued, %0d results expected, busy %b", stream.size(), expected.size(), busy);
        return;
      end
    end
    repeat (20) @(posedge clk);
    if (busy !== unpaired()) begin
      errors++;
      $display("lane_tb: busy %b with %0d A and %0d B operands unpaired", busy, kept_a_value.size(), kept_b_value.size());
    end
    $display("lane_tb: drained after %0d cycles, %0d products checked", cycle - start, products_seen);
  endtask

  // Hold the reset for the given number of cycles
  task automatic pulse_reset(int cycles);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      model_reset();
    end
    if (busy !== 1'b0 || out_valid !== 1'b0 || in_ready !== 1'b0) begin
      errors++;
      $display("lane_tb: cycle %0d lane not idle in reset: busy %b out_valid %b in_ready %b", cycle, busy, out_valid, in_ready);
    end
    rst <= 1'b0;
    @(posedge clk);
  endtask

  // Send products of random sizes, in every order the rule allows
  task automatic random_traffic(int operands, int max_words, int gap_max, int overlong_percent);
    int sent[2];
    logic operand;
    int words;
    sent[0] = 0;
    sent[1] = 0;
    for (int index = 0; index < operands; index++) begin
      operand = 1'($urandom_range(0, 1));
      if (sent[operand] >= sent[!operand] + 2) begin
        operand = !operand;
      end
      words = $urandom_range(1, 3) == 1 ? $urandom_range(1, max_words) : $urandom_range(1, 6);
      if ($urandom_range(1, 100) <= overlong_percent) begin
        words = $urandom_range(129, 133);
      end
      queue_operand(operand, words, $urandom_range(0, 4), gap_max);
      sent[operand]++;
    end
  endtask

  // Measure the interval between back-to-back 2,048-bit products
  task automatic throughput_run(int products);
    int interval;
    int worst;
    real rate;
    for (int index = 0; index < products; index++) begin
      queue_operand(1'b0, 32, 0, 0);
      queue_operand(1'b1, 32, 0, 0);
    end
    drain(WATCHDOG_CYCLES);
    worst = 0;
    for (int index = 1; index < last_word_cycle.size(); index++) begin
      interval = last_word_cycle[index] - last_word_cycle[index - 1];
      $display("lane_tb: product %0d ended %0d cycles after the one before", index, interval);
      if (interval > worst) begin
        worst = interval;
      end
    end
    rate = 4096.0 / real'(worst);
    $display("FIGURE product_cycles %0d", worst);
    $display("FIGURE limb_products_per_cycle %0.3f", rate);
    if (worst == 0 || worst > THROUGHPUT_LIMIT) begin
      errors++;
      $display("lane_tb: interval %0d cycles is over %0d", worst, THROUGHPUT_LIMIT);
    end
  endtask

  // Run the selected test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    model_reset();
    products_expected = 0;
    products_seen = 0;
    overlong_operands = 0;
    $display("lane_tb: test %s, seed %0d", test_name, seed);

    // Start from the state left by power-up and take the reset
    rst = 1'b1;
    repeat (16) @(posedge clk);
    if (busy !== 1'b0 || out_valid !== 1'b0 || in_ready !== 1'b0) begin
      errors++;
      $display("lane_tb: lane not idle at the end of the first reset: busy %b out_valid %b in_ready %b", busy, out_valid, in_ready);
    end
    rst <= 1'b0;
    @(posedge clk);

    if (test_name == "basic") begin
      $display("lane_tb: single-word products from the review cases");
      queue_value(1'b0, 64'd3);
      queue_value(1'b1, 64'd3);
      queue_value(1'b0, 64'd0);
      queue_value(1'b1, 64'hFFFF_FFFF);
      queue_value(1'b1, 64'hFFFF_FFFF_FFFF_FFFF);
      queue_value(1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
      drain(2000);
      $display("lane_tb: products of mixed sizes");
      queue_operand(1'b0, 1, 0, 0);
      queue_operand(1'b1, 2, 0, 0);
      queue_operand(1'b1, 3, 0, 0);
      queue_operand(1'b0, 5, 0, 0);
      queue_operand(1'b0, 7, 3, 0);
      queue_operand(1'b1, 4, 1, 0);
      queue_operand(1'b0, 4, 4, 0);
      queue_operand(1'b1, 4, 4, 0);
      queue_operand(1'b0, 1, 1, 0);
      queue_operand(1'b1, 128, 0, 0);
      queue_operand(1'b0, 128, 0, 0);
      queue_operand(1'b1, 1, 1, 0);
      queue_operand(1'b0, 5, 0, 0);
      queue_operand(1'b1, 64, 0, 0);
      queue_operand(1'b0, 3, 0, 0);
      queue_operand(1'b1, 5, 0, 0);
      drain(20000);
      $display("lane_tb: all-ones operands of 128 words");
      queue_operand(1'b0, 128, 1, 0);
      queue_operand(1'b1, 128, 1, 0);
      drain(WATCHDOG_CYCLES);
    end else if (test_name == "order") begin
      $display("lane_tb: order A A B B");
      queue_operand(1'b0, 2, 0, 0);
      queue_operand(1'b0, 3, 0, 0);
      queue_operand(1'b1, 1, 0, 0);
      queue_operand(1'b1, 2, 0, 0);
      drain(4000);
      $display("lane_tb: order B A");
      queue_operand(1'b1, 2, 0, 0);
      queue_operand(1'b0, 3, 0, 0);
      drain(4000);
      $display("lane_tb: order A1 B1 A2 A3 B2 B3");
      queue_operand(1'b0, 16, 0, 0);
      queue_operand(1'b1, 16, 0, 0);
      queue_operand(1'b0, 8, 0, 0);
      queue_operand(1'b0, 4, 0, 0);
      queue_operand(1'b1, 8, 0, 0);
      queue_operand(1'b1, 4, 0, 0);
      drain(8000);
      $display("lane_tb: order B B A A");
      queue_operand(1'b1, 3, 0, 0);
      queue_operand(1'b1, 3, 0, 0);
      queue_operand(1'b0, 3, 0, 0);
      queue_operand(1'b0, 3, 0, 0);
      drain(4000);
    end else if (test_name == "overlong") begin
      $display("lane_tb: operand of 130 words while the lane computes");
      queue_operand(1'b0, 64, 0, 0);
      queue_operand(1'b1, 64, 0, 0);
      queue_operand(1'b0, 130, 0, 0);
      queue_operand(1'b1, 129, 1, 0);
      queue_operand(1'b0, 128, 0, 0);
      queue_operand(1'b1, 2, 0, 0);
      drain(WATCHDOG_CYCLES);
      $display("lane_tb: operand of 131 words while two A operands wait");
      queue_operand(1'b0, 40, 0, 0);
      queue_operand(1'b1, 40, 0, 0);
      queue_operand(1'b0, 3, 0, 0);
      queue_operand(1'b0, 2, 0, 0);
      queue_operand(1'b1, 131, 0, 0);
      queue_operand(1'b1, 2, 0, 0);
      drain(WATCHDOG_CYCLES);
      if (overlong_operands != 3) begin
        errors++;
        $display("lane_tb: %0d overlong operands cut, 3 planned", overlong_operands);
      end
    end else if (test_name == "backpressure") begin
      $display("lane_tb: random sizes with the output often stalled");
      ready_percent = 20;
      random_traffic(60, 40, 2, 0);
      drain(WATCHDOG_CYCLES);
    end else if (test_name == "random") begin
      $display("lane_tb: random traffic with overlong operands and gaps");
      ready_percent = $urandom_range(30, 100);
      random_traffic(200, 128, 3, 3);
      drain(WATCHDOG_CYCLES * 4);
    end else if (test_name == "reset") begin
      for (int round = 0; round < 12; round++) begin
        $display("lane_tb: reset round %0d", round);
        ready_percent = round % 3 == 0 ? 5 : 100;
        random_traffic(12, 24, 1, 0);
        repeat ($urandom_range(1, 1500)) @(posedge clk);
        pulse_reset(16);
        ready_percent = 100;
        queue_value(1'b0, 64'd3);
        queue_value(1'b1, 64'd5);
        random_traffic(6, 10, 0, 0);
        drain(8000);
      end
    end else if (test_name == "sweep") begin
      if (!$value$plusargs("first=%d", sweep_first)) begin
        sweep_first = 1;
      end
      if (!$value$plusargs("last=%d", sweep_last)) begin
        sweep_last = 12;
      end
      if (!$value$plusargs("span=%d", sweep_span)) begin
        sweep_span = 12;
      end
      for (int a_words = sweep_first; a_words <= sweep_last; a_words++) begin
        $display("lane_tb: sweep A of %0d words against B of 1 to %0d words", a_words, sweep_span);
        for (int b_words = 1; b_words <= sweep_span; b_words++) begin
          if (b_words % 2 == 0) begin
            queue_operand(1'b1, b_words, (a_words + b_words) % 5, 0);
            queue_operand(1'b0, a_words, 1, 0);
          end else begin
            queue_operand(1'b0, a_words, (a_words + b_words) % 5, 0);
            queue_operand(1'b1, b_words, 1, 0);
          end
        end
        drain(WATCHDOG_CYCLES);
      end
      if (sweep_span < 128) begin
        $display("lane_tb: sweep single words against 1 to 128 words");
        for (int words = 1; words <= 128; words++) begin
          queue_operand(1'b0, 1, 4, 0);
          queue_operand(1'b1, words, 4, 0);
          queue_operand(1'b1, 1, 4, 0);
          queue_operand(1'b0, words, 4, 0);
        end
        drain(WATCHDOG_CYCLES);
      end
    end else if (test_name == "throughput") begin
      $display("lane_tb: back-to-back products of 2,048-bit operands");
      throughput_run(6);
    end else begin
      errors++;
      $display("lane_tb: unknown test %s", test_name);
    end

    // Report the counts
    $display("lane_tb: %0d overlong operands cut", overlong_operands);
    $display("lane_tb: %0d products expected, %0d checked", products_expected, products_seen);
    if (errors == 0 && products_seen > 0) begin
      $display("lane_tb: PASS");
    end else begin
      $display("lane_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
