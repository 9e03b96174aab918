module rel_frame
  import rel_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic [PORTS-1:0] port_rst_n,
  output logic             send_rst_n,
  output logic             counter_rst_n,
  output logic [BANKS-1:0] bank_frame,
  output logic [PORTS-1:0] port_frame
);

  logic rst_trunk_n;
  logic phase;

  // the assertion below judges from two cycles after the first trunk reset,
  // when every leaf has loaded from the trunk; the flag is a string, which
  // synthesis does not build, set in an assertion's action
  string reset_state = "random";

  // trunk stage near the clock entry
  always_ff @(posedge clk) begin
    rst_trunk_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_trunk_n) begin
      phase <= 1'b0;
      assert (!rst_trunk_n) reset_state <= "reset";
    end else begin
      phase <= !phase;
    end
  end

  // every leaf below loads from the trunk stage on the same edge, so the banks,
  // the partitions, the send path and the counters leave reset together. The
  // copies are kept apart so that each can be placed next to its destination.
  for (genvar n = 0; n < BANKS; n++) begin : g_bank
    logic rst_leaf_n;
    logic frame_leaf;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_leaf_n <= rst_trunk_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_leaf_n) begin
        frame_leaf <= 1'b0;
      end else begin
        frame_leaf <= phase;
      end
    end

    assign bank_rst_n[n] = rst_leaf_n;
    assign bank_frame[n] = frame_leaf;
  end

  // A port's req_frame runs one cycle ahead of its bank's frame: a request
  // that reaches req_valid in a req_frame cycle is in its slot of the request
  // crossbar in the next cycle, a frame cycle of the bank.
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic rst_leaf_n;
    logic frame_leaf;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_leaf_n <= rst_trunk_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_leaf_n) begin
        frame_leaf <= 1'b1;
      end else begin
        frame_leaf <= !phase;
      end
    end

    assign port_rst_n[n] = rst_leaf_n;
    assign port_frame[n] = frame_leaf;
  end

  // send path and counters
  logic send_leaf_n;
  logic counter_leaf_n;

  (* keep *)
  always_ff @(posedge clk) begin
    send_leaf_n <= rst_trunk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    counter_leaf_n <= rst_trunk_n;
  end

  assign send_rst_n = send_leaf_n;
  assign counter_rst_n = counter_leaf_n;

  // the ports' req_frame is the banks' frame one cycle ahead, so a request
  // that reaches req_valid in a req_frame cycle is arbitrated in the next,
  // after the crossbar stage
  assert property (@(posedge clk)
    reset_state == "reset" && $past(reset_state == "reset")
    |-> bank_frame == {BANKS{bank_frame[0]}} && port_frame == {PORTS{!bank_frame[0]}}
        && bank_rst_n == {BANKS{port_rst_n[0]}} && port_rst_n == {PORTS{port_rst_n[0]}});

endmodule
