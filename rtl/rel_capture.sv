module rel_capture
  import rel_pkg::*;
(
  input  logic                  clk,
  input  logic [EVENT_BITS-1:0] d,
  output logic [EVENT_BITS-1:0] q
);

  // no reset and no logic ahead of the flops, to keep the lanes matched at the pins
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
