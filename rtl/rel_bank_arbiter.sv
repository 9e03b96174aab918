module rel_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame,
  input  logic [3:0] port_request,
  input  logic       arm_request,
  input  logic       expiry_request,
  output logic [3:0] port_win,
  output logic       arm_win,
  output logic       expiry_win
);

  logic [1:0] last_port;
  logic       wheel_turn;
  logic       expiry_next;
  logic       wheel_request;
  logic       wheel_first;
  logic       port_any;

  assign wheel_request = arm_request | expiry_request;
  assign port_any = |port_request;

  // every other frame the arm and expiry queues go first, and they take
  // turns between themselves, so a waiting one gets a read slot in four
  assign wheel_first = wheel_request & (wheel_turn | ~port_any);

  always_comb begin
    port_win = '0;
    if (!wheel_first) begin
      for (int k = 4; k >= 1; k--) begin
        if (port_request[2'(last_port + 2'(k))]) begin
          port_win = '0;
          port_win[2'(last_port + 2'(k))] = 1'b1;
        end
      end
    end
  end

  assign expiry_win = wheel_first & expiry_request & (expiry_next | ~arm_request);
  assign arm_win = wheel_first & arm_request & ~expiry_win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
      wheel_turn <= 1'b0;
      expiry_next <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (port_win[p]) begin
          last_port <= 2'(p);
        end
      end
      if (frame) begin
        wheel_turn <= ~wheel_turn;
      end
      if (arm_win) begin
        expiry_next <= 1'b1;
      end else if (expiry_win) begin
        expiry_next <= 1'b0;
      end
    end
  end

endmodule
