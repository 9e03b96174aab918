module rel_retx_arbiter
  import rel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       retx_valid,
  output logic [BANKS-1:0]       retx_ready,
  input  logic [BANKS-1:0][63:0] retx_data,
  output logic [BANKS-1:0]       retx_held,
  output logic                   te_retx_valid,
  input  logic                   te_retx_ready,
  output logic [63:0]            te_retx_data
);

  logic [BANKS-1:0] grant;
  logic [1:0]       last;
  logic             out_valid;
  logic [63:0]      out_data;
  logic             transfer;
  logic [63:0]      granted_data;
  logic             slot_free;
  logic [BANKS-1:0] pick;
  logic [1:0]       pick_index;
  logic             pick_any;

  // a bank is granted one cycle ahead, from registered state only, and hands
  // over its request in the cycle that follows. This keeps retx_ready a flop
  // output on its way along the strip. The output slot is reserved by the
  // grant, so it is always empty when the transfer lands.
  assign transfer = |(grant & retx_valid);

  always_comb begin
    granted_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_data = granted_data | (retx_data[b] & {64{grant[b]}});
    end
  end

  assign slot_free = !(|grant) && (!out_valid || te_retx_ready);

  // round robin, starting after the last bank served
  always_comb begin
    pick = '0;
    pick_index = '0;
    pick_any = 1'b0;
    for (int k = 1; k <= BANKS; k++) begin
      logic [1:0] b;
      b = last + k[1:0];
      if (!pick_any && retx_valid[b]) begin
        pick[b] = 1'b1;
        pick_index = b;
        pick_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last <= 2'd3;
    end else if (slot_free) begin
      grant <= pick;
      if (pick_any) begin
        last <= pick_index;
      end
    end else begin
      grant <= '0;
    end
  end

  // output register, and which bank it holds a request for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      retx_held <= '0;
    end else if (transfer) begin
      out_valid <= 1'b1;
      retx_held <= grant;
    end else if (te_retx_ready) begin
      out_valid <= 1'b0;
      retx_held <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      out_data <= granted_data;
    end
  end

  assign retx_ready = grant;
  assign te_retx_valid = out_valid;
  assign te_retx_data = out_data;

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!reset_seen || !(transfer && out_valid)) else $error("retransmit request lands on a full output register");
      assert (!reset_seen || $onehot0(grant)) else $error("several banks granted");
    end
  end
`endif

endmodule
