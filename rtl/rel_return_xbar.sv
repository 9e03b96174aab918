module rel_return_xbar
  import rel_pkg::*;
(
  input  logic                            clk,
  input  logic [PORTS-1:0]                rst_n,
  input  logic [BANKS-1:0]                bank_valid,
  input  logic [BANKS-1:0][1:0]           bank_port,
  input  logic [BANKS-1:0][1:0]           bank_status,
  input  logic [BANKS-1:0]                bank_advanced,
  input  logic [BANKS-1:0]                bank_ack_request,
  input  logic [BANKS-1:0][CONN_BITS-1:0] bank_conn,
  input  logic [BANKS-1:0][PSN_BITS-1:0]  bank_psn,
  input  logic [BANKS-1:0][PSN_BITS-1:0]  bank_expected,
  input  logic [BANKS-1:0][WINDOW-1:0]    bank_window,
  output logic [PORTS-1:0]                ret_valid,
  output logic [PORTS-1:0][1:0]           ret_status,
  output logic [PORTS-1:0]                ret_advanced,
  output logic [PORTS-1:0]                ret_ack_request,
  output logic [PORTS-1:0][CONN_BITS-1:0] ret_conn,
  output logic [PORTS-1:0][PSN_BITS-1:0]  ret_psn,
  output logic [PORTS-1:0][PSN_BITS-1:0]  ret_expected,
  output logic [PORTS-1:0][WINDOW-1:0]    ret_window
);

  // The assertions judge from each port's first reset on, which its reset
  // branch records in an assertion's action. Strings are not built by
  // synthesis, so neither the flags nor their updates reach the netlist.
  string reset_state [PORTS] = '{default: "random"};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    (* keep *)
    logic [BANKS-1:0]     match;
    logic [1:0]           status;
    logic                 advanced;
    logic                 ack_request;
    logic [CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0]  psn;
    logic [PSN_BITS-1:0]  expected;
    logic [WINDOW-1:0]    window;

    // select the bank whose bus is addressed to this port
    always_comb begin
      status = '0;
      advanced = 1'b0;
      ack_request = 1'b0;
      conn = '0;
      psn = '0;
      expected = '0;
      window = '0;
      for (int b = 0; b < BANKS; b++) begin
        match[b] = bank_valid[b] && (bank_port[b] == p[1:0]);
        status = status | (bank_status[b] & {2{match[b]}});
        advanced = advanced | (bank_advanced[b] & match[b]);
        ack_request = ack_request | (bank_ack_request[b] & match[b]);
        conn = conn | (bank_conn[b] & {CONN_BITS{match[b]}});
        psn = psn | (bank_psn[b] & {PSN_BITS{match[b]}});
        expected = expected | (bank_expected[b] & {PSN_BITS{match[b]}});
        window = window | (bank_window[b] & {WINDOW{match[b]}});
      end
    end

    // register next to the partition
    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        ret_valid[p] <= 1'b0;
        assert (!rst_n[p]) reset_state[p] <= "reset";
      end else begin
        ret_valid[p] <= |match;
      end
    end

    always_ff @(posedge clk) begin
      ret_status[p] <= status;
      ret_advanced[p] <= advanced;
      ret_ack_request[p] <= ack_request;
      ret_conn[p] <= conn;
      ret_psn[p] <= psn;
      ret_expected[p] <= expected;
      ret_window[p] <= window;
    end

    // a bank's return is at the partition one cycle after the bank's bus
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk)
        reset_state[p] == "reset" && rst_n[p] && $past(rst_n[p]) && $past(bank_valid[b] && bank_port[b] == p[1:0])
        |-> ret_valid[p] && ret_conn[p] == $past(bank_conn[b]) && ret_psn[p] == $past(bank_psn[b])
            && ret_window[p] == $past(bank_window[b]));
    end

`ifndef SYNTHESIS
    // every bank has the same latency and a port issues at most one request in two cycles
    always_ff @(posedge clk) begin
      if (rst_n[p]) begin
        assert (reset_state[p] == "random" || $onehot0(match))
          else $error("port %0d: return buses of several banks valid at once", p);
      end
    end
`endif
  end

endmodule
