// Yosys read_liberty leaves this cell out, since its function is a statetable. Its enable latch is open while CLK is
// low, and GCLK is CLK and the latched ENA or SE, as the kit's Liberty gives it.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
