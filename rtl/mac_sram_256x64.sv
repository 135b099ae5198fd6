// 256x64 SRAM wrapper

module mac_sram_256x64 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   macro_address;
  logic [63:0]  macro_write_data;

  // Register the macro inputs on the falling edge
  // Leave these registers without reset. Callers hold read and write low
  // while in reset, so chip_enable clears on the first falling edge of the
  // reset, and an access before that only disturbs contents that no caller
  // trusts after a reset.
  always_ff @(negedge clk) begin
    chip_enable <= read | write;
    write_enable <= write;
    macro_address <= address;
    macro_write_data <= write_data;
  end

  // Instantiate the macro
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
