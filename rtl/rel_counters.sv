module rel_counters
  import rel_pkg::*;
#(
  parameter int PORT_STATS = 5,
  parameter int BANK_STATS = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PORTS-1:0][PORT_STATS-1:0]      port_stat,
  input  logic [BANKS-1:0][BANK_STATS-1:0]      bank_stat,
  input  logic [BANKS-1:0][TIMEOUT_BITS-1:0]    bank_lateness,
  input  logic [BANKS-1:0]                      bank_ready,
  input  logic [PORTS-1:0]                      port_fifo_open,
  output logic [PORTS-1:0][PORT_STATS-1:0][15:0] port_count,
  output logic [BANKS-1:0][BANK_STATS-1:0][15:0] bank_count,
  output logic [BANKS-1:0][TIMEOUT_BITS-1:0]    lateness_max,
  output logic                                  banks_ready,
  output logic [PORTS-1:0]                      fifo_open
);

  // the pulses and levels are registered here first because they arrive from
  // anywhere along the strip.
  logic [PORTS-1:0][PORT_STATS-1:0] port_pulse;
  logic [BANKS-1:0][BANK_STATS-1:0] bank_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pulse <= '0;
      bank_pulse <= '0;
      lateness_max <= '0;
      banks_ready <= 1'b0;
      fifo_open <= '0;
    end else begin
      port_pulse <= port_stat;
      bank_pulse <= bank_stat;
      lateness_max <= bank_lateness;
      banks_ready <= &bank_ready;
      fifo_open <= port_fifo_open;
    end
  end

  // counters wrap at 2^16
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < PORT_STATS; k++) begin
        if (!rst_n) begin
          port_count[p][k] <= '0;
        end else begin
          port_count[p][k] <= port_count[p][k] + 16'(port_pulse[p][k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BANK_STATS; k++) begin
        if (!rst_n) begin
          bank_count[b][k] <= '0;
        end else begin
          bank_count[b][k] <= bank_count[b][k] + 16'(bank_pulse[b][k]);
        end
      end
    end
  end

endmodule
