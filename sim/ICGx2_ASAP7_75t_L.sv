// Integrated clock gate model

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  // Gate the high phase
  assign GCLK = CLK & latched;

endmodule
