module rel_request_xbar
  import rel_pkg::*;
(
  input  logic [PORTS-1:0]                req_valid,
  input  logic [PORTS-1:0][CONN_BITS-1:0] req_conn,
  output logic [PORTS-1:0]                req_grant,
  output logic [BANKS-1:0][PORTS-1:0]     bank_port_valid,
  input  logic [BANKS-1:0][PORTS-1:0]     bank_port_grant
);

  // steer by conn[1:0]
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_port_valid[b][p] = req_valid[p] && (req_conn[p][1:0] == b[1:0]);
      end
    end
  end

  // only the addressed bank can grant, so the grants are ORed
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      req_grant[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        req_grant[p] = req_grant[p] | bank_port_grant[b][p];
      end
    end
  end

endmodule
