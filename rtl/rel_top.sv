module rel_top
  import rel_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        te_send_valid,
  output logic        te_send_ready,
  input  logic [63:0] te_send_data,
  output logic        te_retx_valid,
  input  logic        te_retx_ready,
  output logic [63:0] te_retx_data,

  output logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        rx_fclk0,
  input  logic        rx_fclk1,
  input  logic        rx_fclk2,
  input  logic        rx_fclk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [71:0] rx_event0,
  input  logic [71:0] rx_event1,
  input  logic [71:0] rx_event2,
  input  logic [71:0] rx_event3,
  output logic        tx_fclk0,
  output logic        tx_fclk1,
  output logic        tx_fclk2,
  output logic        tx_fclk3,
  output logic [39:0] tx_record0,
  output logic [39:0] tx_record1,
  output logic [39:0] tx_record2,
  output logic [39:0] tx_record3,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int PORT_STATS = 5;
  localparam int BANK_STATS = 5;

  // clocks and resets
  logic axi_clk;
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic axi_rst_core_n;
  logic divider_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic [PORTS-1:0] port_rst_n;
  logic send_rst_n;
  logic counter_rst_n;
  logic [BANKS-1:0] bank_frame;
  logic [PORTS-1:0] port_frame;

  rel_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // the divider stops only while both resets are asserted, so the register
  // port keeps its clock through a core reset alone
  rel_reset_sync u_axi_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_core_n)
  );

  assign divider_rst_n = core_rst_sync_n | axi_rst_core_n;

  rel_clock_div u_clock_div (
    .core_clk  (core_clk),
    .rst_n     (divider_rst_n),
    .scan_mode (scan_mode),
    .axi_clk   (axi_clk),
    .axi_aclk  (axi_aclk)
  );

  rel_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  rel_frame u_frame (
    .clk           (core_clk),
    .rst_sync_n    (core_rst_sync_n),
    .bank_rst_n    (bank_rst_n),
    .port_rst_n    (port_rst_n),
    .send_rst_n    (send_rst_n),
    .counter_rst_n (counter_rst_n),
    .bank_frame    (bank_frame),
    .port_frame    (port_frame)
  );

  // partition side
  logic [PORTS-1:0]                   rx_fclk;
  logic [PORTS-1:0]                   rx_rst_n;
  logic [PORTS-1:0][71:0]             rx_event;
  logic [PORTS-1:0]                   tx_fclk;
  logic [PORTS-1:0][39:0]             tx_record;
  logic [PORTS-1:0][SCAN_CHAINS_PORT-1:0] port_scan_in;
  logic [PORTS-1:0][SCAN_CHAINS_PORT-1:0] port_scan_out;

  logic [PORTS-1:0]                   req_valid;
  logic [PORTS-1:0]                   req_kind;
  logic [PORTS-1:0][CONN_BITS-1:0]    req_conn;
  logic [PORTS-1:0][PSN_BITS-1:0]     req_psn;
  logic [PORTS-1:0]                   req_ack_request;
  logic [PORTS-1:0]                   req_grant;

  logic [PORTS-1:0]                   ret_valid;
  logic [PORTS-1:0][1:0]              ret_status;
  logic [PORTS-1:0]                   ret_advanced;
  logic [PORTS-1:0]                   ret_ack_request;
  logic [PORTS-1:0][CONN_BITS-1:0]    ret_conn;
  logic [PORTS-1:0][PSN_BITS-1:0]     ret_psn;
  logic [PORTS-1:0][PSN_BITS-1:0]     ret_expected;
  logic [PORTS-1:0][WINDOW-1:0]       ret_window;

  logic [PORTS-1:0]                   rto_valid;
  logic [PORTS-1:0][PATH_BITS-1:0]    rto_path;
  logic [PORTS-1:0][TIMEOUT_BITS-1:0] rto_timeout;

  logic [PORTS-1:0][6:0]              cfg_reorder;
  logic [PORTS-1:0][3:0]              cfg_coalesce;
  logic [PORTS-1:0][3:0]              cfg_rto_shift;
  logic [PORTS-1:0][7:0]              cfg_rto_min;
  logic [PORTS-1:0][7:0]              cfg_restart;
  logic [BANKS-1:0][15:0]             cfg_tick;

  logic [PORTS-1:0][PORT_STATS-1:0]   port_stat;
  logic [PORTS-1:0]                   port_fifo_open;

  assign rx_fclk = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_event = {rx_event3, rx_event2, rx_event1, rx_event0};
  assign {tx_fclk3, tx_fclk2, tx_fclk1, tx_fclk0} = tx_fclk;
  // The reserved record bits leave as constant 0 from the top: the partition ties them inside, so its timing view has
  // no arc for them and the top's outputs would be unconstrained.
  assign tx_record0 = {tx_record[0][39:4], 3'b000, tx_record[0][0]};
  assign tx_record1 = {tx_record[1][39:4], 3'b000, tx_record[1][0]};
  assign tx_record2 = {tx_record[2][39:4], 3'b000, tx_record[2][0]};
  assign tx_record3 = {tx_record[3][39:4], 3'b000, tx_record[3][0]};

  // chain 4p + c is chain c of partition p, the top's own chains are stitched in the layout
  logic [PORTS-1:0][SCAN_CHAINS_PORT-1:0] scan_pipe_in;
  logic [PORTS-1:0][SCAN_CHAINS_PORT-1:0] scan_pipe_out;

  // a core_clk register at each end of the partitions' chains, so that the wire along the strip gets a whole
  // cycle and not what the scan ports' functional budget leaves. synthesis keeps them plain by their attribute.
  (* scan_pipeline *)
  always_ff @(posedge core_clk) begin
    scan_pipe_in <= scan_in[SCAN_CHAINS_PORT*PORTS-1:0];
  end

  (* scan_pipeline *)
  always_ff @(posedge core_clk) begin
    scan_pipe_out <= port_scan_out;
  end

  assign port_scan_in = scan_pipe_in;
  assign scan_out[SCAN_CHAINS_PORT*PORTS-1:0] = scan_pipe_out;
  assign scan_out[SCAN_CHAINS_TOP-1:SCAN_CHAINS_PORT*PORTS] = '0;

  // partitions
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic stat_fifo_drop;
    logic stat_bad_event;
    logic stat_nack;
    logic stat_ack;
    logic stat_record_drop;

    rel_port u_port (
      .core_clk         (core_clk),
      .core_rst_n       (port_rst_n[p]),
      .rx_fclk          (rx_fclk[p]),
      .rx_rst_n         (rx_rst_n[p]),
      .rx_event         (rx_event[p]),
      .tx_fclk          (tx_fclk[p]),
      .tx_record        (tx_record[p]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (port_scan_in[p]),
      .scan_out         (port_scan_out[p]),
      .req_frame        (port_frame[p]),
      .req_valid        (req_valid[p]),
      .req_kind         (req_kind[p]),
      .req_conn         (req_conn[p]),
      .req_psn          (req_psn[p]),
      .req_ack_request  (req_ack_request[p]),
      .req_grant        (req_grant[p]),
      .ret_valid        (ret_valid[p]),
      .ret_status       (ret_status[p]),
      .ret_advanced     (ret_advanced[p]),
      .ret_ack_request  (ret_ack_request[p]),
      .ret_conn         (ret_conn[p]),
      .ret_psn          (ret_psn[p]),
      .ret_expected     (ret_expected[p]),
      .ret_window       (ret_window[p]),
      .rto_valid        (rto_valid[p]),
      .rto_path         (rto_path[p]),
      .rto_timeout      (rto_timeout[p]),
      .cfg_reorder      (cfg_reorder[p]),
      .cfg_coalesce     (cfg_coalesce[p]),
      .cfg_rto_shift    (cfg_rto_shift[p]),
      .cfg_rto_min      (cfg_rto_min[p]),
      .cfg_restart      (cfg_restart[p]),
      .stat_fifo_drop   (stat_fifo_drop),
      .stat_bad_event   (stat_bad_event),
      .stat_nack        (stat_nack),
      .stat_ack         (stat_ack),
      .stat_record_drop (stat_record_drop),
      .stat_fifo_open   (port_fifo_open[p])
    );

    assign port_stat[p] = {stat_record_drop, stat_ack, stat_nack, stat_bad_event, stat_fifo_drop};
  end

  // request crossbar: one slot for each port beside each bank (pipeline cycle 4)
  logic [BANKS-1:0][PORTS-1:0]               bank_port_valid;
  logic [BANKS-1:0][PORTS-1:0]               bank_port_kind;
  logic [BANKS-1:0][PORTS-1:0]               bank_port_ack_request;
  logic [BANKS-1:0][PORTS*CONN_BITS-1:0]     bank_port_conn;
  logic [BANKS-1:0][PORTS*PSN_BITS-1:0]      bank_port_psn;
  logic [BANKS-1:0][PORTS-1:0]               bank_port_grant;

  rel_request_xbar u_request_xbar (
    .clk                   (core_clk),
    .rst_n                 (bank_rst_n),
    .req_valid             (req_valid),
    .req_kind              (req_kind),
    .req_ack_request       (req_ack_request),
    .req_conn              (req_conn),
    .req_psn               (req_psn),
    .req_grant             (req_grant),
    .bank_port_valid       (bank_port_valid),
    .bank_port_kind        (bank_port_kind),
    .bank_port_ack_request (bank_port_ack_request),
    .bank_port_conn        (bank_port_conn),
    .bank_port_psn         (bank_port_psn),
    .bank_port_grant       (bank_port_grant)
  );

  // send path
  logic [BANKS-1:0]                   arm_valid;
  logic [BANKS-1:0]                   arm_ready;
  logic [BANKS-1:0]                   arm_open;
  logic [BANKS-1:0][CONN_BITS-1:0]    arm_conn;
  logic [BANKS-1:0][PSN_BITS-1:0]     arm_psn;
  logic [BANKS-1:0][TIMEOUT_BITS-1:0] arm_timeout;
  logic [BANKS-1:0]                   stat_send_bad;
  logic [BANKS-1:0]                   bank_ready;
  logic                               send_ready;

  rel_send_path u_send_path (
    .clk           (core_clk),
    .rst_n         (send_rst_n),
    .bank_ready    (bank_ready),
    .te_send_valid (te_send_valid),
    .te_send_ready (send_ready),
    .te_send_data  (te_send_data),
    .rto_valid     (rto_valid),
    .rto_path      (rto_path),
    .rto_timeout   (rto_timeout),
    .arm_valid     (arm_valid),
    .arm_ready     (arm_ready),
    .arm_open      (arm_open),
    .arm_conn      (arm_conn),
    .arm_psn       (arm_psn),
    .arm_timeout   (arm_timeout),
    .stat_send_bad (stat_send_bad)
  );

  // the synchronizer output closes the transport port from the assertion of
  // core_rst_n on, before the reset has reached the send path's registers.
  assign te_send_ready = send_ready && core_rst_sync_n;

  // banks
  logic [BANKS-1:0]                   bank_ret_valid;
  logic [BANKS-1:0][1:0]              bank_ret_port;
  logic [BANKS-1:0][1:0]              bank_ret_status;
  logic [BANKS-1:0]                   bank_ret_advanced;
  logic [BANKS-1:0]                   bank_ret_ack_request;
  logic [BANKS-1:0][CONN_BITS-1:0]    bank_ret_conn;
  logic [BANKS-1:0][PSN_BITS-1:0]     bank_ret_psn;
  logic [BANKS-1:0][PSN_BITS-1:0]     bank_ret_expected;
  logic [BANKS-1:0][WINDOW-1:0]       bank_ret_window;
  logic [BANKS-1:0]                   retx_valid;
  logic [BANKS-1:0]                   retx_ready;
  logic [BANKS-1:0][63:0]             retx_data;
  logic [BANKS-1:0]                   retx_held;
  logic [BANKS-1:0][BANK_STATS-1:0]   bank_stat;
  logic [BANKS-1:0][TIMEOUT_BITS-1:0] bank_lateness;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic stat_duplicate;
    logic stat_beyond;
    logic stat_arm_refused;
    logic stat_retx;

    rel_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (core_clk),
      .rst_n            (bank_rst_n[b]),
      .frame            (bank_frame[b]),
      .port_valid       (bank_port_valid[b]),
      .port_kind        (bank_port_kind[b]),
      .port_ack_request (bank_port_ack_request[b]),
      .port_conn        (bank_port_conn[b]),
      .port_psn         (bank_port_psn[b]),
      .port_grant       (bank_port_grant[b]),
      .arm_valid        (arm_valid[b]),
      .arm_ready        (arm_ready[b]),
      .arm_open         (arm_open[b]),
      .arm_conn         (arm_conn[b]),
      .arm_psn          (arm_psn[b]),
      .arm_timeout      (arm_timeout[b]),
      .ret_valid        (bank_ret_valid[b]),
      .ret_port         (bank_ret_port[b]),
      .ret_status       (bank_ret_status[b]),
      .ret_advanced     (bank_ret_advanced[b]),
      .ret_ack_request  (bank_ret_ack_request[b]),
      .ret_conn         (bank_ret_conn[b]),
      .ret_psn          (bank_ret_psn[b]),
      .ret_expected     (bank_ret_expected[b]),
      .ret_window       (bank_ret_window[b]),
      .retx_valid       (retx_valid[b]),
      .retx_ready       (retx_ready[b]),
      .retx_data        (retx_data[b]),
      .retx_held        (retx_held[b]),
      .cfg_tick         (cfg_tick[b]),
      .cfg_restart      (cfg_restart[b]),
      .ready            (bank_ready[b]),
      .stat_duplicate   (stat_duplicate),
      .stat_beyond      (stat_beyond),
      .stat_arm_refused (stat_arm_refused),
      .stat_retx        (stat_retx),
      .lateness_max     (bank_lateness[b])
    );

    assign bank_stat[b] = {stat_send_bad[b], stat_retx, stat_arm_refused, stat_beyond, stat_duplicate};
  end

  // return crossbar
  rel_return_xbar u_return_xbar (
    .clk              (core_clk),
    .rst_n            (port_rst_n),
    .bank_valid       (bank_ret_valid),
    .bank_port        (bank_ret_port),
    .bank_status      (bank_ret_status),
    .bank_advanced    (bank_ret_advanced),
    .bank_ack_request (bank_ret_ack_request),
    .bank_conn        (bank_ret_conn),
    .bank_psn         (bank_ret_psn),
    .bank_expected    (bank_ret_expected),
    .bank_window      (bank_ret_window),
    .ret_valid        (ret_valid),
    .ret_status       (ret_status),
    .ret_advanced     (ret_advanced),
    .ret_ack_request  (ret_ack_request),
    .ret_conn         (ret_conn),
    .ret_psn          (ret_psn),
    .ret_expected     (ret_expected),
    .ret_window       (ret_window)
  );

  // retransmit requests
  logic retx_out_valid;

  rel_retx_arbiter u_retx_arbiter (
    .clk           (core_clk),
    .rst_n         (send_rst_n),
    .retx_valid    (retx_valid),
    .retx_ready    (retx_ready),
    .retx_data     (retx_data),
    .retx_held     (retx_held),
    .te_retx_valid (retx_out_valid),
    .te_retx_ready (te_retx_ready),
    .te_retx_data  (te_retx_data)
  );

  assign te_retx_valid = retx_out_valid && core_rst_sync_n;

  // counters and register file
  logic [PORTS-1:0][PORT_STATS-1:0][15:0] port_count;
  logic [BANKS-1:0][BANK_STATS-1:0][15:0] bank_count;
  logic [BANKS-1:0][TIMEOUT_BITS-1:0]     lateness_max;
  logic                                   banks_ready;
  logic [PORTS-1:0]                       fifo_open;

  rel_counters #(
    .PORT_STATS (PORT_STATS),
    .BANK_STATS (BANK_STATS)
  ) u_counters (
    .clk            (core_clk),
    .rst_n          (counter_rst_n),
    .port_stat      (port_stat),
    .bank_stat      (bank_stat),
    .bank_lateness  (bank_lateness),
    .bank_ready     (bank_ready),
    .port_fifo_open (port_fifo_open),
    .port_count     (port_count),
    .bank_count     (bank_count),
    .lateness_max   (lateness_max),
    .banks_ready    (banks_ready),
    .fifo_open      (fifo_open)
  );

  rel_regfile #(
    .PORT_STATS (PORT_STATS),
    .BANK_STATS (BANK_STATS)
  ) u_regfile (
    .axi_clk       (axi_clk),
    .rst_n         (axi_rst_sync_n),
    .scan_mode     (scan_mode),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .port_count    (port_count),
    .bank_count    (bank_count),
    .lateness_max  (lateness_max),
    .banks_ready   (banks_ready),
    .fifo_open     (fifo_open),
    .core_clk      (core_clk),
    .cfg_reorder   (cfg_reorder),
    .cfg_coalesce  (cfg_coalesce),
    .cfg_rto_shift (cfg_rto_shift),
    .cfg_rto_min   (cfg_rto_min),
    .cfg_restart   (cfg_restart),
    .cfg_tick      (cfg_tick)
  );

endmodule
