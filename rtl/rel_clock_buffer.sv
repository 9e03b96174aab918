module rel_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // fixed instance, so that the generated clock can be defined on u_buffer/Y
  BUFx4_ASAP7_75t_L u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
