module rel_path_table
  import rel_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    update_valid,
  input  logic [PATH_BITS-1:0]    update_path,
  input  logic [RTT_BITS-1:0]     update_rtt,

  input  logic                    rto_valid,
  input  logic [PATH_BITS-1:0]    rto_path,
  output logic [TIMEOUT_BITS-1:0] rto_timeout,

  input  logic [3:0]              cfg_rto_shift,
  input  logic [TIMEOUT_BITS-1:0] cfg_rto_min,
  input  logic [TIMEOUT_BITS-1:0] cfg_restart
);

  localparam logic [PATH_BITS-1:0] PATH_LIMIT = PATH_BITS'(PATHS);
  localparam int ERROR_BITS = RTT_BITS + 1;
  localparam int SUM_BITS = RTT_BITS + 3;
  localparam int SCALED_BITS = TIMEOUT_BITS + 15;

  // table: smoothed rtt, variance, and S + 4V kept for the look-up
  logic [PATHS-1:0]    seen;
  logic [RTT_BITS-1:0] smooth [PATHS];
  logic [RTT_BITS-1:0] variance [PATHS];
  logic [SUM_BITS-1:0] rto_sum [PATHS];

  // update pipeline registers
  logic                         issue_valid;
  logic [PATH_BITS-1:0]         issue_path;
  logic [RTT_BITS-1:0]          issue_rtt;

  logic                         read_valid;
  logic [PATH_BITS-1:0]         read_path;
  logic [RTT_BITS-1:0]          read_rtt;
  logic                         read_seen;
  logic [RTT_BITS-1:0]          read_smooth;
  logic [RTT_BITS-1:0]          read_variance;

  logic                         error_valid;
  logic [PATH_BITS-1:0]         error_path;
  logic signed [ERROR_BITS-1:0] error_value;
  logic [ERROR_BITS-1:0]        error_magnitude;
  logic [RTT_BITS-1:0]          error_smooth;
  logic [RTT_BITS-1:0]          error_variance;

  logic                         result_valid;
  logic [PATH_BITS-1:0]         result_path;
  logic [RTT_BITS-1:0]          result_smooth;
  logic [RTT_BITS-1:0]          result_variance;

  // issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      issue_path <= update_path;
      issue_rtt <= update_rtt;
    end
  end

  // read, with forwarding from the two updates still in flight
  logic [RTT_BITS-1:0] next_smooth;
  logic [RTT_BITS-1:0] next_variance;
  logic                forward_error;
  logic                forward_result;

  logic [RTT_BITS-1:0] table_smooth;
  logic [RTT_BITS-1:0] table_variance;
  logic                table_seen;

  assign forward_error = error_valid && error_path == issue_path;
  assign forward_result = result_valid && result_path == issue_path;

  always_comb begin
    table_smooth = '0;
    table_variance = '0;
    table_seen = 1'b0;
    for (int k = 0; k < PATHS; k++) begin
      if (issue_path == PATH_BITS'(k)) begin
        table_smooth = table_smooth | smooth[k];
        table_variance = table_variance | variance[k];
        table_seen = table_seen | seen[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_path <= issue_path;
      read_rtt <= issue_rtt;
      if (forward_error) begin
        read_seen <= 1'b1;
        read_smooth <= next_smooth;
        read_variance <= next_variance;
      end else if (forward_result) begin
        read_seen <= 1'b1;
        read_smooth <= result_smooth;
        read_variance <= result_variance;
      end else begin
        read_seen <= table_seen;
        read_smooth <= table_smooth;
        read_variance <= table_variance;
      end
    end
  end

  // error e = r - S and its magnitude
  logic [ERROR_BITS-1:0] rise;
  logic [ERROR_BITS-1:0] fall;

  assign rise = {1'b0, read_rtt} - {1'b0, read_smooth};
  assign fall = {1'b0, read_smooth} - {1'b0, read_rtt};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= read_valid;
    end
  end

  // a first sample enters as S = r, e = 0, V = 0 and |e| = 2r, so the next stage
  // gives S = r and V = r / 2 without a path of its own
  always_ff @(posedge clk) begin
    if (read_valid) begin
      error_path <= read_path;
      if (read_seen) begin
        error_value <= rise;
        error_magnitude <= rise[ERROR_BITS-1] ? fall : rise;
        error_smooth <= read_smooth;
        error_variance <= read_variance;
      end else begin
        error_value <= '0;
        error_magnitude <= {read_rtt, 1'b0};
        error_smooth <= read_rtt;
        error_variance <= '0;
      end
    end
  end

  // S + floor(e / 8) and V + floor((|e| - V) / 4) = floor((3V + |e|) / 4)
  // both results lie between the old value and the sample, so they never saturate
  logic [ERROR_BITS-1:0] smooth_sum;
  logic [SUM_BITS-1:0]   variance_sum;

  assign smooth_sum = {1'b0, error_smooth} + ERROR_BITS'(error_value >>> 3);
  assign variance_sum = {3'b0, error_variance} + {2'b0, error_variance, 1'b0} + {2'b0, error_magnitude};
  assign next_smooth = smooth_sum[RTT_BITS-1:0];
  assign next_variance = RTT_BITS'(variance_sum >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      result_path <= error_path;
      result_smooth <= next_smooth;
      result_variance <= next_variance;
    end
  end

  // write back
  logic [SUM_BITS-1:0] result_sum;
  logic [PATHS-1:0]    write_select;

  assign result_sum = {3'b0, result_smooth} + {1'b0, result_variance, 2'b0};

  always_comb begin
    for (int k = 0; k < PATHS; k++) begin
      write_select[k] = result_valid && result_path == PATH_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= seen | write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PATHS; k++) begin
      if (write_select[k]) begin
        smooth[k] <= result_smooth;
        variance[k] <= result_variance;
        rto_sum[k] <= result_sum;
      end
    end
  end

  // look-up settings, derived once from the static configuration
  logic [3:0]              shift;
  logic [SUM_BITS-1:0]     over_mask;
  logic [SCALED_BITS-1:0]  min_scaled;
  logic [TIMEOUT_BITS-1:0] min_timeout;
  logic [TIMEOUT_BITS-1:0] restart;

  always_ff @(posedge clk) begin
    shift <= cfg_rto_shift;
    min_scaled <= SCALED_BITS'(cfg_rto_min) << cfg_rto_shift;
    min_timeout <= cfg_rto_min;
    restart <= cfg_restart == '0 ? TIMEOUT_BITS'(1) : cfg_restart;
    for (int i = 0; i < SUM_BITS; i++) begin
      over_mask[i] <= i >= TIMEOUT_BITS + int'(cfg_rto_shift);
    end
  end

  // look-up, first cycle: one-hot select
  logic             lookup_valid;
  logic [PATHS-1:0] lookup_select;
  logic             lookup_outside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= rto_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rto_valid) begin
      lookup_outside <= rto_path >= PATH_LIMIT;
      for (int k = 0; k < PATHS; k++) begin
        lookup_select[k] <= rto_path == PATH_BITS'(k);
      end
    end
  end

  // look-up, second cycle: T = min(255, max(RTO_MIN, (S + 4V) >> RTO_SHIFT))
  // the limits are compared before the shift, against RTO_MIN << RTO_SHIFT and
  // 256 << RTO_SHIFT, to keep the shifter off the critical path
  logic [SUM_BITS-1:0]     lookup_sum;
  logic                    lookup_seen;
  logic [TIMEOUT_BITS-1:0] shifted;
  logic                    over;
  logic                    under;
  logic [TIMEOUT_BITS-1:0] timeout;

  always_comb begin
    lookup_sum = '0;
    lookup_seen = 1'b0;
    for (int k = 0; k < PATHS; k++) begin
      lookup_sum = lookup_sum | (rto_sum[k] & {SUM_BITS{lookup_select[k]}});
      lookup_seen = lookup_seen | (seen[k] & lookup_select[k]);
    end
  end

  assign shifted = TIMEOUT_BITS'(lookup_sum >> shift);
  assign over = |(lookup_sum & over_mask);
  assign under = SCALED_BITS'(lookup_sum) < min_scaled;

  always_comb begin
    if (lookup_outside || !lookup_seen) begin
      timeout = restart;
    end else if (over) begin
      timeout = '1;
    end else if (under) begin
      timeout = min_timeout;
    end else begin
      timeout = shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rto_timeout <= '0;
    end else if (lookup_valid) begin
      rto_timeout <= timeout;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!reset_seen || !(update_valid && issue_valid && update_path == issue_path))
        else $error("rel_path_table: updates of one path in consecutive cycles");
      assert (!reset_seen || !(issue_valid && issue_path >= PATH_LIMIT))
        else $error("rel_path_table: update of a path outside the table");
      assert (!reset_seen
              || !(error_valid && (smooth_sum[RTT_BITS] || variance_sum[SUM_BITS-1:RTT_BITS+2] != '0)))
        else $error("rel_path_table: update result beyond 16 bits");
    end
  end
`endif

endmodule
