module rel_record_builder
  import rel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ret_valid,
  input  logic [1:0]             ret_status,
  input  logic                   ret_advanced,
  input  logic                   ret_ack_request,
  input  logic [CONN_BITS-1:0]   ret_conn,
  input  logic [PSN_BITS-1:0]    ret_psn,
  input  logic [PSN_BITS-1:0]    ret_expected,
  input  logic [WINDOW-1:0]      ret_window,

  input  logic [6:0]             cfg_reorder,
  input  logic [3:0]             cfg_coalesce,

  output logic                   record_valid,
  output logic [RECORD_BITS-2:0] record_data,
  input  logic                   record_full,
  input  logic                   record_open,

  output logic                   stat_nack,
  output logic                   stat_ack,
  output logic                   stat_record_drop
);

  localparam int INDEX_BITS = $clog2(WINDOW);
  localparam int ENTRIES = 4;

  // return register
  logic                 return_valid;
  logic [1:0]           return_status;
  logic                 return_advanced;
  logic                 return_ack_request;
  logic [CONN_BITS-1:0] return_conn;
  logic [PSN_BITS-1:0]  return_psn;
  logic [PSN_BITS-1:0]  return_expected;
  logic [WINDOW-1:0]    return_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      return_status <= ret_status;
      return_advanced <= ret_advanced;
      return_ack_request <= ret_ack_request;
      return_conn <= ret_conn;
      return_psn <= ret_psn;
      return_expected <= ret_expected;
      return_window <= ret_window;
    end
  end

  logic return_new;
  logic return_duplicate;

  assign return_new = return_status == RET_NEW;
  assign return_duplicate = return_status == RET_DUPLICATE;

  // nack test
  // a new event that did not advance E lies 1 to 127 ahead of it, so the low
  // seven bits decide whether p - REORDER is inside the window
  logic [INDEX_BITS-1:0] ahead;
  logic [PSN_BITS-1:0]   missing;
  logic                  missing_clear;
  logic                  nack;

  assign ahead = return_psn[INDEX_BITS-1:0] - return_expected[INDEX_BITS-1:0];
  assign missing = return_psn - PSN_BITS'(cfg_reorder);
  assign missing_clear = !return_window[missing[INDEX_BITS-1:0]];

  assign nack = return_valid
             && return_new
             && !return_advanced
             && cfg_reorder != '0
             && ahead >= cfg_reorder
             && missing_clear;

  // coalescing table
  logic [ENTRIES-1:0]   entry_valid;
  logic [CONN_BITS-1:0] entry_conn [ENTRIES];
  logic [PSN_BITS-1:0]  entry_expected [ENTRIES];
  logic [3:0]           entry_count [ENTRIES];

  logic [1:0] slot;
  logic       hit;
  logic       displace;
  logic [3:0] coalesce_limit;
  logic [3:0] count_next;
  logic       advance;
  logic       flush;

  assign slot = return_conn[3:2];
  assign hit = entry_valid[slot] && entry_conn[slot] == return_conn;
  assign displace = entry_valid[slot] && !hit;
  assign coalesce_limit = cfg_coalesce == '0 ? 4'd1 : cfg_coalesce;
  assign count_next = hit ? entry_count[slot] + 4'd1 : 4'd1;
  assign advance = return_valid && return_new && return_advanced;
  assign flush = count_next >= coalesce_limit || return_ack_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (advance) begin
      entry_valid[slot] <= !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      entry_conn[slot] <= return_conn;
      entry_expected[slot] <= return_expected;
      entry_count[slot] <= count_next;
    end
  end

  // records of one return, the nack or displaced ack first
  logic early;
  logic late;

  assign early = nack || (advance && displace);

  assign late = (advance && flush)
             || (return_valid && return_duplicate)
             || (return_valid && return_new && !return_advanced && return_ack_request);

  logic                 early_valid;
  logic                 early_kind;
  logic [CONN_BITS-1:0] early_conn;
  logic [PSN_BITS-1:0]  early_psn;
  logic                 late_valid;
  logic [CONN_BITS-1:0] late_conn;
  logic [PSN_BITS-1:0]  late_psn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      late_valid <= 1'b0;
    end else if (return_valid) begin
      early_valid <= early;
      late_valid <= late;
    end else if (early_valid) begin
      early_valid <= 1'b0;
    end else begin
      late_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      early_kind <= nack ? REC_KIND_NACK : REC_KIND_ACK;
      early_conn <= nack ? return_conn : entry_conn[slot];
      early_psn <= nack ? missing : entry_expected[slot];
      late_conn <= return_conn;
      late_psn <= return_expected;
    end
  end

  // one record a cycle into the record fifo
  logic                 record_kind;
  logic [CONN_BITS-1:0] record_conn;
  logic [PSN_BITS-1:0]  record_psn;
  logic                 record_parity;

  assign record_valid = early_valid || late_valid;
  assign record_kind = early_valid ? early_kind : REC_KIND_ACK;
  assign record_conn = early_valid ? early_conn : late_conn;
  assign record_psn = early_valid ? early_psn : late_psn;

  // even parity over the whole word, whose valid bit is 1
  assign record_parity = ~^{record_kind, record_conn, record_psn};

  always_comb begin
    record_data = '0;
    record_data[REC_KIND] = record_kind;
    record_data[REC_CONN_HI:REC_CONN_LO] = record_conn;
    record_data[REC_PSN_HI:REC_PSN_LO] = record_psn;
    record_data[REC_PARITY] = record_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_nack <= 1'b0;
      stat_ack <= 1'b0;
      stat_record_drop <= 1'b0;
    end else begin
      stat_nack <= record_valid && record_kind == REC_KIND_NACK;
      stat_ack <= record_valid && record_kind == REC_KIND_ACK;
      stat_record_drop <= record_valid && record_full && record_open;
    end
  end

`ifndef SYNTHESIS
  logic [PSN_BITS-1:0] return_distance;
  logic                reset_seen = 1'b0;

  assign return_distance = return_psn - return_expected;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!reset_seen || !(return_valid && early_valid))
        else $error("rel_record_builder: returns closer than two cycles");
      assert (!reset_seen || !(return_valid && return_new && !return_advanced)
              || (return_distance != '0 && return_distance < PSN_BITS'(WINDOW)))
        else $error("rel_record_builder: new event outside the window");
    end
  end

  // the drop count samples both flags, so they may change only in the time
  // step of a clk edge; each edge judges the last change before it
  realtime drop_edge_time;
  realtime drop_change_time;
  logic    drop_known;
  logic    drop_change_known;

  initial begin
    drop_edge_time = -1.0;
    drop_change_time = -1.0;
    drop_known = 1'b0;
    drop_change_known = 1'b0;
  end

  always @(posedge record_full or negedge record_full or posedge record_open or negedge record_open) begin
    drop_change_time <= $realtime;
    drop_change_known <= drop_known && !$isunknown({record_full, record_open});
    drop_known <= !$isunknown({record_full, record_open});
  end

  always @(posedge clk) begin
    if (drop_edge_time >= 0.0 && drop_change_known && drop_change_time > drop_edge_time
        && drop_change_time != $realtime)
      $error("rel_record_builder: record_full or record_open changed between clk edges, at %0t", drop_change_time);
    drop_edge_time <= $realtime;
  end
`endif

endmodule
