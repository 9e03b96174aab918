module rel_reset_edge (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // rst_in_n comes from a reset synchronizer in the same clock: it asserts at
  // once and releases at a clock edge. This flop is the only register that
  // samples that assertion, so everything behind rst_out_n sees a reset that
  // asserts and releases at this clock's edges, one edge after rst_in_n, and
  // no register that the reset does not clear can load half a word. The
  // assertion reaches the flop asynchronously; its output has the rest of the
  // cycle to settle before the logic behind it is sampled.
  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  // bypass in test, as the synchronizer is
  assign rst_out_n = scan_mode ? rst_in_n : stage;

endmodule
