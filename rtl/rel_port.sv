module rel_port
  import rel_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    rx_fclk,
  input  logic                    rx_rst_n,
  input  logic [EVENT_BITS-1:0]   rx_event,

  output logic                    tx_fclk,
  output logic [RECORD_BITS-1:0]  tx_record,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    req_frame,
  output logic                    req_valid,
  output logic                    req_kind,
  output logic [CONN_BITS-1:0]    req_conn,
  output logic [PSN_BITS-1:0]     req_psn,
  output logic                    req_ack_request,
  input  logic                    req_grant,

  input  logic                    ret_valid,
  input  logic [1:0]              ret_status,
  input  logic                    ret_advanced,
  input  logic                    ret_ack_request,
  input  logic [CONN_BITS-1:0]    ret_conn,
  input  logic [PSN_BITS-1:0]     ret_psn,
  input  logic [PSN_BITS-1:0]     ret_expected,
  input  logic [WINDOW-1:0]       ret_window,

  input  logic                    rto_valid,
  input  logic [PATH_BITS-1:0]    rto_path,
  output logic [TIMEOUT_BITS-1:0] rto_timeout,

  input  logic [6:0]              cfg_reorder,
  input  logic [3:0]              cfg_coalesce,
  input  logic [3:0]              cfg_rto_shift,
  input  logic [TIMEOUT_BITS-1:0] cfg_rto_min,
  input  logic [TIMEOUT_BITS-1:0] cfg_restart,

  output logic                    stat_fifo_drop,
  output logic                    stat_bad_event,
  output logic                    stat_nack,
  output logic                    stat_ack,
  output logic                    stat_record_drop,
  output logic                    stat_fifo_open
);

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // mac clock
  logic rx_clk;

  rel_clock_mux u_rx_clock_mux (
    .clk_func  (rx_fclk),
    .clk_test  (core_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk)
  );

  rel_clock_buffer u_tx_clock (
    .clk_in  (rx_clk),
    .clk_out (tx_fclk)
  );

  // resets
  // Each synchronizer asserts at once and releases at its clock's edge. Its
  // immediate output reaches only registers that it clears or that synchronize
  // it: the record launch's valid flop, which must fall at the first rx_fclk
  // edge after the assertion, and the core half's open flag. Every other user,
  // both FIFO halves and the logic that loads the event check's head and the
  // launch word, takes a copy that asserts at its own clock's edge, so that a
  // reset never splits a register that it does not clear.
  logic mac_reset_in_n;
  logic mac_rst_n;
  logic mac_rst_edge_n;
  logic rx_rst_core_async_n;
  logic rx_rst_core_n;
  logic fifo_core_rst_n;

  assign mac_reset_in_n = rx_rst_n && core_rst_n;

  rel_reset_sync u_mac_reset (
    .clk       (rx_clk),
    .rst_in_n  (mac_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (mac_rst_n)
  );

  rel_reset_edge u_mac_reset_edge (
    .clk       (rx_clk),
    .rst_in_n  (mac_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (mac_rst_edge_n)
  );

  rel_reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_rst_core_async_n)
  );

  rel_reset_edge u_rx_reset_core_edge (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_core_async_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_rst_core_n)
  );

  // core_rst_n comes from the top's pipeline register, so it already changes at core_clk edges
  assign fifo_core_rst_n = core_rst_n && rx_rst_core_n;

  // fifo open flags, each half opened by the other half's reset
  logic mac_half_rst_n;
  logic core_open;
  logic mac_open;
  logic core_half_open;

  // The core half closes as soon as the MAC side enters reset, also with
  // rx_fclk stopped, and opens only after the MAC half's pointers, which
  // follow the edge copy, have been cleared and released. With rx_fclk
  // stopped through a reset, those pointers are cleared only at the second
  // edge after it runs again.
  assign mac_half_rst_n = mac_rst_n && mac_rst_edge_n;

  rel_sync u_core_open (
    .clk (core_clk),
    .d   (mac_half_rst_n),
    .q   (core_open)
  );

  rel_sync u_mac_open (
    .clk (rx_clk),
    .d   (fifo_core_rst_n),
    .q   (mac_open)
  );

  assign core_half_open = core_open && fifo_core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_fifo_open <= 1'b0;
    end else begin
      stat_fifo_open <= core_half_open;
    end
  end

  // mac capture
  logic [EVENT_BITS-1:0] captured;
  logic                  event_valid;
  logic                  event_full;
  logic                  event_drop;

  rel_capture u_capture (
    .clk (rx_clk),
    .d   (rx_event),
    .q   (captured)
  );

  // a word captured while the mac side is in reset is never written
  assign event_valid = captured[EV_VALID] && mac_rst_edge_n;
  assign event_drop = event_valid && mac_open && event_full;

  // event fifo
  logic                  event_empty;
  logic [EVENT_BITS-2:0] event_data;
  logic                  event_pop;

  rel_async_fifo #(
    .WIDTH (EVENT_BITS - 1),
    .DEPTH (EVENT_FIFO_DEPTH)
  ) u_event_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (mac_rst_edge_n),
    .wr_open  (mac_open),
    .wr_valid (event_valid),
    .wr_data  (captured[EVENT_BITS-2:0]),
    .wr_full  (event_full),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_core_rst_n),
    .rd_open  (core_open),
    .rd_pop   (event_pop),
    .rd_data  (event_data),
    .rd_empty (event_empty)
  );

  rel_pulse_cross u_fifo_drop (
    .src_clk   (rx_clk),
    .src_rst_n (mac_rst_edge_n),
    .src_pulse (event_drop),
    .dst_clk   (core_clk),
    .dst_rst_n (fifo_core_rst_n),
    .dst_open  (core_open),
    .dst_pulse (stat_fifo_drop)
  );

  // event check and request
  logic                 update_valid;
  logic [PATH_BITS-1:0] update_path;
  logic [RTT_BITS-1:0]  update_rtt;

  rel_event_check u_event_check (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fifo_empty      (event_empty),
    .fifo_data       (event_data),
    .fifo_pop        (event_pop),
    .req_frame       (req_frame),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_conn        (req_conn),
    .req_psn         (req_psn),
    .req_ack_request (req_ack_request),
    .req_grant       (req_grant),
    .update_valid    (update_valid),
    .update_path     (update_path),
    .update_rtt      (update_rtt),
    .stat_bad_event  (stat_bad_event)
  );

  // path rtt table
  rel_path_table u_path_table (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .update_valid  (update_valid),
    .update_path   (update_path),
    .update_rtt    (update_rtt),
    .rto_valid     (rto_valid),
    .rto_path      (rto_path),
    .rto_timeout   (rto_timeout),
    .cfg_rto_shift (cfg_rto_shift),
    .cfg_rto_min   (cfg_rto_min),
    .cfg_restart   (cfg_restart)
  );

  // record builder
  logic                   record_valid;
  logic [RECORD_BITS-2:0] record_data;
  logic                   record_full;

  rel_record_builder u_record_builder (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ret_valid        (ret_valid),
    .ret_status       (ret_status),
    .ret_advanced     (ret_advanced),
    .ret_ack_request  (ret_ack_request),
    .ret_conn         (ret_conn),
    .ret_psn          (ret_psn),
    .ret_expected     (ret_expected),
    .ret_window       (ret_window),
    .cfg_reorder      (cfg_reorder),
    .cfg_coalesce     (cfg_coalesce),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_full      (record_full),
    .record_open      (core_half_open),
    .stat_nack        (stat_nack),
    .stat_ack         (stat_ack),
    .stat_record_drop (stat_record_drop)
  );

  // record fifo and launch
  logic                   launch_empty;
  logic [RECORD_BITS-2:0] launch_data;
  logic                   launch_pop;

  rel_async_fifo #(
    .WIDTH (RECORD_BITS - 1),
    .DEPTH (RECORD_FIFO_DEPTH)
  ) u_record_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (fifo_core_rst_n),
    .wr_open  (core_open),
    .wr_valid (record_valid),
    .wr_data  (record_data),
    .wr_full  (record_full),
    .rd_clk   (rx_clk),
    .rd_rst_n (mac_rst_edge_n),
    .rd_open  (mac_open),
    .rd_pop   (launch_pop),
    .rd_data  (launch_data),
    .rd_empty (launch_empty)
  );

  rel_record_out u_record_out (
    .clk        (rx_clk),
    .rst_n      (mac_rst_n),
    .fifo_empty (launch_empty),
    .fifo_data  (launch_data),
    .fifo_pop   (launch_pop),
    .tx_record  (tx_record)
  );

endmodule
