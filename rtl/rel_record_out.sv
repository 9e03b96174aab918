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

  // rst_n asserts at once, so that valid falls at the first edge after the
  // assertion; fifo_empty changes only at clock edges, so valid and the word
  // load together, and a word that leaves with valid high is whole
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

`ifndef SYNTHESIS
  // the pop loads launch_data, so it may change only in the time step of a clk
  // edge; each edge judges the last change before it
  realtime pop_edge_time;
  realtime pop_change_time;
  logic    pop_known;
  logic    pop_change_known;

  initial begin
    pop_edge_time = -1.0;
    pop_change_time = -1.0;
    pop_known = 1'b0;
    pop_change_known = 1'b0;
  end

  always @(posedge fifo_pop or negedge fifo_pop) begin
    pop_change_time <= $realtime;
    pop_change_known <= pop_known && !$isunknown(fifo_pop);
    pop_known <= !$isunknown(fifo_pop);
  end

  always @(posedge clk) begin
    if (pop_edge_time >= 0.0 && pop_change_known && pop_change_time > pop_edge_time
        && pop_change_time != $realtime)
      $error("rel_record_out: fifo_pop changed between clk edges, at %0t", pop_change_time);
    pop_edge_time <= $realtime;
  end
`endif

endmodule
