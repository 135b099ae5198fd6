// SRAM wrapper checker

module wrap_sram_port #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_SPAN = 256
) (
  input  logic clk,
  input  logic run,
  output int   checks,
  output int   errors
);

  logic             read;
  logic             write;
  logic [7:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;

  logic [WIDTH-1:0] model [0:255];
  logic             written [0:255];
  logic             check_pending;
  logic [WIDTH-1:0] expected;

  // Instantiate the wrapper under test
  if (WIDTH == 64) begin : gen_narrow
    mac_sram_256x64 u_sram (
      .clk        (clk),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end else begin : gen_wide
    mac_sram_256x128 u_sram (
      .clk        (clk),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH; part += 32) begin
      word[part +: 32] = $urandom();
    end
    case ($urandom_range(0, 7))
      0: word = '0;
      1: word = '1;
      default: ;
    endcase
    return word;
  endfunction

  initial begin
    for (int entry = 0; entry < 256; entry++) begin
      written[entry] = 1'b0;
    end
    checks = 0;
    errors = 0;
    check_pending = 1'b0;
    read = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
  end

  // Act as a caller with rising-edge registers
  // The access presented in cycle k is captured by the macro at edge k+1,
  // and its read data is sampled here at edge k+2.
  always @(posedge clk) begin
    if (check_pending) begin
      checks <= checks + 1;
      if (read_data !== expected) begin
        errors <= errors + 1;
        $display("wrap_sram_port %0d: read_data %h, expected %h", WIDTH, read_data, expected);
      end
    end

    check_pending <= 1'b0;
    if ((read || write) && written[address]) begin
      expected <= model[address];
      check_pending <= 1'b1;
    end
    if (write) begin
      model[address] = write_data;
      written[address] = 1'b1;
    end

    read <= 1'b0;
    write <= 1'b0;
    if (run) begin
      case ($urandom_range(0, 3))
        0: ;
        1: read <= 1'b1;
        default: write <= 1'b1;
      endcase
      address <= 8'($urandom_range(0, ADDRESS_SPAN - 1));
      write_data <= random_word();
    end
  end

endmodule
