module rel_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // library cells with fixed names, so that the clock constraints can find u_mux/Y
  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
