module rel_window_slide (
  input  logic [127:0] window,
  input  logic [127:0] below_expected,
  input  logic [23:0]  expected,
  output logic [127:0] window_next,
  output logic [23:0]  expected_next
);

  logic [127:0] forced;
  logic [127:0] run_forced;
  logic [127:0] run_window;
  logic         wrap;
  logic         all_ones;
  logic [127:0] passed;
  logic [127:0] run;
  logic [6:0]   first_clear;

  // bits below the expected PSN are forced to one, so the run from bit 0
  // of the forced vector is the run of set bits starting at the expected PSN
  assign forced = window | below_expected;

  rel_prefix_and u_run_forced (
    .value  (forced),
    .prefix (run_forced)
  );

  rel_prefix_and u_run_window (
    .value  (window),
    .prefix (run_window)
  );

  assign wrap = run_forced[127];
  assign all_ones = run_window[127];

  assign passed = (run_forced & ~below_expected) | (run_window & below_expected & {128{wrap}});
  assign window_next = window & ~passed;

  // the first clear bit is the length of a prefix run
  function automatic logic [6:0] run_length(input logic [127:0] prefix_run);
    logic [6:0] length;
    length = '0;
    for (int i = 0; i < 127; i++) begin
      if (prefix_run[i] & ~prefix_run[i+1]) begin
        length = length | 7'(i + 1);
      end
    end
    return length;
  endfunction

  assign run = wrap ? run_window : run_forced;
  assign first_clear = all_ones ? expected[6:0] : run_length(run);

  assign expected_next = {expected[23:7] + {16'd0, wrap}, first_clear};

endmodule
