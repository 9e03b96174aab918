module rel_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  if (DEPTH < 4 || (1 << ADDR_BITS) != DEPTH) begin : g_depth_check
    $error("rel_async_fifo: DEPTH must be a power of two, at least 4");
  end

  logic [WIDTH-1:0] memory [DEPTH];

  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic                wr_push;

  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                rd_take;

  // write half
  rel_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign wr_full = !wr_open || !wr_rst_n || wr_gray == {~rd_gray_sync[PTR_BITS-1 -: 2], rd_gray_sync[PTR_BITS-3:0]};
  assign wr_push = wr_valid && !wr_full;
  assign wr_binary_next = wr_binary + PTR_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // read half
  rel_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_empty = !rd_open || !rd_rst_n || rd_gray == wr_gray_sync;
  assign rd_take = rd_pop && !rd_empty;
  assign rd_binary_next = rd_binary + PTR_BITS'(1);
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

`ifndef SYNTHESIS
  logic rd_reset_seen = 1'b0;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_reset_seen <= 1'b1;
    end else begin
      assert (!rd_reset_seen || !(rd_pop && rd_empty))
        else $error("rel_async_fifo: pop of an empty or closed FIFO");
    end
  end
`endif

endmodule
