module rel_pulse_cross #(
  parameter int WIDTH = 3
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_open,
  output logic dst_pulse
);

  // source count
  logic [WIDTH-1:0] src_count;
  logic [WIDTH-1:0] src_count_next;
  logic [WIDTH-1:0] src_gray;

  assign src_count_next = src_count + WIDTH'(1);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_count <= '0;
      src_gray <= '0;
    end else if (src_pulse) begin
      src_count <= src_count_next;
      src_gray <= src_count_next ^ (src_count_next >> 1);
    end
  end

  // destination count follows one step a cycle
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] sync_count;
  logic [WIDTH-1:0] dst_count;
  logic             dst_behind;

  rel_sync #(
    .WIDTH (WIDTH)
  ) u_gray_sync (
    .clk (dst_clk),
    .d   (src_gray),
    .q   (gray_sync)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_binary
    assign sync_count[i] = ^gray_sync[WIDTH-1:i];
  end

  assign dst_behind = dst_count != sync_count;

  // the count is held at zero while closed, because the source half may still show a stale count
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n || !dst_open) begin
      dst_count <= '0;
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= dst_behind;
      if (dst_behind) begin
        dst_count <= dst_count + WIDTH'(1);
      end
    end
  end

endmodule
