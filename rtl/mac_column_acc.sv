// Column accumulator

module mac_column_acc (
  input  logic         clk,
  input  logic         rst,
  input  logic         token_valid,
  input  logic         token_half,
  input  logic [8:0]   token_column,
  input  logic [8:0]   token_column_next,
  input  logic         token_row_start,
  input  logic         token_row_end,
  input  logic         token_read_low,
  input  logic         token_read_high,
  input  logic         token_last,
  input  logic [63:0]  product,
  input  logic         resolve_request,
  input  logic         resolve_half,
  input  logic [8:0]   resolve_column,
  output logic         resolve_grant,
  output logic [127:0] resolve_data,
  output logic         done,
  output logic         done_half,
  output logic [8:0]   done_last_column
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

  // Token stages
  token_t              stage2;
  token_t              stage3;
  token_t              stage4;
  token_t              stage5;
  token_t              stage6;
  token_t              stage7;

  // Window data
  logic [127:0]        low_data5;
  logic [127:0]        high_data5;
  logic [127:0]        low_data6;
  logic [127:0]        high_data6;
  logic [127:0]        low_in;
  logic [127:0]        high_in;
  logic [127:0]        retire;
  logic [127:0]        hold;

  // Bank requests, one bit for each bank
  logic [3:0]          read_low;
  logic [3:0]          read_high;
  logic [3:0]          write_low;
  logic [3:0]          write_high;
  logic [3:0]          window_busy;
  logic [3:0]          resolve_hit;
  logic [3:0]          resolve_read;
  logic [1:0]          resolve_bank;

  logic [127:0]        bank_read_data [4];

  // Add one term to a column held as sum and carry words
  function automatic logic [127:0] compress(logic [127:0] entry, logic [31:0] term);
    logic [63:0] sum;
    logic [63:0] carry;
    logic [63:0] addend;
    logic [63:0] majority;
    sum = entry[63:0];
    carry = entry[127:64];
    addend = {32'd0, term};
    majority = (sum & carry) | (sum & addend) | (carry & addend);
    return {majority[62:0], 1'b0, sum ^ carry ^ addend};
  endfunction

  // Select one bank of four
  function automatic logic [3:0] bank_select(logic enable, logic [1:0] bank);
    return enable ? 4'b0001 << bank : 4'b0000;
  endfunction

  // Collect the incoming token
  always_comb begin
    stage2.valid = token_valid;
    stage2.half = token_half;
    stage2.column = token_column;
    stage2.column_next = token_column_next;
    stage2.row_start = token_row_start;
    stage2.row_end = token_row_end;
    stage2.read_low = token_read_low;
    stage2.read_high = token_read_high;
    stage2.last = token_last;
  end

  // Delay the token to the compression and write-back stages
  // Decode the banks of the window's reads and writes one stage ahead, so
  // that each falling-edge request register sees only a select.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage6 <= '0;
      stage7 <= '0;
      read_low <= '0;
      read_high <= '0;
      write_low <= '0;
      write_high <= '0;
    end else begin
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
      stage7 <= stage6;
      read_low <= bank_select(stage2.valid & stage2.read_low, stage2.column[1:0]);
      read_high <= bank_select(stage2.valid & stage2.read_high, stage2.column_next[1:0]);
      write_low <= bank_select(stage6.valid, stage6.column[1:0]);
      write_high <= bank_select(stage6.valid & stage6.row_end, stage6.column_next[1:0]);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic         read;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    // Collect the window's accesses to this bank
    assign window_busy[bank] = read_low[bank] | read_high[bank] | write_low[bank] | write_high[bank];

    // Give carry resolution the bank if the window leaves it idle
    assign resolve_hit[bank] = resolve_request & (resolve_column[1:0] == bank);
    assign resolve_read[bank] = resolve_hit[bank] & ~window_busy[bank];

    // Select the request
    assign read = (read_low[bank] | read_high[bank] | resolve_read[bank]) & ~rst;
    assign write = (write_low[bank] | write_high[bank]) & ~rst;
    assign write_data = write_low[bank] ? retire : hold;

    assign address = write_low[bank]  ? {stage7.half, stage7.column[8:2]}
                   : write_high[bank] ? {stage7.half, stage7.column_next[8:2]}
                   : read_low[bank]   ? {stage3.half, stage3.column[8:2]}
                   : read_high[bank]  ? {stage3.half, stage3.column_next[8:2]}
                   : {resolve_half, resolve_column[8:2]};

    mac_sram_256x128 u_bank (
      .clk        (clk),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // Grant resolution its read
  assign resolve_grant = |resolve_read;

  // Capture the entering columns and wait for the product
  always_ff @(posedge clk) begin
    if (stage4.valid) begin
      low_data5 <= bank_read_data[stage4.column[1:0]];
      high_data5 <= bank_read_data[stage4.column_next[1:0]];
    end
    if (stage5.valid) begin
      low_data6 <= low_data5;
      high_data6 <= high_data5;
    end
  end

  // Pick the window columns, with zero for a column touched the first time
  assign low_in = !stage6.row_start ? hold
                : stage6.read_low ? low_data6
                : '0;
  assign high_in = stage6.read_high ? high_data6 : '0;

  // Compress both halves of the product into their columns
  always_ff @(posedge clk) begin
    if (stage6.valid) begin
      retire <= compress(low_in, product[31:0]);
      hold <= compress(high_in, product[63:32]);
    end
  end

  // Remember the bank of each resolution read
  always_ff @(posedge clk) begin
    if (resolve_grant) begin
      resolve_bank <= resolve_column[1:0];
    end
  end

  assign resolve_data = bank_read_data[resolve_bank];

  // Hand the finished half to carry resolution
  assign done = stage7.valid & stage7.last;
  assign done_half = stage7.half;
  assign done_last_column = stage7.column_next;

  // Check that no bank takes two accesses in one cycle
  always @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(read_low[bank] & read_high[bank]) && !((read_low[bank] | read_high[bank]) & (write_low[bank] | write_high[bank]))
                && !(write_low[bank] & write_high[bank]))
          else $error("mac_column_acc: bank %0d has two window accesses in one cycle", bank);
      end
    end
  end

endmodule
