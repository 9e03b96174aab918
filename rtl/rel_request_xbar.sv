module rel_request_xbar
  import rel_pkg::*;
(
  input  logic                                       clk,
  input  logic [BANKS-1:0]                           rst_n,
  input  logic [PORTS-1:0]                           req_valid,
  input  logic [PORTS-1:0]                           req_kind,
  input  logic [PORTS-1:0]                           req_ack_request,
  input  logic [PORTS-1:0][CONN_BITS-1:0]            req_conn,
  input  logic [PORTS-1:0][PSN_BITS-1:0]             req_psn,
  output logic [PORTS-1:0]                           req_grant,
  output logic [BANKS-1:0][PORTS-1:0]                bank_port_valid,
  output logic [BANKS-1:0][PORTS-1:0]                bank_port_kind,
  output logic [BANKS-1:0][PORTS-1:0]                bank_port_ack_request,
  output logic [BANKS-1:0][PORTS*CONN_BITS-1:0]      bank_port_conn,
  output logic [BANKS-1:0][PORTS*PSN_BITS-1:0]       bank_port_psn,
  input  logic [BANKS-1:0][PORTS-1:0]                bank_port_grant
);

  // The crossbar stage (pipeline cycle 4). Each bank keeps one request slot for
  // each port, placed beside the bank, so that the wire along the strip and the
  // bank's arbitration fall in different cycles. A slot takes the request that
  // its port steers to this bank and answers with req_grant in the next cycle;
  // to the bank it then looks as the port's request register did before, one
  // cycle later, and it drops the request in the cycle after the bank's grant,
  // in which the bank masks it. A port has at most one slot holding a request
  // that its bank has not granted, so its grants, and with them its returns,
  // stay at least two cycles apart and in the order of its requests.

  // The assertions judge from each bank's first reset on, which its reset
  // branch records in an assertion's action. Strings are not built by
  // synthesis, so neither the flags nor their updates reach the netlist.
  string reset_state [BANKS] = '{default: "random"};

  logic [BANKS-1:0][PORTS-1:0] slot_valid;
  logic [BANKS-1:0][PORTS-1:0] pending;
  logic [BANKS-1:0][PORTS-1:0] take;
  logic [BANKS-1:0][PORTS-1:0] taken;
  logic [PORTS-1:0]            port_pending;

  // a slot holds a request that its bank has not yet granted
  assign pending = slot_valid & ~bank_port_grant;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_pending[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        port_pending[p] = port_pending[p] | pending[b][p];
      end
    end
  end

  // steer by conn[1:0]; a port's request is taken only while none of its
  // requests waits in any bank, which also holds back the request that stays
  // on req_valid in the cycle of its req_grant
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        take[b][p] = req_valid[p] && (req_conn[p][1:0] == b[1:0]) && !port_pending[p];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic                  kind;
      logic                  ack_request;
      logic [ENTRY_BITS-1:0] entry;
      logic [PSN_BITS-1:0]   psn;

      always_ff @(posedge clk) begin
        if (!rst_n[b]) begin
          slot_valid[b][p] <= 1'b0;
          taken[b][p] <= 1'b0;
        end else begin
          slot_valid[b][p] <= take[b][p] | pending[b][p];
          taken[b][p] <= take[b][p];
        end
      end

      always_ff @(posedge clk) begin
        if (take[b][p]) begin
          kind <= req_kind[p];
          ack_request <= req_ack_request[p];
          entry <= req_conn[p][CONN_BITS-1:2];
          psn <= req_psn[p];
        end
      end

      assign bank_port_valid[b][p] = slot_valid[b][p];
      assign bank_port_kind[b][p] = kind;
      assign bank_port_ack_request[b][p] = ack_request;
      assign bank_port_conn[b][p*CONN_BITS +: CONN_BITS] = {entry, 2'(b)};
      assign bank_port_psn[b][p*PSN_BITS +: PSN_BITS] = psn;

`ifndef SYNTHESIS
      // a request taken in one cycle is on the bank's port in the next, whole
      assert property (@(posedge clk)
        reset_state[b] == "reset" && rst_n[b] && $past(rst_n[b]) && $past(take[b][p])
        |-> bank_port_valid[b][p] && bank_port_kind[b][p] == $past(req_kind[p])
            && bank_port_ack_request[b][p] == $past(req_ack_request[p])
            && bank_port_conn[b][p*CONN_BITS +: CONN_BITS] == $past(req_conn[p])
            && bank_port_psn[b][p*PSN_BITS +: PSN_BITS] == $past(req_psn[p]));

      // the bank grants only a request in its slot, and the slot lets it go
      // in the cycle after the grant
      assert property (@(posedge clk)
        reset_state[b] == "reset" && rst_n[b] && $past(rst_n[b]) && bank_port_grant[b][p]
        |-> $past(slot_valid[b][p]) && slot_valid[b][p]);
`endif
    end

    always_ff @(posedge clk) begin
      if (!rst_n[b]) begin
        assert (!rst_n[b]) reset_state[b] <= "reset";
      end
    end
  end

  // only the addressed bank can take a request, so the grants are ORed
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      req_grant[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        req_grant[p] = req_grant[p] | taken[b][p];
      end
    end
  end

`ifndef SYNTHESIS
  // at most one request of a port waits for a bank, so that the returns of two
  // banks never meet at one port
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n == '1) begin
        assert (reset_state[0] == "random" || $onehot0({pending[3][p], pending[2][p], pending[1][p], pending[0][p]}))
          else $error("port %0d: requests waiting in several banks", p);
      end
    end
  end
`endif

endmodule
