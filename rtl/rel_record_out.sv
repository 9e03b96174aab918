module rel_record_out
  import rel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fifo_empty,
  input  logic [RECORD_BITS-2:0] fifo_data,
  output logic                   fifo_pop,

  output logic [RECORD_BITS-1:0] tx_record
);

  logic                   launch_valid;
  logic [RECORD_BITS-2:0] launch_data;

  assign fifo_pop = !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      launch_data <= fifo_data;
    end
  end

  // straight from the launch flops, matched to tx_fclk
  // the reserved bits are tied to 0 instead, because their flops and FIFO lanes
  // are never reset and would read unknown until the first record
  always_comb begin
    tx_record = {launch_valid, launch_data};
    tx_record[REC_RSVD_HI:REC_RSVD_LO] = '0;
  end

endmodule
