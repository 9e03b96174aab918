`timescale 1ns/1ps

module rel_tb;
  import rel_pkg::*;
  import rel_model_pkg::*;

  localparam real SAMPLE_LEAD = 0.03;
  localparam real CORE_DRIVE = 0.1;
  localparam real RX_DRIVE = 0.2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_REORDER = 16'h0004;
  localparam logic [15:0] ADDR_COALESCE = 16'h0008;
  localparam logic [15:0] ADDR_TICK = 16'h000C;
  localparam logic [15:0] ADDR_RTO = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;

  // run settings
  string test_name;
  real core_period;
  real core_high;
  real core_low;
  real rx_period [4];
  real rx_phase [4];
  real rx_high [4];
  real rx_low [4];
  bit settings_ready = 1'b0;
  bit sim_stop = 1'b0;
  longint watchdog_cycles;

  // design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic te_send_valid = 1'b0;
  logic te_send_ready;
  logic [63:0] te_send_data = '0;
  logic te_retx_valid;
  logic te_retx_ready = 1'b0;
  logic [63:0] te_retx_data;
  logic axi_aclk;
  logic axi_rst_n = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [3:0] rx_fclk = '0;
  logic [3:0] rx_rst_n = '0;
  logic [71:0] rx_event [4];
  logic [3:0] tx_fclk;
  logic [39:0] tx_record [4];
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  rel_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .te_send_valid (te_send_valid),
    .te_send_ready (te_send_ready),
    .te_send_data  (te_send_data),
    .te_retx_valid (te_retx_valid),
    .te_retx_ready (te_retx_ready),
    .te_retx_data  (te_retx_data),
    .axi_aclk      (axi_aclk),
    .axi_rst_n     (axi_rst_n),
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
    .rx_fclk0      (rx_fclk[0]),
    .rx_fclk1      (rx_fclk[1]),
    .rx_fclk2      (rx_fclk[2]),
    .rx_fclk3      (rx_fclk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_event0     (rx_event[0]),
    .rx_event1     (rx_event[1]),
    .rx_event2     (rx_event[2]),
    .rx_event3     (rx_event[3]),
    .tx_fclk0      (tx_fclk[0]),
    .tx_fclk1      (tx_fclk[1]),
    .tx_fclk2      (tx_fclk[2]),
    .tx_fclk3      (tx_fclk[3]),
    .tx_record0    (tx_record[0]),
    .tx_record1    (tx_record[1]),
    .tx_record2    (tx_record[2]),
    .tx_record3    (tx_record[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rel_model model;
  bit keep_going = 1'b0;
  int failures = 0;

  // failure

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (time %0.3f ns, cycle %0d, test %s)", reason, $realtime, cycle, test_name);
    failures++;
    if (!keep_going) $fatal(1, "bench failure");
  endfunction

  function automatic void check_model();
    if (model.error != "") fail(model.error);
  endfunction

  // settings

  initial begin
    int mode;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    if (!$value$plusargs("rx_mode=%d", mode)) mode = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 80_000;
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    for (int p = 0; p < 4; p++) begin
      case (mode)
        1: begin
          rx_period[p] = 1.6 + 0.013 * p + 0.004 * p * p;
          rx_phase[p] = 0.11 + 0.29 * p;
        end
        2: begin
          rx_period[p] = 1.6;
          rx_phase[p] = 0.05 + 0.53 * p;
        end
        default: begin
          rx_period[p] = 1.6;
          rx_phase[p] = 0.02 + 0.37 * p + 0.07 * (p % 2);
        end
      endcase
      rx_high[p] = $floor(rx_period[p] * 500.0) / 1000.0;
      rx_low[p] = rx_period[p] - rx_high[p];
    end
    model = new();
    settings_ready = 1'b1;
  end

  // core clock, with a snapshot of the outputs just ahead of each rising edge

  longint cycle = 0;
  realtime core_edge_time = 0;
  logic snap_send_ready;
  logic snap_retx_valid;
  logic [63:0] snap_retx_data;
  logic snap_awready;
  logic snap_wready;
  logic snap_bvalid;
  logic [1:0] snap_bresp;
  logic snap_arready;
  logic snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;

  initial begin
    wait (settings_ready);
    while (!sim_stop) begin
      #(core_low - SAMPLE_LEAD);
      snap_send_ready = te_send_ready;
      snap_retx_valid = te_retx_valid;
      snap_retx_data = te_retx_data;
      snap_awready = axi_awready;
      snap_wready = axi_wready;
      snap_bvalid = axi_bvalid;
      snap_bresp = axi_bresp;
      snap_arready = axi_arready;
      snap_rvalid = axi_rvalid;
      snap_rdata = axi_rdata;
      snap_rresp = axi_rresp;
      #(SAMPLE_LEAD);
      core_edge_time = $realtime;
      cycle++;
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // MAC clocks

  bit [3:0] rx_run = 4'hF;
  longint rx_edges [4];
  realtime tx_rise_time [4];

  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    initial begin
      rx_edges[p] = 0;
      wait (settings_ready);
      #(rx_phase[p]);
      while (!sim_stop) begin
        if (rx_run[p]) begin
          rx_edges[p]++;
          rx_fclk[p] = 1'b1;
          #(rx_high[p]);
          rx_fclk[p] = 1'b0;
          #(rx_low[p]);
        end else begin
          #(0.1);
        end
      end
    end
  end

  // MAC transmit side: one event in every `mac_spacing` rx_fclk cycles at most

  logic [71:0] mac_word_q [4][$];
  int mac_kind_q [4][$];
  int mac_spacing [4];
  int mac_countdown [4];
  longint mac_sent [4];
  bit [3:0] mac_pause = '0;

  // events launched outside the model, kept for the test that sent them
  logic [71:0] uncertain_word_q [4][$];
  realtime uncertain_time_q [4][$];
  bit uncertain_conn [CONNS];
  int counted_sent [4];

  // launch times of modelled events, kept while a measurement runs
  bit launch_logging = 1'b0;
  realtime launch_time_q [4][$];
  logic [71:0] launch_word_q [4][$];

  function automatic logic [71:0] idle_word();
    logic [71:0] word;
    word = {$urandom, $urandom, $urandom};
    word[EV_VALID] = 1'b0;
    return word;
  endfunction

  bit trace = 1'b0;

  function automatic void launch(int port, logic [71:0] word, int kind);
    int conn;
    conn = word[EV_CONN_HI:EV_CONN_LO];
    if (trace)
      $display("%0.3f port %0d event type %0d conn %0d psn %06h ack_request %0d rtt %0d", $realtime, port,
               word[EV_TYPE_HI:EV_TYPE_LO], conn, word[EV_PSN_HI:EV_PSN_LO], word[EV_ACKREQ], word[EV_RTT_HI:EV_RTT_LO]);
    if (launch_logging) begin
      launch_time_q[port].push_back($realtime);
      launch_word_q[port].push_back(word);
    end
    case (kind)
      EV_MODELLED: begin
        void'(model.receive(port, word, cycle));
        check_model();
      end
      EV_UNCERTAIN: begin
        uncertain_word_q[port].push_back(word);
        uncertain_time_q[port].push_back($realtime);
        uncertain_conn[conn] = 1'b1;
      end
      EV_FREE: model.free_events[port].push_back(word);
      default: counted_sent[port]++;
    endcase
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_mac
    initial begin
      logic [71:0] word;
      int kind;
      mac_spacing[p] = 2;
      mac_countdown[p] = 0;
      mac_sent[p] = 0;
      counted_sent[p] = 0;
      rx_event[p] = '0;
      wait (settings_ready);
      forever begin
        @(posedge rx_fclk[p]);
        #(RX_DRIVE);
        if (mac_countdown[p] > 0) mac_countdown[p]--;
        if (mac_countdown[p] == 0 && mac_word_q[p].size() != 0 && !mac_pause[p]) begin
          word = mac_word_q[p].pop_front();
          kind = mac_kind_q[p].pop_front();
          rx_event[p] = word;
          launch(p, word, kind);
          mac_sent[p]++;
          mac_countdown[p] = mac_spacing[p] < 2 ? 2 : mac_spacing[p];
        end else begin
          rx_event[p] = idle_word();
        end
      end
    end
  end

  // MAC receive side

  int tx_mode [4];
  bit [3:0] tx_closed = '0;
  bit [3:0] tx_judge = '0;
  bit [3:0] tx_align_judge = '0;
  logic [39:0] side_q [4][$];
  int skipped [4];
  int counted_records [4];
  bit tx_logging = 1'b0;
  realtime tx_time_q [4][$];
  logic [39:0] tx_word_q [4][$];

  localparam int TX_EXACT = 0;
  localparam int TX_SUBSEQUENCE = 1;

  bit free_conn [CONNS];
  bit counted_conn [CONNS];
  bit [3:0] maybe_active = '0;
  logic [39:0] maybe_q [4][$];

  function automatic void take_record(int port, logic [39:0] word, realtime when);
    int conn;
    int found;
    if (^word) fail($sformatf("tx_record%0d parity error on %010h", port, word));
    if (word[3:1] != 0) fail($sformatf("tx_record%0d reserved bits set on %010h", port, word));
    if (tx_closed[port]) fail($sformatf("tx_record%0d valid while the port must be closed: %s", port, record_text(word)));
    if (tx_logging) begin
      tx_time_q[port].push_back(when);
      tx_word_q[port].push_back(word);
    end
    conn = word[REC_CONN_HI:REC_CONN_LO];
    if (trace) $display("%0.3f port %0d record %s", when, port, record_text(word));
    if (uncertain_conn[conn]) begin
      side_q[port].push_back(word);
      side_time_q[port].push_back(when);
      return;
    end
    if (counted_conn[conn]) begin
      counted_records[port]++;
      return;
    end
    if (free_conn[conn]) begin
      model.free_records[port].push_back(word);
      return;
    end
    if (maybe_active[port]) begin
      found = -1;
      foreach (maybe_q[port][i]) if (found < 0 && maybe_q[port][i] == word) found = i;
      if (found >= 0) begin
        maybe_q[port].delete(found);
        return;
      end
    end
    if (tx_mode[port] == TX_SUBSEQUENCE) begin
      found = -1;
      foreach (model.expect_q[port][i]) if (found < 0 && model.expect_q[port][i] == word) found = i;
      if (found < 0) fail($sformatf("port %0d: record %s is not among those expected", port, record_text(word)));
      skipped[port] += found;
      for (int i = 0; i <= found; i++) void'(model.expect_q[port].pop_front());
      return;
    end
    if (model.expect_q[port].size() == 0)
      fail($sformatf("port %0d: unexpected record %s", port, record_text(word)));
    else if (model.expect_q[port][0] != word)
      fail($sformatf("port %0d: record %s, expected %s", port, record_text(word),
                     record_text(model.expect_q[port][0])));
    void'(model.expect_q[port].pop_front());
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_tx
    realtime change_time;
    initial begin
      tx_mode[p] = TX_EXACT;
      for (int c = p; c < CONNS; c += 4) begin
        free_conn[c] = 1'b0;
        counted_conn[c] = 1'b0;
        uncertain_conn[c] = 1'b0;
      end
      skipped[p] = 0;
      counted_records[p] = 0;
      change_time = 0;
      tx_rise_time[p] = 0;
    end
    always @(posedge tx_fclk[p]) tx_rise_time[p] = $realtime;

    // Every change of tx_record must lie within 60 ps of a rising edge of tx_fclk. A change in the
    // time step of an edge may be seen before the edge updates its time, hence the second window.
    always @(tx_record[p]) begin
      change_time = $realtime - tx_rise_time[p];
      if (tx_align_judge[p] && change_time > 0.06 && change_time < rx_period[p] - 0.06)
        fail($sformatf("tx_record%0d changed at %0.3f ns, %0.3f ns after the tx_fclk edge", p, $realtime,
                       change_time));
    end

    // the record is taken mid-cycle on the falling edge
    always @(negedge tx_fclk[p]) begin
      if (tx_judge[p] && tx_record[p][REC_VALID] === 1'b1) take_record(p, tx_record[p], $realtime);
      else if (tx_judge[p] && $isunknown(tx_record[p][REC_VALID]))
        fail($sformatf("tx_record%0d valid is unknown", p));
    end
  end

  // transport send

  logic [63:0] send_q [$];
  longint arm_cycle [CONNS];
  bit send_ignore = 1'b0;
  bit send_pending = 1'b0;
  bit send_closed = 1'b0;
  bit send_judge = 1'b0;
  longint send_count = 0;
  longint send_last_cycle = 0;
  bit send_logging = 1'b0;
  longint send_cycle_q [$];
  logic [63:0] send_word_q [$];

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      if (te_send_valid && snap_send_ready === 1'b1 && send_judge) begin
        if (send_closed) fail("te_send transfer while the send path must be closed");
        if (te_send_data[SEND_KIND_HI:SEND_KIND_LO] == 0) arm_cycle[te_send_data[SEND_CONN_HI:SEND_CONN_LO]] = cycle;
        if (!send_ignore) model.send(te_send_data, cycle);
        check_model();
        send_count++;
        send_last_cycle = cycle;
        if (send_logging) begin
          send_cycle_q.push_back(cycle);
          send_word_q.push_back(te_send_data);
        end
        send_pending = 1'b0;
      end
      #(CORE_DRIVE);
      if (!send_pending && send_q.size() != 0) begin
        te_send_data = send_q.pop_front();
        send_pending = 1'b1;
      end
      te_send_valid = send_pending;
      if (!send_pending) te_send_data = {$urandom, $urandom};
    end
  end

  // te_send_ready must not follow te_send_valid or te_send_data within a cycle
  always @(te_send_ready)
    if (send_judge && core_rst_n && $realtime != core_edge_time)
      fail($sformatf("te_send_ready changed at %0.3f ns, away from the core_clk edge", $realtime));

  // transport retransmit

  int retx_policy = 0;
  bit retx_judge = 1'b0;
  bit retx_closed = 1'b0;
  bit retx_hold = 1'b0;
  longint retx_first_seen = 0;
  logic [63:0] retx_log_q [$];
  longint retx_cycle_q [$];
  logic [63:0] unmodelled_retx_q [$];
  int retx_count [CONNS];
  bit retx_ignore = 1'b0;
  bit ack_watch [CONNS];
  int ack_watch_port = 3;

  initial for (int c = 0; c < CONNS; c++) begin
    retx_count[c] = 0;
    ack_watch[c] = 1'b0;
    arm_cycle[c] = 0;
  end

  // acknowledges a watched record as soon as its retransmit is taken, or after `ack_skip` more
  int ack_skip [CONNS];

  initial for (int c = 0; c < CONNS; c++) ack_skip[c] = 0;

  initial begin
    int seen;
    int conn;
    seen = 0;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      while (seen < retx_log_q.size()) begin
        conn = retx_log_q[seen][RETX_CONN_HI:RETX_CONN_LO];
        if (ack_watch[conn] && ack_skip[conn] > 0) ack_skip[conn]--;
        else if (ack_watch[conn]) begin
          ack_watch[conn] = 1'b0;
          mac_word_q[ack_watch_port].push_back(ack_word(conn, retx_log_q[seen][RETX_PSN_HI:RETX_PSN_LO] + 32));
          mac_kind_q[ack_watch_port].push_back(EV_MODELLED);
        end
        seen++;
      end
    end
  end
  longint unmodelled_cycle_q [$];

  localparam int RETX_READY = 0;
  localparam int RETX_RANDOM = 1;
  localparam int RETX_SLOW = 2;

  initial begin
    bit previous_valid;
    bit previous_taken;
    logic [63:0] previous_data;
    previous_valid = 1'b0;
    previous_taken = 1'b0;
    previous_data = '0;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      if (retx_judge) begin
        if (retx_closed && snap_retx_valid !== 1'b0) fail("te_retx_valid high while the banks must be closed");
        if ($isunknown(snap_retx_valid)) fail("te_retx_valid unknown");
        if (previous_valid && !previous_taken && (!snap_retx_valid || snap_retx_data != previous_data))
          fail("te_retx request changed before it was taken");
        if (snap_retx_valid && !(previous_valid && !previous_taken)) retx_first_seen = cycle;
        previous_valid = snap_retx_valid;
        previous_data = snap_retx_data;
        previous_taken = snap_retx_valid && te_retx_ready;
        if (previous_taken) take_retx(snap_retx_data, retx_first_seen);
      end else begin
        previous_valid = 1'b0;
        previous_taken = 1'b0;
      end
      #(CORE_DRIVE);
      if (retx_hold) te_retx_ready = 1'b0;
      else if (retx_policy == RETX_RANDOM) te_retx_ready = $urandom_range(0, 3) != 0;
      else if (retx_policy == RETX_SLOW) te_retx_ready = cycle % 24 == 0;
      else te_retx_ready = 1'b1;
    end
  end

  function automatic void take_retx(logic [63:0] word, longint seen);
    string reason;
    int conn;
    conn = word[RETX_CONN_HI:RETX_CONN_LO];
    if (trace) $display("%0.3f retransmit conn %0d psn %06h retry %0d seen at cycle %0d", $realtime, conn,
                        word[RETX_PSN_HI:RETX_PSN_LO], word[RETX_RETRY_HI:RETX_RETRY_LO], seen);
    if (retx_ignore) return;
    retx_count[conn]++;
    retx_log_q.push_back(word);
    retx_cycle_q.push_back(seen);
    if (model.unmodelled[conn]) begin
      if (word[26:0] != 0) fail("reserved bits of te_retx_data set");
      unmodelled_retx_q.push_back(word);
      unmodelled_cycle_q.push_back(seen);
      model.bank_counter[conn % 4][BC_RETX]++;
      return;
    end
    reason = model.retransmit(word, seen);
    if (reason != "") fail(reason);
  endfunction

  // register port

  bit axi_judge = 1'b0;
  bit axi_closed = 1'b0;
  bit write_taken_before = 1'b0;
  bit read_taken_before = 1'b0;
  bit read_taken_earlier = 1'b0;
  bit bvalid_before = 1'b0;
  bit bready_before = 1'b0;
  bit rvalid_before = 1'b0;
  bit rready_before = 1'b0;
  logic [31:0] rdata_before;
  longint axi_edges = 0;
  longint write_taken_edge = -1;
  longint write_taken_cycle = -1;
  longint read_taken_edge = -1;
  bit axi_reset_seen = 1'b0;
  bit axi_reset_seen_before = 1'b0;

  // a response cut off by axi_rst_n is not owed
  always @(negedge axi_rst_n) axi_reset_seen = 1'b1;

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge axi_aclk);
      axi_edges++;
      if (axi_judge) begin
        if ($isunknown({snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid}))
          fail("register port handshake output unknown");
        if (axi_closed && (snap_awready || snap_wready || snap_arready || snap_bvalid || snap_rvalid))
          fail("register port not closed during or right after axi_rst_n");
        if (snap_awready != snap_wready) fail("axi_awready and axi_wready differ");
        if (snap_awready && !(axi_awvalid && axi_wvalid)) fail("axi_awready high without both write valids");
        if (write_taken_before && !axi_reset_seen && !snap_bvalid) fail("write response missing in the cycle after the write");
        if (bvalid_before && !bready_before && !axi_reset_seen && !snap_bvalid) fail("axi_bvalid dropped before axi_bready");
        if (snap_bvalid && snap_bresp != 2'b00) fail("axi_bresp not OKAY");
        if (read_taken_before && !rvalid_before && snap_rvalid) fail("read data early, in the cycle after the read address");
        if (read_taken_earlier && !axi_reset_seen && !axi_reset_seen_before && !snap_rvalid)
          fail("read data missing two cycles after the read address");
        if (snap_rvalid && (!rvalid_before || rready_before) && !read_taken_earlier)
          fail("read response without a read address two cycles before");
        if (rvalid_before && !rready_before && !axi_reset_seen && (!snap_rvalid || snap_rdata != rdata_before))
          fail("read response changed before axi_rready");
        if (snap_rvalid && snap_rresp != 2'b00) fail("axi_rresp not OKAY");
        if (snap_arready && snap_rvalid && !axi_rready) fail("read address taken while a read response waits");
        if (axi_arvalid && snap_arready && (read_taken_before || snap_rvalid))
          fail("read address taken while a read is in progress");
      end
      write_taken_before = axi_awvalid && axi_wvalid && snap_awready && snap_wready;
      read_taken_earlier = read_taken_before;
      read_taken_before = axi_arvalid && snap_arready;
      if (write_taken_before) begin
        write_taken_edge = axi_edges;
        write_taken_cycle = cycle;
      end
      if (read_taken_before) read_taken_edge = axi_edges;
      bvalid_before = snap_bvalid;
      bready_before = axi_bready;
      rvalid_before = snap_rvalid;
      rready_before = axi_rready;
      rdata_before = snap_rdata;
      axi_reset_seen_before = axi_reset_seen;
      axi_reset_seen = !axi_rst_n;
    end
  end

  // The clock gate's enable is cleared only while both core_rst_n and axi_rst_n are asserted: axi_aclk stops
  // low once both synchronizers have asserted, and rises first on the fourth core_clk edge after the earlier
  // release, two for the synchronizer, one for the enable register and one for the gate's latch.
  int both_reset_edges = 0;
  longint divider_start_cycle = -1;
  int divider_starts = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && !axi_rst_n && !scan_mode) both_reset_edges++;
    else both_reset_edges = 0;
  end

  // a release in the time step of an edge is left unjudged, since either order is possible
  always @(posedge core_rst_n or posedge axi_rst_n)
    if (both_reset_edges >= 4 && $realtime - core_edge_time > 0.02 && $realtime - core_edge_time < core_period - 0.02)
      divider_start_cycle = cycle + 4;

  always @(posedge axi_aclk) begin
    if (!scan_mode && both_reset_edges >= 4)
      fail($sformatf("axi_aclk rose after %0d core_clk edges with both core_rst_n and axi_rst_n asserted",
                     both_reset_edges));
    if (divider_start_cycle >= 0) begin
      if (!scan_mode && cycle != divider_start_cycle)
        fail($sformatf("axi_aclk first rose at cycle %0d after both resets, expected cycle %0d", cycle,
                       divider_start_cycle));
      divider_starts++;
      divider_start_cycle = -1;
    end
  end

  task automatic axi_edge();
    @(posedge axi_aclk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit update_model = 1'b1);
    int waited;
    axi_edge();
    #(CORE_DRIVE);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (waited > 64) fail($sformatf("write to %04h not taken", address));
    end while (!(snap_awready && snap_wready));
    #(CORE_DRIVE);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_wdata = {$urandom};
    axi_awaddr = $urandom;
    axi_edge();
    if (!snap_bvalid) fail("no write response");
    if (update_model) model.write_register(address, data, strobe);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    axi_edge();
    #(CORE_DRIVE);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (waited > 64) fail($sformatf("read of %04h not taken", address));
    end while (!snap_arready);
    #(CORE_DRIVE);
    axi_arvalid = 1'b0;
    axi_araddr = $urandom;
    axi_edge();
    if (snap_rvalid) fail($sformatf("read of %04h answered in the cycle after its address", address));
    axi_edge();
    if (!snap_rvalid) fail("no read response");
    data = snap_rdata;
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("register %04h %s read %08h, expected %08h", address, what, data, expected));
  endtask

  // settings take effect within four core cycles of the write response
  task automatic write_config(input logic [15:0] address, input logic [31:0] data);
    axi_write(address, data);
    cycles(8);
  endtask

  // timing

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic rx_cycles(input int port, input int count);
    repeat (count) @(posedge rx_fclk[port]);
  endtask

  task automatic mac_push(input int port, input logic [71:0] word, input int kind = EV_MODELLED);
    mac_word_q[port].push_back(word);
    mac_kind_q[port].push_back(kind);
  endtask

  function automatic bit mac_idle();
    for (int p = 0; p < 4; p++) if (mac_word_q[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic mac_wait(input int port = -1);
    while (port < 0 ? !mac_idle() : mac_word_q[port].size() != 0) cycles(1);
  endtask

  task automatic send_push(input logic [63:0] word);
    send_q.push_back(word);
  endtask

  task automatic send_wait();
    while (send_q.size() != 0 || send_pending) cycles(1);
  endtask

  // waits for the traffic to settle and checks that every expected record came out
  task automatic drain(input int quiet_cycles = 300);
    mac_wait();
    send_wait();
    cycles(quiet_cycles);
    for (int p = 0; p < 4; p++)
      if (tx_mode[p] == TX_EXACT && model.expect_q[p].size() != 0)
        fail($sformatf("port %0d: %0d records missing, first %s", p, model.expect_q[p].size(),
                       record_text(model.expect_q[p][0])));
  endtask

  function automatic logic [15:0] port_counter_address(int port, int index);
    return 16'h0100 + 16'(port * 32 + index * 4);
  endfunction

  function automatic logic [15:0] bank_counter_address(int bank, int index);
    return 16'h0200 + 16'(bank * 32 + index * 4);
  endfunction

  task automatic check_counters();
    string names [5] = '{"FIFO_DROP", "BAD_EVENT", "NACK_SENT", "ACK_SENT", "RECORD_DROP"};
    string bank_names [6] = '{"DUPLICATE", "BEYOND_WINDOW", "ARM_REFUSED", "RETX_SENT", "LATENESS_MAX", "SEND_BAD"};
    logic [31:0] data;
    check_model();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 5; i++)
        read_check(port_counter_address(p, i), model.read_register(port_counter_address(p, i)),
                   $sformatf("(%s of port %0d)", names[i], p));
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 6; i++)
        if (i != BC_LATENESS)
          read_check(bank_counter_address(b, i), model.read_register(bank_counter_address(b, i)),
                     $sformatf("(%s of bank %0d)", bank_names[i], b));
        else begin
          axi_read(bank_counter_address(b, i), data);
          if (data[31:8] != 0) fail($sformatf("LATENESS_MAX of bank %0d reads %08h", b, data));
        end
  endtask

  // background checks and watchdog

  initial begin
    int conn;
    wait (settings_ready);
    while (!sim_stop) begin
      cycles(64);
      check_model();
      if (retx_judge && !retx_hold) begin
        conn = model.overdue(cycle);
        if (conn >= 0)
          fail($sformatf("retransmit of conn %0d psn %06h overdue: due by cycle %0d", conn, model.base[conn],
                         model.due_high[conn] + model.slack[conn % 4]));
      end
      if (cycle > watchdog_cycles) begin
        keep_going = 1'b0;
        fail("watchdog: run took too long");
      end
    end
  end

  // resets and start-up

  longint core_release_cycle = 0;

  // holds a reset low until it has seen its minimum number of edges of every clock it names
  task automatic hold_reset(input int core_edges, input int rx_edges_needed, input bit [3:0] rx_ports);
    longint core_start;
    longint rx_start [4];
    bit done;
    core_start = cycle;
    for (int p = 0; p < 4; p++) rx_start[p] = rx_edges[p];
    do begin
      #(0.1);
      done = cycle - core_start >= core_edges;
      for (int p = 0; p < 4; p++)
        if (rx_ports[p] && rx_run[p] && rx_edges[p] - rx_start[p] < rx_edges_needed) done = 1'b0;
    end while (!done);
  endtask

  // checks te_send_ready after the release of core_rst_n: low for the RAM clear, then high
  task automatic wait_banks_ready(input longint release_cycle);
    while (snap_send_ready !== 1'b1) begin
      cycles(1);
      if (cycle - release_cycle > 256 + 48) fail("te_send_ready not high after the RAM clear");
    end
    if (cycle - release_cycle < 256)
      fail($sformatf("te_send_ready high %0d cycles after core reset release, before the RAM clear ended",
                     cycle - release_cycle));
  endtask

  task automatic start_up(input bit minimum);
    longint release_cycle;
    longint start_axi;
    logic [31:0] data;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_rst_n = '0;
    wait (settings_ready);
    cycles(2);
    start_axi = axi_edges;
    if (minimum) hold_reset(16, 8, 4'hF);
    else hold_reset(64, 40, 4'hF);
    #(0.27);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    release_cycle = cycle;
    core_release_cycle = cycle;
    // axi_aclk is held with the core, and its edges count from when it runs
    while (axi_edges - start_axi < (minimum ? 8 : 32)) #(0.1);
    #(0.27);
    axi_rst_n = 1'b1;
    send_judge = 1'b1;
    send_closed = 1'b1;
    retx_judge = 1'b1;
    retx_closed = 1'b1;
    cycles(8);
    axi_judge = 1'b1;
    while (snap_send_ready !== 1'b1) begin
      cycles(1);
      if (cycle - release_cycle > 256 + 48) fail("te_send_ready not high after the RAM clear");
    end
    if (cycle - release_cycle < 256)
      fail($sformatf("te_send_ready high %0d cycles after reset release", cycle - release_cycle));
    send_closed = 1'b0;
    retx_closed = 1'b0;
    cycles(40);
    tx_judge = 4'hF;
    tx_align_judge = 4'hF;
    axi_read(ADDR_STATUS, data);
    if (data !== 32'h0000_0F01) fail($sformatf("STATUS reads %08h after start-up, expected 00000f01", data));
  endtask

  // Every reset case begins from a start-up of its own, so that it can run alone or after another case
  // in one simulation: the bench's judges and the model start again with the design.
  bit started = 1'b0;

  task automatic fresh_start(input bit minimum);
    if (started) begin
      drain(100);
      send_judge = 1'b0;
      retx_judge = 1'b0;
      axi_judge = 1'b0;
      axi_closed = 1'b0;
      tx_judge = '0;
      tx_align_judge = '0;
      tx_closed = '0;
      maybe_active = '0;
      retx_hold = 1'b0;
      retx_policy = RETX_READY;
      model.reset_core();
      model.reset_config();
      for (int c = 0; c < CONNS; c++) begin
        next_psn[c] = '0;
        retx_count[c] = 0;
        ack_watch[c] = 1'b0;
        ack_skip[c] = 0;
      end
    end
    started = 1'b1;
    start_up(minimum);
  endtask

  // run selection

  // Each run has an initial block of its own, because Verilator inlines a run's tasks into the block
  // that calls it, and one block for all runs makes a single C++ function too large to compile quickly.
  bit test_done = 1'b0;
  bit test_known = 1'b0;

  initial begin
    wait (settings_ready);
    $display("test %s, core_clk %0.3f ns, rx_fclk %0.3f %0.3f %0.3f %0.3f ns", test_name, core_period,
             rx_period[0], rx_period[1], rx_period[2], rx_period[3]);
    #1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);
    drain(200);
    check_counters();
    $display("test %s done at cycle %0d, axi_aclk start phase judged %0d times", test_name, cycle, divider_starts);
    // a +keep_going run gets here after its failures, and its exit status must show them
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "bench failure");
    end
    $display("BENCH PASS");
    sim_stop = 1'b1;
  end

  initial begin
    wait (settings_ready);
    if (test_name == "basic") begin
      test_known = 1'b1;
      test_basic();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "window") begin
      test_known = 1'b1;
      test_window();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "bypass") begin
      test_known = 1'b1;
      test_bypass();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "nack") begin
      test_known = 1'b1;
      test_nack();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "wheel") begin
      test_known = 1'b1;
      test_wheel();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "burst") begin
      test_known = 1'b1;
      test_burst();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "resets") begin
      test_known = 1'b1;
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "core_reset") begin
      test_known = 1'b1;
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_rows") begin
      test_known = 1'b1;
      test_reset_rows();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_sweep") begin
      test_known = 1'b1;
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  // reset cases, each also part of one of the runs above

  initial begin
    wait (settings_ready);
    if (test_name == "reset_rx_alone") begin
      test_known = 1'b1;
      reset_rx_alone();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_axi_alone") begin
      test_known = 1'b1;
      reset_axi_alone();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_between_edges") begin
      test_known = 1'b1;
      reset_between_edges();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_stopped") begin
      test_known = 1'b1;
      reset_stopped();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_core_alone") begin
      test_known = 1'b1;
      reset_core_alone();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_random") begin
      test_known = 1'b1;
      reset_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_minimum") begin
      test_known = 1'b1;
      reset_minimum();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_crossing") begin
      test_known = 1'b1;
      reset_crossing();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "races") begin
      test_known = 1'b1;
      test_races();
      test_done = 1'b1;
    end
  end

  // tests

  logic [23:0] next_psn [CONNS];

  initial for (int c = 0; c < CONNS; c++) next_psn[c] = '0;

  task automatic send_in_order(input int port, input int conn, input int count, input int ack_every = 0);
    for (int i = 0; i < count; i++) begin
      mac_push(port, data_word(conn, next_psn[conn], ack_every != 0 && i % ack_every == ack_every - 1));
      next_psn[conn] = next_psn[conn] + 1;
    end
  endtask

  task automatic send_psn(input int port, input int conn, input logic [23:0] psn, input bit ack_request = 1'b0);
    mac_push(port, data_word(conn, psn, ack_request));
  endtask

  // a read and a write on one register, the write taken from two edges before the read address to four after;
  // a write on the edge that samples the registers, one after the address, must not be seen
  task automatic same_cycle(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] new_value;
    logic [31:0] expected;
    bit [2:0] offsets_seen;
    longint offset;
    int read_delay;
    int write_delay;
    offsets_seen = '0;
    for (int skew = 0; skew < 7; skew++) begin
      old_value = model.read_register(address);
      read_delay = skew < 4 ? skew : 0;
      write_delay = skew < 4 ? 0 : skew - 3;
      axi_edge();
      fork
        begin
          repeat (write_delay) axi_edge();
          #(CORE_DRIVE);
          axi_awvalid = 1'b1;
          axi_awaddr = address;
          axi_wvalid = 1'b1;
          axi_wdata = value;
          axi_wstrb = 4'hF;
          axi_bready = 1'b1;
          do axi_edge(); while (!(snap_awready && snap_wready));
          #(CORE_DRIVE);
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
        begin
          repeat (read_delay) axi_edge();
          #(CORE_DRIVE);
          axi_arvalid = 1'b1;
          axi_araddr = address;
          axi_rready = 1'b1;
          do axi_edge(); while (!snap_arready);
          #(CORE_DRIVE);
          axi_arvalid = 1'b0;
          repeat (2) axi_edge();
          if (!snap_rvalid) fail($sformatf("no read response for %04h two cycles after its address", address));
          data = snap_rdata;
        end
      join
      model.write_register(address, value, 4'hF);
      new_value = model.read_register(address);
      offset = write_taken_edge - read_taken_edge;
      expected = offset <= 0 ? new_value : old_value;
      if (offset >= -1 && offset <= 1) offsets_seen[offset + 1] = 1'b1;
      if (data !== expected)
        fail($sformatf("read of %04h with its write taken %0d edges after the address returned %08h, expected %s %08h",
                       address, offset, data, offset <= 0 ? "the new" : "the old", expected));
      read_check(address, new_value, "(after the write)");
      axi_write(address, old_value);
    end
    if (offsets_seen != 3'b111)
      fail($sformatf("could not take a write of %04h on the edge before, of and after a read address", address));
  endtask

  task automatic response_backpressure();
    logic [31:0] data;
    // write response held until axi_bready
    axi_edge();
    #(CORE_DRIVE);
    axi_bready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_REORDER;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd17;
    axi_wstrb = 4'hF;
    do axi_edge(); while (!(snap_awready && snap_wready));
    #(CORE_DRIVE);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (6) axi_edge();
    if (!snap_bvalid) fail("write response not held while axi_bready is low");
    #(CORE_DRIVE);
    axi_bready = 1'b1;
    repeat (2) axi_edge();
    if (snap_bvalid) fail("write response still valid after it was taken");
    model.write_register(ADDR_REORDER, 32'd17, 4'hF);

    // read response held until axi_rready, and no read address taken meanwhile
    #(CORE_DRIVE);
    axi_rready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_REORDER;
    do axi_edge(); while (!snap_arready);
    #(CORE_DRIVE);
    axi_araddr = ADDR_ID;
    repeat (6) axi_edge();
    if (!snap_rvalid || snap_rdata !== 32'd17) fail("read response not held while axi_rready is low");
    if (read_taken_edge == axi_edges) fail("second read address taken while a response waits");
    #(CORE_DRIVE);
    axi_rready = 1'b1;
    do axi_edge(); while (!snap_arready);
    #(CORE_DRIVE);
    axi_arvalid = 1'b0;
    repeat (2) axi_edge();
    if (!snap_rvalid || snap_rdata !== 32'h4E52_0001) fail("read after a held response returned the wrong data");
    write_config(ADDR_REORDER, 32'd8);
  endtask

  task automatic random_traffic(input int events, input int first_conn, input int conns_per_port);
    int conn;
    logic [23:0] psn;
    for (int i = 0; i < events; i++)
      for (int p = 0; p < 4; p++) begin
        conn = first_conn + p * conns_per_port + $urandom_range(0, conns_per_port - 1);
        case ($urandom_range(0, 9))
          0: psn = next_psn[conn] - $urandom_range(1, 40);
          1, 2: psn = next_psn[conn] + $urandom_range(1, 12);
          default: begin
            psn = next_psn[conn];
            next_psn[conn] = next_psn[conn] + 1;
          end
        endcase
        mac_push(p, data_word(conn, psn, $urandom_range(0, 5) == 0));
      end
  endtask

  task automatic test_basic();
    logic [15:0] unmapped [12] = '{16'h0018, 16'h001C, 16'h0040, 16'h00FC, 16'h0114, 16'h0118,
                                   16'h011C, 16'h0218, 16'h021C, 16'h0280, 16'h0300, 16'hFFFC};
    int base;
    start_up(1'b0);

    // reset values and the map
    read_check(ADDR_ID, 32'h4E52_0001, "(ID)");
    read_check(ADDR_REORDER, 32'd8, "(REORDER)");
    read_check(ADDR_COALESCE, 32'd4, "(COALESCE)");
    read_check(ADDR_TICK, 32'd1024, "(TICK)");
    read_check(ADDR_RTO, 32'h0040_0406, "(RTO)");
    check_counters();
    foreach (unmapped[i]) read_check(unmapped[i], 32'h0, "(no register)");

    // writes and byte strobes
    axi_write(ADDR_TICK, 32'h1234_5678, 4'b0001);
    read_check(ADDR_TICK, 32'h0000_0478);
    axi_write(ADDR_TICK, 32'h1234_5678, 4'b0010);
    read_check(ADDR_TICK, 32'h0000_5678);
    axi_write(ADDR_TICK, 32'hFFFF_FFFF, 4'b0000);
    read_check(ADDR_TICK, 32'h0000_5678);
    axi_write(ADDR_TICK, 32'hFFFF_FFFF, 4'b1100);
    read_check(ADDR_TICK, 32'h0000_5678);
    axi_write(ADDR_REORDER, 32'hFFFF_FFFF);
    read_check(ADDR_REORDER, 32'h0000_007F);
    axi_write(ADDR_COALESCE, 32'hFFFF_FFF3);
    read_check(ADDR_COALESCE, 32'h0000_0003);
    axi_write(ADDR_RTO, 32'hFFFF_FFFF, 4'b0100);
    read_check(ADDR_RTO, 32'h00FF_0406);
    axi_write(ADDR_RTO, 32'hFFFF_FFFF, 4'b1011);
    read_check(ADDR_RTO, 32'h00FF_FF0F);

    // read-only and unmapped addresses ignore writes
    axi_write(ADDR_ID, 32'h0);
    read_check(ADDR_ID, 32'h4E52_0001, "(ID after a write)");
    axi_write(ADDR_STATUS, 32'h0);
    read_check(ADDR_STATUS, 32'h0000_0F01, "(STATUS after a write)");
    axi_write(port_counter_address(1, PC_ACK), 32'hFFFF);
    axi_write(bank_counter_address(2, BC_RETX), 32'hFFFF);
    axi_write(16'h0018, 32'hFFFF_FFFF);
    foreach (unmapped[i]) read_check(unmapped[i], 32'h0, "(no register, after writes)");
    check_counters();

    same_cycle(ADDR_REORDER, 32'd21);
    same_cycle(ADDR_TICK, 32'h0000_0100);
    response_backpressure();

    write_config(ADDR_REORDER, 32'd8);
    write_config(ADDR_COALESCE, 32'd4);
    write_config(ADDR_TICK, 32'd1024);
    write_config(ADDR_RTO, 32'h0040_0406);

    // coalescing, displacement, duplicates and ack_request on every port; each port's connections
    // sit in a bank of their own, because four ports at the MAC rate into one bank overflow the FIFOs
    for (int p = 0; p < 4; p++) begin
      base = 64 * p;
      send_in_order(p, base ^ p, 10);
      send_in_order(p, (base + 16) ^ p, 3);
      send_in_order(p, (base + 5) ^ p, 2, 2);
      send_in_order(p, base ^ p, 1);
      send_psn(p, base ^ p, 24'd3);
      send_in_order(p, base ^ p, 3);
      send_psn(p, (base + 10) ^ p, 24'd2);
      send_psn(p, (base + 10) ^ p, 24'd1);
      send_psn(p, (base + 10) ^ p, 24'd0);
      send_psn(p, (base + 10) ^ p, 24'd2);
      send_psn(p, (base + 10) ^ p, 24'd5, 1'b1);
      next_psn[(base + 10) ^ p] = 24'd3;
      send_in_order(p, (base + 15) ^ p, 5, 1);
      send_in_order(p, (base + 10) ^ p, 6);
    end
    drain();

    write_config(ADDR_COALESCE, 32'd1);
    for (int p = 0; p < 4; p++) send_in_order(p, (64 * p + 20) ^ p, 6);
    drain();
    write_config(ADDR_COALESCE, 32'd0);
    for (int p = 0; p < 4; p++) send_in_order(p, (64 * p + 20) ^ p, 6);
    drain();
    write_config(ADDR_COALESCE, 32'd15);
    for (int p = 0; p < 4; p++) begin
      send_in_order(p, (64 * p + 24) ^ p, 20);
      send_in_order(p, (64 * p + 40) ^ p, 2);
      send_in_order(p, (64 * p + 24) ^ p, 1, 1);
    end
    drain();
    write_config(ADDR_COALESCE, 32'd4);
    random_traffic(300, 256, 24);
    drain();
    check_counters();
  endtask

  // connections kept for blocking traffic: never advanced, so PSN ffffff is always a duplicate
  function automatic int blocker_conn(int bank);
    return 1020 + bank;
  endfunction

  task automatic blockers(input int bank, input int count, input bit [3:0] ports = 4'hF);
    for (int p = 0; p < 4; p++)
      if (ports[p]) repeat (count) mac_push(p, data_word(blocker_conn(bank), 24'hFF_FFFF));
  endtask

  task automatic open_conn(input int conn, input logic [23:0] psn);
    send_push(send_word(1, conn, psn));
    next_psn[conn] = psn;
  endtask

  task automatic arm(input int conn, input logic [23:0] psn, input int port = 0, input int path = 0);
    send_push(send_word(0, conn, psn, port, path));
  endtask

  task automatic ack_event(input int port, input int conn, input logic [23:0] psn, input int path = 0,
                           input int rtt = 0);
    mac_push(port, ack_word(conn, psn, path, rtt));
  endtask

  task automatic ticks(input int count);
    cycles(count * model.tick_cycles());
  endtask

  task automatic clear_logs();
    for (int p = 0; p < 4; p++) begin
      tx_time_q[p].delete();
      tx_word_q[p].delete();
      launch_time_q[p].delete();
      launch_word_q[p].delete();
    end
  endtask

  // Fits a train of logged records of one connection, assumed built `spacing` core cycles apart, to the
  // rx_fclk grid on which they leave. Returns the interval of the build time of the train's first record
  // (in ns, up to a constant of the port); low > high when no fit exists.
  task automatic train_fit(input int port, input int conn, input int first, input int count, input int spacing,
                           output real low, output real high);
    real u;
    int index;
    int taken;
    low = -1.0e30;
    high = 1.0e30;
    index = 0;
    taken = 0;
    foreach (tx_word_q[port][i]) begin
      if (tx_word_q[port][i][REC_CONN_HI:REC_CONN_LO] != conn) continue;
      if (index >= first && taken < count) begin
        u = tx_time_q[port][i] - taken * spacing * core_period;
        if (u - rx_period[port] > low) low = u - rx_period[port];
        if (u < high) high = u;
        taken++;
      end
      index++;
    end
    if (taken < count) begin
      low = 1.0;
      high = 0.0;
    end
    low = low - 0.002;
    high = high + 0.002;
  endtask

  function automatic int records_of(int port, int conn);
    int count;
    count = 0;
    foreach (tx_word_q[port][i]) if (tx_word_q[port][i][REC_CONN_HI:REC_CONN_LO] == conn) count++;
    return count;
  endfunction

  // free-order section: events of one connection from several ports, in an order the design chooses
  task automatic free_begin(input int conn, input bit [3:0] ports);
    for (int p = 0; p < 4; p++)
      if (ports[p] && model.tables[p][conn % 16 / 4].valid && model.tables[p][conn % 16 / 4].conn != conn)
        fail($sformatf("bench: coalescing entry of conn %0d on port %0d not empty", conn, p));
    free_conn[conn] = 1'b1;
  endtask

  task automatic free_end(input int conn);
    drain();
    free_conn[conn] = 1'b0;
    if (!model.solve_free(conn)) begin
      for (int p = 0; p < 4; p++) begin
        foreach (model.free_events[p][i])
          $display("  port %0d event psn %06h ack_request %0d", p, model.free_events[p][i][EV_PSN_HI:EV_PSN_LO],
                   model.free_events[p][i][EV_ACKREQ]);
        foreach (model.free_records[p][i]) $display("  port %0d record %s", p, record_text(model.free_records[p][i]));
      end
      fail($sformatf("records of conn %0d fit no order of its events (%0d solver steps)", conn, model.solver_steps));
    end
    $display("free-order section of conn %0d resolved in %0d steps", conn, model.solver_steps);
  endtask

  task automatic free_psn(input int port, input int conn, input logic [23:0] psn, input bit ack_request = 1'b0);
    mac_push(port, data_word(conn, psn, ack_request), EV_FREE);
  endtask

  // window rules

  task automatic window_sequence(input int port, input int conn, input logic [23:0] start);
    send_psn(port, conn, start - 1, 1'b1);
    send_psn(port, conn, start + 5);
    send_psn(port, conn, start + 5);
    send_psn(port, conn, start + 127);
    send_psn(port, conn, start + 128);
    send_psn(port, conn, start + 24'h7F_FFFF);
    send_psn(port, conn, start + 24'h80_0000);
    send_psn(port, conn, start + 24'h80_0001, 1'b1);
    send_psn(port, conn, start);
    send_psn(port, conn, start, 1'b1);
    for (int k = 1; k < 127; k++) if (k != 5) send_psn(port, conn, start + k, k % 16 == 0);
    send_psn(port, conn, start + 128, 1'b1);
    send_psn(port, conn, start + 255);
    send_psn(port, conn, start + 256);
    send_psn(port, conn, start + 257);
    send_psn(port, conn, start + 127, 1'b1);
    send_psn(port, conn, start + 129, 1'b1);
  endtask

  task automatic test_window();
    logic [23:0] starts [8] = '{24'hFF_FFF0, 24'hFF_FF81, 24'h00_0005, 24'd1000, 24'h7F_FFF0, 24'hFF_FFFF,
                                24'h80_0010, 24'h3F_FF80};
    start_up(1'b0);
    for (int i = 0; i < 8; i++) open_conn(300 + 5 * i, starts[i]);
    send_wait();
    cycles(100);
    for (int i = 0; i < 8; i++) window_sequence(i % 4, 300 + 5 * i, starts[i]);
    drain();
    check_counters();

    // late copy below the expected PSN with the missing PSN 128 above it
    open_conn(360, 24'd1000);
    send_wait();
    cycles(100);
    send_psn(0, 360, 24'd990, 1'b1);
    for (int k = 0; k < 118; k++) send_psn(0, 360, 24'd1001 + k);
    send_psn(0, 360, 24'd1000, 1'b1);
    send_psn(0, 360, 24'd1119, 1'b1);
    drain();

    write_config(ADDR_REORDER, 32'd0);
    for (int i = 0; i < 4; i++) window_sequence(i, 400 + 7 * i, 24'hFF_FFC0 + 24'(i * 20));
    drain();
    check_counters();

    // long slides that wrap past bit 127, ending at every part of the window, in every bank
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < 4; b++) open_conn(440 + 4 * i + b, 24'(512 * i + 64 + 8 * i));
    send_wait();
    cycles(100);
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < 4; b++) begin
        for (int k = 1; k <= 70 + 7 * i; k++) send_psn(b, 440 + 4 * i + b, next_psn[440 + 4 * i + b] + 24'(k));
        send_psn(b, 440 + 4 * i + b, next_psn[440 + 4 * i + b], 1'b1);
      end
    drain();
    check_counters();
  endtask

  // same connection back to back

  // Duplicates from the given ports at the MAC rate into one bank; each event that draws no ACK was
  // dropped at the event FIFO, and FIFO_DROP must count exactly those.
  task automatic event_overflow(input int bank, input int events, input bit [3:0] ports);
    int earlier [4];
    int dropped [4];
    for (int p = 0; p < 4; p++) earlier[p] = counted_records[p];
    counted_conn[blocker_conn(bank)] = 1'b1;
    for (int p = 0; p < 4; p++)
      if (ports[p]) repeat (events) mac_push(p, data_word(blocker_conn(bank), 24'hFF_FFFF), EV_COUNTED);
    drain();
    counted_conn[blocker_conn(bank)] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      dropped[p] = ports[p] ? events - (counted_records[p] - earlier[p]) : 0;
      model.port_counter[p][PC_FIFO_DROP] += dropped[p];
      model.port_counter[p][PC_ACK] += counted_records[p] - earlier[p];
      model.bank_counter[bank][BC_DUPLICATE] += counted_records[p] - earlier[p];
    end
    $display("event FIFO overflow into bank %0d: %0d %0d %0d %0d events dropped", bank, dropped[0], dropped[1],
             dropped[2], dropped[3]);
    if (dropped[0] + dropped[1] + dropped[2] + dropped[3] == 0) fail("bench: no event FIFO overflowed");
    check_counters();
  endtask

  task automatic test_bypass();
    real low;
    real high;
    int count;
    start_up(1'b0);
    tx_logging = 1'b1;

    // one port, one connection, from a backlog so that the bank sees the events back to back
    clear_logs();
    blockers(3, 10);
    for (int k = 0; k < 24; k++) send_psn(0, 0, k, 1'b1);
    for (int k = 0; k < 8; k++) begin
      send_psn(0, 8, 4 * k + 2, 1'b1);
      send_psn(0, 8, 4 * k, 1'b1);
      send_psn(0, 8, 4 * k + 1, 1'b1);
      send_psn(0, 8, 4 * k + 3, 1'b1);
    end
    for (int k = 0; k < 6; k++) for (int j = 3; j >= 0; j--) send_psn(1, 1, 4 * k + j, 1'b1);
    for (int k = 0; k < 12; k++) begin
      send_psn(2, 2, k, 1'b1);
      send_psn(2, 2, k, 1'b1);
    end
    for (int k = 0; k < 12; k++) begin
      send_psn(3, 3, 2 * k + 1);
      send_psn(3, 3, 2 * k, 1'b1);
    end
    drain();
    for (int p = 0; p < 3; p++) begin
      count = records_of(p, p);
      train_fit(p, p, 1, 16, 2, low, high);
      if (low > high)
        fail($sformatf("port %0d: back-to-back events on conn %0d were not taken one every two core cycles", p, p));
      $display("port %0d: %0d records of conn %0d, 16 of them leave at one per two core cycles", p, count, p);
    end
    check_counters();

    // four connections of one bank whose entries differ only above bit 3, meeting at the bank; sixteen
    // events a port stay within the event FIFO while four ports share the bank
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 4; p++) begin
        send_psn(p, 12 + 64 * p, 4 * k + 2, 1'b1);
        send_psn(p, 12 + 64 * p, 4 * k, 1'b1);
        send_psn(p, 12 + 64 * p, 4 * k + 1, 1'b1);
        send_psn(p, 12 + 64 * p, 4 * k + 3, 1'b1);
      end
    drain();

    // ACK events and packet events of one connection interleaved on one port
    blockers(3, 8);
    for (int k = 0; k < 8; k++) begin
      ack_event(0, 4, 24'd100 + k);
      send_psn(0, 4, k, k % 2);
      ack_event(0, 4, 24'd200);
    end
    drain();

    // two ports on one connection
    blockers(3, 8);
    free_begin(100, 4'b0011);
    for (int k = 0; k < 16; k++) begin
      free_psn(0, 100, 2 * k, 1'b1);
      free_psn(1, 100, 2 * k + 1, 1'b1);
    end
    free_end(100);

    // four ports on one connection, with a loss, a late retransmit, duplicates and coalescing
    blockers(3, 6);
    free_begin(104, 4'b1111);
    for (int k = 0; k < 48; k++) if (k != 20) free_psn(k % 4, 104, k, 1'b1);
    free_psn(3, 104, 5, 1'b1);
    free_psn(2, 104, 20, 1'b1);
    free_psn(1, 104, 47, 1'b1);
    free_end(104);
    check_counters();

    // event FIFO overflow: four ports at the MAC rate into one bank
    event_overflow(1, 60, 4'hF);

    // record FIFO overflow: two records per event at the full pop rate
    blockers(3, 12);
    tx_mode[2] = TX_SUBSEQUENCE;
    skipped[2] = 0;
    for (int k = 8; k < 40; k++) send_psn(2, 6, k, 1'b1);
    drain();
    skipped[2] += model.expect_q[2].size();
    model.expect_q[2].delete();
    tx_mode[2] = TX_EXACT;
    model.port_counter[2][PC_RECORD_DROP] += skipped[2];
    $display("record FIFO overflow: %0d records dropped", skipped[2]);
    if (skipped[2] == 0) fail("bench: the record FIFO of port 2 never overflowed");
    for (int k = 0; k < 8; k++) send_psn(2, 6, k, k == 7);
    drain();
    check_counters();
  endtask

  // NACK rule

  task automatic test_nack();
    start_up(1'b0);
    // reordering within the distance
    for (int k = 0; k < 8; k++) begin
      send_psn(0, 12, 2 * k + 1);
      send_psn(0, 12, 2 * k);
    end
    for (int k = 16; k < 24; k++) send_psn(0, 12, 39 - k + 16 - 16);
    for (int k = 0; k < 8; k++) send_psn(0, 12, 16 + (k + 3) % 8);
    // one loss, one NACK
    for (int k = 0; k < 31; k++) if (k != 10) send_psn(1, 13, k);
    send_psn(1, 13, 10, 1'b1);
    // two losses in a row
    for (int k = 0; k < 20; k++) if (k != 5 && k != 6) send_psn(2, 14, k);
    send_psn(2, 14, 6);
    send_psn(2, 14, 5, 1'b1);
    // reordered by exactly the distance
    send_psn(3, 15, 8);
    for (int k = 0; k < 8; k++) send_psn(3, 15, k);
    send_psn(3, 15, 9, 1'b1);
    drain();
    check_counters();

    write_config(ADDR_REORDER, 32'd1);
    for (int k = 0; k < 12; k++) send_psn(k % 4, 16 + 4 * (k % 4), k % 4 == 3 ? k : 2 * k);
    for (int p = 0; p < 4; p++) for (int k = 0; k < 6; k++) send_psn(p, 40 + p, k ^ 1, k == 5);
    drain();
    write_config(ADDR_REORDER, 32'd127);
    for (int k = 1; k < 128; k++) send_psn(0, 44, k);
    send_psn(0, 44, 0, 1'b1);
    send_psn(1, 45, 130);
    send_psn(1, 45, 127, 1'b1);
    drain();
    write_config(ADDR_REORDER, 32'd0);
    for (int k = 1; k < 40; k++) send_psn(2, 46, k);
    send_psn(2, 46, 0, 1'b1);
    drain();
    write_config(ADDR_REORDER, 32'd8);
    check_counters();

    // a loss seen from four ports draws exactly one NACK
    free_begin(200, 4'b1111);
    for (int k = 0; k < 40; k++) if (k != 9) free_psn(k % 4, 200, k, 1'b1);
    free_psn(1, 200, 9, 1'b1);
    free_end(200);
    // reordering across ports within the distance draws none
    free_begin(204, 4'b1111);
    for (int k = 0; k < 40; k++) free_psn(k % 4, 204, k ^ 3, 1'b1);
    free_end(204);
    for (int p = 0; p < 4; p++) if (model.port_counter[p][PC_NACK] > 20) fail("bench: NACK count out of range");
    check_counters();
  endtask

  // waits until a connection has seen `count` retransmits
  task automatic wait_retx(input int conn, input int count, input int limit_ticks = 40);
    longint start;
    start = cycle;
    while (retx_count[conn] < count) begin
      cycles(1);
      if (cycle - start > limit_ticks * model.tick_cycles())
        fail($sformatf("retransmit %0d of conn %0d not seen within %0d ticks", count, conn, limit_ticks));
    end
  endtask

  function automatic int unmodelled_retx_of(int conn, output longint first_seen, output logic [63:0] first_word);
    int count;
    count = 0;
    first_seen = 0;
    first_word = '0;
    foreach (unmodelled_retx_q[i])
      if (unmodelled_retx_q[i][RETX_CONN_HI:RETX_CONN_LO] == conn) begin
        if (count == 0) begin
          first_seen = unmodelled_cycle_q[i];
          first_word = unmodelled_retx_q[i];
        end
        count++;
      end
    return count;
  endfunction

  // ends the records of connections kept outside the model and hands them back to it
  task automatic retire_unmodelled(input int first, input int count, input int step);
    for (int i = 0; i < count; i++) open_conn(first + step * i, 24'h0);
    send_wait();
    cycles(40);
    for (int i = 0; i < count; i++) begin
      model.unmodelled[first + step * i] = 1'b0;
      model.live[first + step * i] = 1'b0;
      model.retry[first + step * i] = 0;
      ack_watch[first + step * i] = 1'b0;
    end
  endtask

  // Checks a race sweep: at most one retransmit per connection, of the armed PSN with retry 1, and not
  // before the timeout.
  task automatic check_sweep(input int first, input int count, input int step, input logic [23:0] psn,
                             input int timeout_ticks, input string what);
    longint seen;
    logic [63:0] word;
    int total;
    int retransmitted;
    retransmitted = 0;
    for (int i = 0; i < count; i++) begin
      total = unmodelled_retx_of(first + step * i, seen, word);
      if (total > 1)
        fail($sformatf("%s: conn %0d retransmitted %0d times after its ACK", what, first + step * i, total));
      if (total == 1) begin
        retransmitted++;
        if (word[RETX_PSN_HI:RETX_PSN_LO] != psn || word[RETX_RETRY_HI:RETX_RETRY_LO] != 1)
          fail($sformatf("%s: conn %0d retransmit psn %06h retry %0d", what, first + step * i,
                         word[RETX_PSN_HI:RETX_PSN_LO], word[RETX_RETRY_HI:RETX_RETRY_LO]));
        if (seen <= arm_cycle[first + step * i] + timeout_ticks * model.tick_cycles())
          fail($sformatf("%s: conn %0d retransmitted before its timeout", what, first + step * i));
      end
    end
    $display("%s: %0d of %0d connections retransmitted once, the others not at all", what, retransmitted, count);
  endtask

  task automatic wheel_setup();
    fresh_start(1'b0);
    // TICK below 32 acts as 32
    write_config(ADDR_TICK, 32'd5);
    write_config(ADDR_RTO, 32'h0004_0100);
    // path 1 of port 0: timeout 6 ticks, path 2: 12 ticks; path 3 of port 1: 54 ticks with rounding down
    ack_event(0, 1023, 24'h0, 1, 2);
    ack_event(0, 1023, 24'h0, 2, 4);
    ack_event(1, 1023, 24'h0, 3, 20);
    ack_event(1, 1023, 24'h0, 3, 11);
    drain(250);
  endtask

  task automatic test_wheel();
    longint start;
    longint hold_start;
    logic [31:0] data;
    int banks [8];
    bit distinct;
    int rebase_kept [4][3];
    int rebase_top [4];
    int rebase_distance [4];
    bit asked;
    longint start_wait;
    wheel_setup();
    if (model.timeout(0, 1) != 6 || model.timeout(0, 2) != 12 || model.timeout(1, 3) != 54)
      fail("bench: path timeouts not as planned");

    // ACK events with no sample on path 2 of port 0, each held in the port's check register behind a
    // packet event that waits for the bank, leave the path as it was: had they counted as samples of 0,
    // eight of them would take its timeout from 12 ticks to 1
    blockers(3, 4);
    for (int k = 0; k < 8; k++) begin
      mac_push(0, data_word(blocker_conn(3), 24'hFF_FFFF));
      ack_event(0, blocker_conn(3), 24'h0, 2);
    end
    blockers(3, 16, 4'b1110);
    drain(250);
    arm(16, 24'd60, 0, 2);
    ack_watch[16] = 1'b1;
    wait_retx(16, 1);
    drain(4 * 32);

    // arm then ACK: no retransmit
    for (int c = 4; c < 8; c++) arm(c, 24'd100, 0, 1);
    send_wait();
    cycles(60);
    for (int c = 4; c < 8; c++) ack_event(1, c, 24'd101);
    drain(10 * 32);

    // expiry then ACK
    for (int c = 8; c < 12; c++) begin
      ack_watch[c] = 1'b1;
      arm(c, 24'd200, 0, 1);
    end
    for (int c = 8; c < 12; c++) wait_retx(c, 1);
    drain(12 * 32);

    // an arm a span ahead retires the PSNs behind it, one behind the base is refused, and a re-base
    // takes the deadline of the re-basing arm's path
    for (int k = 0; k < 6; k++) arm(20, 24'd1000 + k, 0, 1);
    arm(20, 24'd1032, 0, 1);
    send_wait();
    cycles(30);
    ack_event(2, 20, 24'd1003);
    mac_wait();
    cycles(50);
    arm(20, 24'd1033, 0, 2);
    arm(20, 24'd999, 0, 1);
    // two paths in one record: the second arm keeps the first one's deadline
    arm(24, 24'd50, 0, 1);
    arm(24, 24'd51, 0, 2);
    ack_watch[24] = 1'b1;
    // acknowledgements below, at and far beyond the base
    for (int k = 0; k < 5; k++) arm(28, 24'h100 + k, 0, 1);
    send_wait();
    cycles(40);
    ack_event(2, 28, 24'h100);
    ack_event(2, 28, 24'h0FF);
    ack_event(2, 28, 24'h102);
    ack_watch[28] = 1'b1;
    wait_retx(20, 1);
    cycles(10);
    ack_event(2, 20, 24'd1034);
    mac_wait();
    cycles(100);
    // re-base after a full ACK
    arm(20, 24'd1034, 0, 1);
    ack_watch[20] = 1'b1;
    wait_retx(28, 1);
    wait_retx(20, 2);
    drain(10 * 32);
    check_counters();

    // retry count saturates at 7
    arm(32, 24'd7, 3, 0);
    wait_retx(32, 9, 80);
    ack_event(0, 32, 24'd8);
    drain(8 * 32);

    // an arm with reserved bits, one on another port's path table, and one with the 54-tick timeout
    send_push(send_word(0, 172, 24'd5, 0, 1) | 64'h5_A5A5);
    arm(176, 24'd9, 2, 1);
    arm(180, 24'd77, 1, 3);
    ack_watch[172] = 1'b1;
    ack_watch[176] = 1'b1;
    ack_watch[180] = 1'b1;
    // illegal send kinds
    send_push(send_word(2, 170, 24'd1));
    send_push(send_word(3, 171, 24'd1));
    // RTO_MIN above the path's value
    send_wait();
    write_config(ADDR_RTO, 32'h0004_0800);
    arm(184, 24'd3, 0, 1);
    ack_watch[184] = 1'b1;
    send_wait();
    write_config(ADDR_RTO, 32'h0004_0100);
    wait_retx(184, 1);
    wait_retx(180, 1, 80);
    drain(8 * 32);
    check_counters();

    // connection open retires the record and loads the receive state
    arm(160, 24'd0, 0, 1);
    send_psn(0, 164, 0);
    send_psn(0, 164, 1);
    send_psn(0, 164, 3);
    send_wait();
    mac_wait();
    cycles(64);
    open_conn(160, 24'd5000);
    open_conn(164, 24'd100);
    send_wait();
    cycles(60);
    send_in_order(1, 160, 5, 1);
    send_psn(1, 164, 3, 1'b1);
    send_in_order(1, 164, 3, 1);
    drain(10 * 32);

    // ACK then packet events, and packet events across an expiry, on one connection
    arm(120, 24'd10, 0, 2);
    arm(128, 24'd0, 0, 1);
    send_wait();
    cycles(60);
    model.ack_latency = 160;
    blockers(3, 8);
    for (int k = 0; k < 6; k++) begin
      ack_event(3, 120, 24'd11);
      send_in_order(3, 120, 1, 1);
    end
    for (int k = 0; k < 8; k++) begin
      send_in_order(2, 124, 1, 1);
      ack_event(2, 124, 24'd40 + k);
    end
    for (int k = 0; k < 70; k++) send_in_order(1, 128, 1, 1);
    mac_wait(3);
    mac_wait(2);
    model.ack_latency = 64;
    ack_watch[128] = 1'b1;
    wait_retx(128, 1);
    drain(10 * 32);

    // arm then ACK, the ACK swept across the arm in time (either order is allowed)
    for (int i = 0; i < 24; i++) begin
      model.unmodelled[40 + i] = 1'b1;
      ack_watch[40 + i] = 1'b1;
    end
    for (int i = 0; i < 24; i++) begin
      if (i < 12) begin
        ack_event(0, 40 + i, 24'd101);
        cycles(24 - 2 * i);
        arm(40 + i, 24'd100, 0, 1);
      end else begin
        arm(40 + i, 24'd100, 0, 1);
        cycles(2 * i - 24);
        ack_event(0, 40 + i, 24'd101);
      end
      send_wait();
      mac_wait();
      cycles(8);
    end
    drain(14 * 32);
    check_sweep(40, 24, 1, 24'd100, 6, "ACK swept across an arm");
    retire_unmodelled(40, 24, 1);

    // expiry then ACK, the ACK swept across the expiry, with modelled records beside them
    for (int i = 0; i < 24; i++) begin
      model.unmodelled[64 + i] = 1'b1;
      ack_watch[64 + i] = 1'b1;
    end
    // one arm per bank per tick, so that every record gets the slot of its own deadline
    for (int i = 0; i < 24; i++) begin
      arm(64 + i, 24'd300, 0, 1);
      send_wait();
      cycles(7);
    end
    for (int c = 88; c < 92; c++) begin
      arm(c, 24'd400, 0, 1);
      send_wait();
      cycles(7);
    end
    fork
      for (int i = 0; i < 24; i += 2) begin
        wait_cycle(arm_cycle[64 + i] + 6 * 32 - 24 + 4 * i);
        ack_event(i % 4, 64 + i, 24'd301);
      end
      for (int i = 1; i < 24; i += 2) begin
        wait_cycle(arm_cycle[64 + i] + 6 * 32 - 24 + 4 * i);
        ack_event(i % 4, 64 + i, 24'd301);
      end
    join
    for (int c = 88; c < 92; c++) wait_retx(c, 1);
    for (int c = 88; c < 92; c++) ack_watch[c] = 1'b1;
    for (int c = 88; c < 92; c++) wait_retx(c, 2);
    drain(14 * 32);
    check_sweep(64, 24, 1, 24'd300, 6, "ACK swept across an expiry");
    retire_unmodelled(64, 24, 1);
    check_counters();

    // an ACK event and then an arm into the span of one entry, swept over the interlock in every bank:
    // in either grant order the base PSN ends acknowledged and only the next one is asked for
    for (int offset = 0; offset < 31; offset++) begin
      for (int b = 0; b < 4; b++) begin
        model.unmodelled[500 + 4 * offset + b] = 1'b1;
        arm(500 + 4 * offset + b, 24'd100, 0, 1);
      end
      send_wait();
      cycles(60);
      for (int b = 0; b < 4; b++) ack_event(b, 500 + 4 * offset + b, 24'd101);
      cycles(offset);
      for (int b = 0; b < 4; b++) begin
        arm(500 + 4 * offset + b, 24'd101, 0, 1);
        ack_watch[500 + 4 * offset + b] = 1'b1;
      end
      send_wait();
      mac_wait();
    end
    ticks(16);
    for (int c = 500; c < 624; c++) expect_retx(c, 1, 24'd101, 0, "ACK event then arm of one entry");
    retire_unmodelled(500, 124, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    check_counters();

    // an arm into the span swept over the record's expiry in every bank, with nothing acknowledged: in
    // either grant order the base is asked for twice, at the deadline and after the restart. Records
    // start three ticks apart, so that neither they nor their restarts crowd each other's slots.
    start = cycle;
    for (int c = 640; c < 832; c++) begin
      model.unmodelled[c] = 1'b1;
      ack_watch[c] = 1'b1;
      ack_skip[c] = 1;
    end
    fork
      for (int i = 0; i < 48; i++) begin
        wait_cycle(start + 96 * i);
        for (int b = 0; b < 4; b++) arm(640 + 4 * i + b, 24'd200, 0, 1);
      end
      for (int i = 0; i < 48; i++) begin
        wait_cycle(start + 96 * i + 6 * 32 + i);
        for (int b = 0; b < 4; b++) arm(640 + 4 * i + b, 24'd201, 0, 1);
      end
    join
    send_wait();
    ticks(20);
    for (int c = 640; c < 832; c++) begin
      longint seen [$];
      logic [63:0] words [$];
      if (retx_list(c, seen, words) != 2 || words[0][RETX_PSN_HI:RETX_PSN_LO] != 200 ||
          words[1][RETX_PSN_HI:RETX_PSN_LO] != 200 || words[1][RETX_RETRY_HI:RETX_RETRY_LO] != 2)
        fail($sformatf("arm across an expiry: conn %0d did not ask for psn 0000c8 twice after its deadline", c));
    end
    retire_unmodelled(640, 192, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    check_counters();

    // an ACK lands while an expiry waits behind a request that is not taken; a long restart keeps any record
    // from coming due twice while te_retx is held
    write_config(ADDR_RTO, 32'h0014_0100);
    retx_hold = 1'b1;
    model.slack[2] = 40 * 32;
    model.unmodelled[134] = 1'b1;
    arm(130, 24'd60, 0, 1);
    send_wait();
    cycles(40);
    arm(134, 24'd70, 0, 1);
    send_wait();
    while (snap_retx_valid !== 1'b1) cycles(1);
    hold_start = cycle;
    wait_cycle(arm_cycle[134] + model.arm_latency + 7 * 32 + model.expiry_latency + 64);
    ack_event(0, 134, 24'd71);
    mac_wait();
    cycles(200);
    $display("te_retx held for %0d ticks", (cycle - hold_start) / 32);
    ack_watch[130] = 1'b1;
    retx_hold = 1'b0;
    wait_retx(130, 1);
    drain(12 * 32);
    if (retx_count[134] != 0) fail("the waiting expiry retransmitted a record cancelled while it waited");
    axi_read(bank_counter_address(2, BC_LATENESS), data);
    $display("LATENESS_MAX of bank 2 after the hold: %0d ticks", data);
    if (data == 0 || data > (cycle - hold_start) / 32 + 2)
      fail($sformatf("LATENESS_MAX of bank 2 reads %0d after an expiry waited for %0d ticks", data,
                     (cycle - hold_start) / 32));
    retire_unmodelled(134, 1, 1);
    model.slack[2] = 0;

    // requests of the four banks are served round robin
    retx_hold = 1'b1;
    for (int b = 0; b < 4; b++) model.slack[b] = 40 * 32;
    for (int c = 140; c < 148; c++) begin
      arm(c, 24'd500, 0, 1);
      ack_watch[c] = 1'b1;
    end
    send_wait();
    cycles(12 * 32);
    start = retx_log_q.size();
    retx_hold = 1'b0;
    while (retx_log_q.size() < start + 8) cycles(1);
    for (int i = 0; i < 8; i++) banks[i] = retx_log_q[start + i][RETX_CONN_HI:RETX_CONN_LO] % 4;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        if (i != j && i / 4 == j / 4 && banks[i] == banks[j])
          fail($sformatf("te_retx served bank %0d twice while other banks waited", banks[i]));
    drain(12 * 32);
    for (int b = 0; b < 4; b++) model.slack[b] = 0;
    write_config(ADDR_RTO, 32'h0004_0100);

    // one port alternating two banks while arms wait for a read slot in one of them
    model.arm_latency = 200;
    for (int p = 1; p < 4; p++) repeat (24) mac_push(p, data_word(blocker_conn(1), 24'hFF_FFFF));
    for (int i = 0; i < 6; i++) arm(189 + 4 * i, 24'd900, 0, 2);
    for (int k = 0; k < 15; k++) begin
      send_in_order(0, 213, 1, 1);
      send_in_order(0, 214, 1, 1);
    end
    send_wait();
    mac_wait();
    for (int i = 0; i < 6; i++) ack_event(0, 189 + 4 * i, 24'd901);
    drain(14 * 32);
    model.arm_latency = 40;
    check_counters();

    // An expiry that re-bases a record restarts it RESTART ticks later, not with the timeout of its new
    // base PSN's path. PSN 0 and 1 of each connection are armed on the 54-tick path 3 of port 1 and the
    // 6-tick path 1 of port 0, in either order, and PSN 0 is acknowledged. At the deadline the base moves
    // to PSN 1 and the record restarts with RESTART at 20 ticks, so PSN 1 is asked for 20 ticks after the
    // first deadline.
    write_config(ADDR_RTO, 32'h0014_0100);
    for (int b = 0; b < 8; b++) begin
      model.unmodelled[840 + b] = 1'b1;
      ack_watch[840 + b] = 1'b1;
      arm(840 + b, 24'd0, b < 4 ? 1 : 0, b < 4 ? 3 : 1);
      arm(840 + b, 24'd1, b < 4 ? 0 : 1, b < 4 ? 1 : 3);
    end
    send_wait();
    cycles(40);
    for (int b = 0; b < 8; b++) ack_event(b % 4, 840 + b, 24'd1);
    mac_wait();
    ticks(54 + 20 + 8);
    for (int b = 0; b < 8; b++) begin
      longint seen [$];
      logic [63:0] words [$];
      longint due;
      // the first deadline, then RESTART
      due = arm_cycle[840 + b] + ((b < 4 ? 54 : 6) + 20) * model.tick_cycles();
      if (retx_list(840 + b, seen, words) != 1 || words[0][RETX_PSN_HI:RETX_PSN_LO] != 24'd1 ||
          words[0][RETX_RETRY_HI:RETX_RETRY_LO] != 1)
        fail($sformatf("re-basing expiry: conn %0d did not ask once for psn 000001 with retry 1", 840 + b));
      else if (seen[0] <= due || seen[0] > due + 2 * model.tick_cycles() + model.arm_latency + 2 * model.expiry_latency)
        fail($sformatf("re-basing expiry: conn %0d asked for psn 000001 at cycle %0d, expected %0d to %0d",
                       840 + b, seen[0], due + 1,
                       due + 2 * model.tick_cycles() + model.arm_latency + 2 * model.expiry_latency));
    end
    retire_unmodelled(840, 8, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    write_config(ADDR_RTO, 32'h0004_0100);
    check_counters();

    // A re-basing arm keeps the live PSNs from psn - 31 up and sets its own bit at its distance from the
    // new base, the lowest kept PSN. Once the kept PSNs are acknowledged, the record holds that one bit,
    // so after the deadline and a restart the PSN asked for is the re-basing arm's. The four cases have
    // lowest kept offsets of 3, 1 (with offset 2 kept too), 20 and 31 (offset 5 retired by the arm), at
    // arm distances of 33, 32, 40 and 50; each runs in all four banks. A bit set at the distance from the
    // old base, or on the wrong side of the new one, asks for another PSN, or for none where it falls on
    // a kept PSN. A lowest kept offset of 16 is left out: there the two sides give the same bit. RESTART
    // is 20 ticks, so that the request after the restart comes after the latest time that the model
    // allows for the first deadline, although the records of a bank crowd each other's slots.
    write_config(ADDR_RTO, 32'h0014_0100);
    rebase_kept = '{'{0, 3, -1}, '{0, 1, 2}, '{0, 20, -1}, '{0, 5, 31}};
    rebase_top = '{3, 2, 20, 31};
    rebase_distance = '{33, 32, 40, 50};
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 3; k++)
        if (rebase_kept[i / 4][k] >= 0) arm(900 + i, 24'(3000 + 100 * i + rebase_kept[i / 4][k]), 0, 2);
      arm(900 + i, 24'(3000 + 100 * i + rebase_distance[i / 4]), 0, 2);
    end
    send_wait();
    cycles(30);
    for (int i = 0; i < 16; i++) ack_event(i % 4, 900 + i, 24'(3000 + 100 * i + rebase_top[i / 4] + 1));
    mac_wait();
    start = retx_log_q.size();
    for (int i = 0; i < 16; i++) ack_watch[900 + i] = 1'b1;
    // every record asks once its deadline and restart have passed; the wait ends after 80 ticks at most
    start_wait = cycle;
    asked = 1'b0;
    while (!asked && cycle - start_wait <= 80 * model.tick_cycles()) begin
      cycles(1);
      asked = 1'b1;
      for (int i = 0; i < 16; i++) if (retx_count[900 + i] == 0) asked = 1'b0;
    end
    drain(12 * 32);
    write_config(ADDR_RTO, 32'h0004_0100);
    for (int i = 0; i < 16; i++) begin
      asked = 1'b0;
      for (int j = start; j < retx_log_q.size(); j++)
        if (retx_log_q[j][RETX_CONN_HI:RETX_CONN_LO] == 900 + i && !asked) begin
          asked = 1'b1;
          if (retx_log_q[j][RETX_PSN_HI:RETX_PSN_LO] != 24'(3000 + 100 * i + rebase_distance[i / 4]))
            fail($sformatf("re-basing arm: conn %0d asked for psn %06h, expected the re-basing arm's %06h",
                           900 + i, retx_log_q[j][RETX_PSN_HI:RETX_PSN_LO],
                           24'(3000 + 100 * i + rebase_distance[i / 4])));
        end
      if (!asked) fail($sformatf("re-basing arm: conn %0d asked for no PSN", 900 + i));
    end
    check_counters();

    tick_write_timing();
    restart_write_timing();
    check_counters();
  endtask

  // A register write must take effect in the core within four core cycles of its response, counted from
  // the edge that takes the write, on which axi_bvalid rises. The bench sees the core only through its
  // ports, so the rule is held for traffic: an arm taken on te_send from the fourth cycle on must meet the
  // new value, and an earlier one may meet either.

  localparam int TICK_REFERENCE = 232;

  // Requests of two banks due on one tick are taken one after the other, so tick lengths measured from
  // them carry a few cycles of play.
  function automatic bit near(longint value, longint target);
    return value >= target - 3 && value <= target + 3;
  endfunction

  // request times of the two reference records, which expire in turn, one in every tick of bank 0
  function automatic void tick_marks(output longint marks [$]);
    int conn;
    marks.delete();
    foreach (unmodelled_retx_q[i]) begin
      conn = unmodelled_retx_q[i][RETX_CONN_HI:RETX_CONN_LO];
      if (conn == TICK_REFERENCE || conn == TICK_REFERENCE + 4) marks.push_back(unmodelled_cycle_q[i]);
    end
  endfunction

  // One TICK write, taken `phase` cycles after a reference request, and an arm of a record in another
  // bank four cycles after the write. With RESTART and the arm's timeout at one tick, the record's request
  // falls on the second tick boundary after the arm, so the tick that the arm met is known, and it must
  // have the new length. The tick that ended before the write must have the old one.
  task automatic tick_trial(input int conn, input int old_tick, input int new_tick, input int phase,
                            output bit kept_old);
    longint marks [$];
    longint seen [$];
    logic [63:0] words [$];
    longint written;
    int count;
    int preceding;
    int index;
    kept_old = 1'b0;
    count = retx_count[TICK_REFERENCE] + retx_count[TICK_REFERENCE + 4];
    while (retx_count[TICK_REFERENCE] + retx_count[TICK_REFERENCE + 4] == count) cycles(1);
    tick_marks(marks);
    wait_cycle(marks[$] + phase - 5);
    written = write_taken_cycle;
    model.unmodelled[conn] = 1'b1;
    ack_watch[conn] = 1'b1;
    fork
      axi_write(ADDR_TICK, 32'(new_tick));
      begin
        wait (write_taken_cycle != written);
        wait_cycle(write_taken_cycle + 3);
        arm(conn, 24'd10, 2, 20);
      end
    join
    written = write_taken_cycle;
    wait_retx(conn, 1, 8);
    cycles(16);

    tick_marks(marks);
    void'(retx_list(conn, seen, words));
    preceding = -1;
    index = -1;
    foreach (marks[i]) begin
      if (marks[i] <= written) preceding = i;
      if (seen[0] - marks[i] >= -4 && seen[0] - marks[i] <= 4) index = i;
    end
    if (preceding < 1 || index < 2 || preceding + 1 >= marks.size()) begin
      fail($sformatf("bench: TICK written at cycle %0d, the arm's request at cycle %0d is not on a reference tick",
                     written, seen[0]));
      return;
    end
    kept_old = near(marks[preceding + 1] - marks[preceding], old_tick);
    if (!near(marks[preceding] - marks[preceding - 1], old_tick))
      fail($sformatf("TICK %0d written at cycle %0d: the tick that ended before the write lasted %0d cycles, not %0d",
                     new_tick, written, marks[preceding] - marks[preceding - 1], old_tick));
    if (!near(marks[index - 1] - marks[index - 2], new_tick))
      fail($sformatf("TICK %0d written at cycle %0d: the arm taken at cycle %0d met a tick of %0d cycles, not %0d",
                     new_tick, written, arm_cycle[conn], marks[index - 1] - marks[index - 2], new_tick));
    if (!near(marks[index] - marks[index - 1], new_tick))
      fail($sformatf("TICK %0d written at cycle %0d: the tick after the arm's lasted %0d cycles", new_tick, written,
                     marks[index] - marks[index - 1]));
  endtask

  // TICK written between 32 and 64 at every phase of the tick, in both directions
  task automatic tick_write_timing();
    int conn;
    int kept [2];
    bit kept_old;
    write_config(ADDR_RTO, 32'h0001_0100);
    write_config(ADDR_TICK, 32'd32);
    model.unmodelled[TICK_REFERENCE] = 1'b1;
    model.unmodelled[TICK_REFERENCE + 4] = 1'b1;
    arm(TICK_REFERENCE, 24'd0, 2, 20);
    arm(TICK_REFERENCE + 4, 24'd0, 2, 20);
    send_wait();
    ticks(4);
    kept = '{0, 0};
    for (int j = 0; j < 32; j++) begin
      // trial records go to banks 1 to 3 in turn, so that each bank's last one has ended
      conn = 241 + 4 * (j / 3) + j % 3;
      if (j % 2 == 0) tick_trial(conn, 32, 64, 6 + j, kept_old);
      else tick_trial(conn, 64, 32, 6 + 2 * j, kept_old);
      kept[j % 2] += kept_old;
    end
    $display("TICK written at 16 phases each way: the tick of the write kept its old length %0d times to 64, %0d to 32",
             kept[0], kept[1]);
    if (kept[0] == 0 || kept[0] == 16 || kept[1] == 0 || kept[1] == 16)
      fail("bench: the TICK writes did not land on both sides of the change");
    retire_unmodelled(TICK_REFERENCE, 2, 4);
    retire_unmodelled(241, 44, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    write_config(ADDR_TICK, 32'd5);
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  // RESTART, the timeout of a path with no sample, written from 2 ticks to 12 while arms go in one a cycle
  task automatic restart_write_timing();
    longint seen [$];
    logic [63:0] words [$];
    longint written;
    longint delay;
    int early;
    write_config(ADDR_RTO, 32'h0002_0100);
    for (int c = 400; c < 414; c++) begin
      model.unmodelled[c] = 1'b1;
      ack_watch[c] = 1'b1;
    end
    fork
      axi_write(ADDR_RTO, 32'h000C_0100);
      for (int c = 400; c < 414; c++) begin
        arm(c, 24'd20, 2, 20);
        cycles(1);
      end
    join
    written = write_taken_cycle;
    for (int c = 400; c < 414; c++) wait_retx(c, 1, 20);
    early = 0;
    for (int c = 400; c < 414; c++) begin
      void'(retx_list(c, seen, words));
      delay = seen[0] - arm_cycle[c];
      // the old 2 ticks end within 10 even behind a few crowded slots
      if (delay <= 10 * 32) early++;
      if (delay > 10 * 32 && delay <= 12 * 32)
        fail($sformatf("arm at cycle %0d beside a RESTART write at cycle %0d retransmitted after %0d cycles",
                       arm_cycle[c], written, delay));
      if (arm_cycle[c] >= written + 4 && delay <= 10 * 32)
        fail($sformatf("arm %0d cycles after RESTART was written from 2 ticks to 12 retransmitted after %0d cycles",
                       arm_cycle[c] - written, delay));
    end
    $display("RESTART written at cycle %0d between arms at cycles %0d to %0d: %0d of them met the old value", written,
             arm_cycle[400], arm_cycle[413], early);
    if (early == 0) fail("bench: no arm met RESTART before its write");
    retire_unmodelled(400, 14, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  task automatic test_burst();
    longint worst;
    longint delay;
    logic [31:0] data;
    int total;
    longint acked;
    longint start;
    int target [8];
    int seen_before [20];
    int full_before [CONNS];
    start_up(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0028_0406);

    // 200 arms in one bank, timeout 40 ticks
    model.slack[0] = 260 * 32;
    for (int i = 0; i < 200; i++) begin
      arm(4 * i, 24'd1000 + i, i % 4, 9);
      ack_watch[4 * i] = 1'b1;
      ack_watch_port = 0;
    end
    send_wait();
    for (int i = 0; i < 200; i++) wait_retx(4 * i, 1, 300);
    worst = 0;
    foreach (retx_log_q[i]) begin
      delay = retx_cycle_q[i] - arm_cycle[retx_log_q[i][RETX_CONN_HI:RETX_CONN_LO]] - 41 * 32;
      if (delay > worst) worst = delay;
    end
    drain(4 * 32);
    axi_read(bank_counter_address(0, BC_LATENESS), data);
    $display("burst of 200 arms: greatest delay past deadline + 1 tick %0d ticks, LATENESS_MAX %0d ticks",
             worst / 32, data);
    if (data > worst / 32 + 2) fail($sformatf("LATENESS_MAX of bank 0 reads %0d, beyond the measured delay", data));
    model.slack[0] = 0;
    check_counters();

    // restarts into a crowded stretch of every bank: 56 records each in consecutive slots, longer than
    // the 40-tick restart, so each restart searches past occupied slots of its own low bits
    for (int b = 0; b < 4; b++) model.slack[b] = 100 * 32;
    for (int i = 200; i < 256; i++)
      for (int b = 0; b < 4; b++) begin
        arm(4 * i + b, 24'd3000, 0, 9);
        ack_watch[4 * i + b] = 1'b1;
      end
    send_wait();
    for (int i = 200; i < 256; i++) for (int b = 0; b < 4; b++) wait_retx(4 * i + b, 1, 200);
    ticks(48);
    for (int b = 0; b < 4; b++) model.slack[b] = 0;
    check_counters();

    // back-to-back arms of one connection, then a re-base by 1, 2, 4, 8 and 16 PSNs, in every bank
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 5; j++)
        for (int k = 0; k < (1 << j) + 3; k++) arm(4 * j + b, 24'd4000 + 24'(k), 0, 9);
    send_wait();
    cycles(60);
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 5; j++) ack_event(b, 4 * j + b, 24'd4000 + 24'(1 << j));
    mac_wait();
    cycles(100);
    for (int c = 0; c < 20; c++) seen_before[c] = retx_count[c];
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 5; j++) begin
        arm(4 * j + b, 24'd4031 + 24'(1 << j), 0, 9);
        ack_watch[4 * j + b] = 1'b1;
      end
    send_wait();
    for (int c = 0; c < 20; c++) wait_retx(c, seen_before[c] + 1, 60);
    drain(4 * 32);
    check_counters();

    // te_retx taken slowly, so every bank has a request at every pick: they are served in bank order
    ack_event(0, 1023, 24'h0, 11, 8);
    drain(250);
    retx_hold = 1'b1;
    for (int b = 0; b < 4; b++) model.slack[b] = 40 * 32;
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < 4; b++) begin
        arm(40 + 8 * i + b, 24'd5000, 0, 11);
        ack_watch[40 + 8 * i + b] = 1'b1;
      end
    send_wait();
    ticks(10);
    start = retx_log_q.size();
    retx_policy = RETX_SLOW;
    retx_hold = 1'b0;
    while (retx_log_q.size() < start + 8) cycles(1);
    retx_policy = RETX_READY;
    for (int i = 0; i < 8; i++) target[i] = retx_log_q[start + i][RETX_CONN_HI:RETX_CONN_LO] % 4;
    for (int i = 1; i < 8; i++)
      if (target[i] != (target[i - 1] + 1) % 4)
        fail($sformatf("te_retx served bank %0d after bank %0d while every bank waited", target[i], target[i - 1]));
    drain(8 * 32);
    for (int b = 0; b < 4; b++) model.slack[b] = 0;
    check_counters();

    // every slot of every bank full: expiries go on, each record restarting in its own slot, arms wait
    // and then complete, and no record is lost
    write_config(ADDR_RTO, 32'h0001_0406);
    for (int b = 0; b < 4; b++) model.slack[b] = 300 * 32;
    for (int c = 0; c < CONNS; c++) arm(c, 24'd0, 0, 9);
    start = cycle;
    while (send_q.size() != 0 || send_pending) begin
      cycles(1);
      if (cycle - start > 400 * 32) fail("arms into a full wheel never completed");
    end
    $display("1,024 arms into four full banks taken in %0d cycles", cycle - start);
    total = retx_log_q.size();
    for (int c = 0; c < CONNS; c++) full_before[c] = retx_count[c];
    ticks(300);
    $display("full wheels: %0d retransmits in 300 ticks", retx_log_q.size() - total);
    for (int c = 0; c < CONNS; c++)
      if (retx_count[c] == full_before[c]) fail($sformatf("conn %0d never expired in 300 ticks of a full wheel", c));
    for (int c = 0; c < CONNS; c++) model.unmodelled[c] = 1'b1;
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    // sixteen ACK events a port at a time, within the burst that four ports on one bank never lose
    for (int c = 0; c < CONNS; c++) begin
      ack_event((c / 4) % 4, c, 24'd1);
      if (c % 64 == 63) begin
        mac_wait();
        cycles(100);
      end
    end
    mac_wait();
    acked = cycle;
    ticks(270);
    foreach (unmodelled_retx_q[i])
      if (unmodelled_cycle_q[i] > acked + 3 * 32)
        fail($sformatf("conn %0d retransmitted after its ACK", unmodelled_retx_q[i][RETX_CONN_HI:RETX_CONN_LO]));
    retire_unmodelled(0, CONNS, 1);
    for (int b = 0; b < 4; b++) model.slack[b] = 0;
    write_config(ADDR_RTO, 32'h0004_0406);
    for (int i = 0; i < 8; i++) begin
      arm(4 * i + 1, 24'd50, 0, 9);
      ack_watch[4 * i + 1] = 1'b1;
    end
    for (int i = 0; i < 8; i++) target[i] = retx_count[4 * i + 1] + 1;
    for (int i = 0; i < 8; i++) wait_retx(4 * i + 1, target[i], 20);
    drain(4 * 32);
    check_counters();
  endtask

  realtime side_time_q [4][$];

  // Resolves events sent outside the model around a reset. Each went to a connection of its own, at that
  // connection's expected PSN with ack_request; the probe that follows it is a duplicate whose ACK shows the
  // expected PSN. An event may be lost only where the specification lets the port drop it.
  task automatic resolve_uncertain(input int port, input int events, input realtime closed_from,
                                   input realtime closed_to, input realtime open_by, input bit cleared);
    logic [71:0] word;
    int conn;
    logic [23:0] before_value;
    logic [23:0] actual;
    int seen;
    int processed;
    bit late_processed;
    logic [39:0] early;
    int count;
    processed = 0;
    late_processed = 1'b0;
    for (int i = 0; i < events; i++) begin
      word = uncertain_word_q[port][i];
      conn = word[EV_CONN_HI:EV_CONN_LO];
      mac_push(port, data_word(conn, word[EV_PSN_HI:EV_PSN_LO] - 1), EV_UNCERTAIN);
    end
    drain(300);
    for (int i = 0; i < events; i++) begin
      word = uncertain_word_q[port][i];
      conn = word[EV_CONN_HI:EV_CONN_LO];
      before_value = word[EV_PSN_HI:EV_PSN_LO];
      count = 0;
      foreach (side_q[port][j]) if (side_q[port][j][REC_CONN_HI:REC_CONN_LO] == conn) begin
        if (count == 0) early = side_q[port][j];
        count++;
        actual = side_q[port][j][REC_PSN_HI:REC_PSN_LO];
      end
      if (count == 0) fail($sformatf("port %0d: probe of conn %0d drew no record", port, conn));
      if (count > 2) fail($sformatf("port %0d: conn %0d drew %0d records", port, conn, count));
      if (cleared && actual != before_value)
        fail($sformatf("port %0d: conn %0d kept psn %06h through core reset", port, conn, actual));
      if (!cleared && actual != before_value && actual != before_value + 1)
        fail($sformatf("port %0d: conn %0d expects psn %06h after one event at %06h", port, conn, actual, before_value));
      if (count == 2 && early != record_word(REC_KIND_ACK, conn, before_value + 1))
        fail($sformatf("port %0d: conn %0d drew %s", port, conn, record_text(early)));
      if (!cleared && count == 2 && actual != before_value + 1)
        fail($sformatf("port %0d: conn %0d acknowledged an event whose effect is missing", port, conn));
      if (!cleared && actual == before_value + 1) begin
        processed++;
        if (uncertain_time_q[port][i] > closed_from && uncertain_time_q[port][i] < closed_to)
          fail($sformatf("port %0d: event launched at %0.3f ns, while the port was in reset, took effect", port,
                         uncertain_time_q[port][i]));
        if (uncertain_time_q[port][i] > closed_to) late_processed = 1'b1;
      end else if (!cleared) begin
        if (late_processed)
          fail($sformatf("port %0d: event at %0.3f ns lost after a later one was kept", port, uncertain_time_q[port][i]));
        if (uncertain_time_q[port][i] > open_by)
          fail($sformatf("port %0d: event launched at %0.3f ns, long after the reset, was lost", port,
                         uncertain_time_q[port][i]));
      end
      model.expected[conn] = actual;
      model.window[conn] = '0;
      next_psn[conn] = actual;
      model.bank_counter[conn % 4][BC_DUPLICATE]++;
      model.port_counter[port][PC_ACK]++;
      uncertain_conn[conn] = 1'b0;
    end
    if (!cleared) model.port_counter[port][PC_ACK] += processed;
    $display("port %0d: %0d of %0d events around the reset took effect", port, processed, events);
    uncertain_word_q[port].delete();
    uncertain_time_q[port].delete();
    side_q[port].delete();
    side_time_q[port].delete();
  endtask

  function automatic int fresh_conn(int start, int index);
    return start + index;
  endfunction

  task automatic bad_events();
    int conn;
    logic [71:0] word;
    for (int p = 0; p < 4; p++) begin
      conn = 480 + p;
      send_in_order(p, conn, 2, 1);
      word = data_word(conn, next_psn[conn], 1'b1);
      word[EV_PARITY] = ~word[EV_PARITY];
      mac_push(p, word);
      mac_push(p, event_word(2, conn, next_psn[conn], 0, 0, 1));
      mac_push(p, event_word(3, conn, next_psn[conn], 0, 0, 1));
      mac_push(p, event_word(0, conn, next_psn[conn], 64, 0, 1));
      mac_push(p, event_word(1, conn, next_psn[conn], 127, 9, 0));
      mac_push(p, event_word(0, conn, next_psn[conn], 0, 5, 1));
      mac_push(p, event_word(1, conn, next_psn[conn], 0, 0, 1));
      mac_push(p, event_word(0, conn, next_psn[conn], 0, 0, 1, 1));
      mac_push(p, event_word(0, conn, next_psn[conn], 0, 0, 1, 10'h200));
      word = {1'b1, 71'h0};
      mac_push(p, word);
      send_in_order(p, conn, 2, 1);
    end
    drain();
    check_counters();
  endtask

  task automatic read_status(output logic [31:0] data);
    axi_read(ADDR_STATUS, data);
  endtask

  task automatic rx_reset_alone(input int port);
    int pending;
    int conn;
    int events;
    realtime assert_time;
    realtime release_time;
    logic [31:0] status;
    longint start_sent;
    pending = 512 + 16 * port;
    ack_event(port, 1023, 24'h0, 5, 8);
    send_in_order(port, pending, 2);
    drain(100);
    for (int p = 0; p < 4; p++) if (p != port) send_in_order(p, 560 + p, 60, 3);
    events = 0;
    // connections whose coalescing entry differs from the pending one
    for (int j = 0; j < 64 && events < 40; j++) begin
      conn = 576 + 64 * port + j;
      if (conn % 16 / 4 == 0) continue;
      mac_push(port, data_word(conn, next_psn[conn], 1'b1), EV_UNCERTAIN);
      events++;
    end
    start_sent = mac_sent[port];
    while (mac_sent[port] < start_sent + 6 + port) cycles(1);
    #($urandom_range(0, 1500) / 1000.0);
    rx_rst_n[port] = 1'b0;
    assert_time = $realtime;
    tx_align_judge[port] = 1'b0;
    fork
      begin
        rx_cycles(port, 3);
        tx_closed[port] = 1'b1;
      end
      begin
        cycles(6);
        read_status(status);
        if (status[8 + port] !== 1'b0) fail($sformatf("STATUS shows port %0d open during its reset", port));
      end
      hold_reset(16, 8, 4'(1 << port));
    join

    // release in the rx_fclk cycle ahead of the MAC's next launch, so that an event arrives in the
    // first cycle after the reset ends
    do begin
      @(posedge rx_fclk[port]);
      #(RX_DRIVE + 0.01);
    end while (mac_countdown[port] != 1);
    if (mac_word_q[port].size() == 0) fail("bench: no event left for the first cycle after the reset");
    #($urandom_range(0, int'((rx_period[port] - RX_DRIVE - 0.1) * 1000.0)) / 1000.0);
    rx_rst_n[port] = 1'b1;
    release_time = $realtime;
    tx_closed[port] = 1'b0;
    rx_cycles(port, 2);
    tx_align_judge[port] = 1'b1;
    drain(300);
    read_status(status);
    if (status !== 32'h0000_0F01) fail($sformatf("STATUS reads %08h after the reset of port %0d", status, port));
    resolve_uncertain(port, events, assert_time + 2 * rx_period[port], release_time, release_time + 60 * rx_period[port],
                      1'b0);
    // the coalescing entry and the path table of the port survive its reset
    send_in_order(port, pending + 64, 1, 1);
    arm(700 + port, 24'd1, port, 5);
    ack_watch[700 + port] = 1'b1;
    wait_retx(700 + port, retx_count[700 + port] + 1, 40);
    drain(200);
    check_counters();

    // FIFO_DROP counts exactly from the first drop after the reset
    event_overflow(1, 40, 4'hF);
  endtask

  task automatic axi_reset_alone();
    logic [31:0] read_data;
    write_config(ADDR_REORDER, 32'd8);
    write_config(ADDR_COALESCE, 32'd4);
    write_config(ADDR_TICK, 32'd1024);
    write_config(ADDR_RTO, 32'h0040_0406);
    for (int p = 0; p < 4; p++) send_in_order(p, 580 + p, 50, 4);
    cycles(40);
    // leave a read response waiting
    axi_edge();
    #(CORE_DRIVE);
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_ID;
    axi_rready = 1'b0;
    do axi_edge(); while (!snap_arready);
    #(CORE_DRIVE);
    axi_arvalid = 1'b0;
    repeat (2) axi_edge();
    #(0.31);
    axi_rst_n = 1'b0;
    repeat (2) axi_edge();
    axi_closed = 1'b1;
    hold_reset(16, 0, 4'h0);
    #(0.23);
    axi_rst_n = 1'b1;
    model.reset_config();
    // an access in the first cycle after the release, which must wait four axi_aclk edges
    axi_edge();
    #(CORE_DRIVE);
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    fork
      begin
        axi_arvalid = 1'b1;
        axi_araddr = ADDR_REORDER;
        do axi_edge(); while (!snap_arready);
        #(CORE_DRIVE);
        axi_arvalid = 1'b0;
        repeat (2) axi_edge();
        read_data = snap_rdata;
      end
      begin
        axi_awvalid = 1'b1;
        axi_awaddr = ADDR_TICK;
        axi_wvalid = 1'b1;
        axi_wdata = 32'd2000;
        axi_wstrb = 4'hF;
        do axi_edge(); while (!(snap_awready && snap_wready));
        #(CORE_DRIVE);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      begin
        repeat (3) axi_edge();
        #(CORE_DRIVE);
        axi_closed = 1'b0;
      end
    join
    if (read_data !== 32'd8) fail($sformatf("REORDER read %08h after axi_rst_n, expected its reset value 8", read_data));
    cycles(8);
    model.write_register(ADDR_TICK, 32'd2000, 4'hF);
    read_check(ADDR_TICK, 32'd2000);
    read_check(ADDR_COALESCE, 32'd4);
    write_config(ADDR_TICK, 32'd1024);
    drain();
    check_counters();
  endtask

  task automatic reset_rx_alone();
    fresh_start(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    for (int port = 0; port < 4; port++) rx_reset_alone(port);
  endtask

  task automatic reset_axi_alone();
    fresh_start(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    axi_reset_alone();
  endtask

  task automatic reset_stopped();
    fresh_start(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    bad_events();
    for (int port = 0; port < 4; port++) rx_reset_stopped(port);
    scan_clocks();
  endtask

  // resets between edges

  localparam real EDGE_GUARD = 0.02;

  // true within EDGE_GUARD of a rising edge of core_clk or of rx_fclkN (of every running one for port -1)
  function automatic bit near_edge(int port);
    realtime since;
    since = $realtime - core_edge_time;
    if (since < EDGE_GUARD || since > core_period - EDGE_GUARD) return 1'b1;
    for (int p = 0; p < 4; p++)
      if ((port < 0 || p == port) && rx_run[p]) begin
        since = $realtime - tx_rise_time[p];
        if (since < EDGE_GUARD || since > rx_period[p] - EDGE_GUARD) return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic between_edges(input int port, input real span);
    #($urandom_range(0, int'(span * 1000.0)) / 1000.0);
    while (near_edge(port)) #(0.007);
  endtask

  // Port p's events go to connections of bank p, which the other ports load as well, so that its event
  // FIFO holds several while the check waits for grants, and its records leave meanwhile. The reset falls
  // and rises between edges.
  task automatic rx_reset_between_edges(input int port);
    int conn;
    longint sent_by;
    realtime assert_time;
    realtime release_time;
    for (int p = 0; p < 4; p++) if (p != port) send_in_order(p, 384 + 16 * p + port, 24, 1);
    for (int j = 0; j < 24; j++) begin
      conn = 256 + 4 * j + port;
      mac_push(port, data_word(conn, next_psn[conn], 1'b1), EV_UNCERTAIN);
    end
    sent_by = mac_sent[port] + 8 + $urandom_range(0, 8);
    while (mac_sent[port] < sent_by) cycles(1);
    between_edges(port, rx_period[port]);
    rx_rst_n[port] = 1'b0;
    assert_time = $realtime;
    tx_align_judge[port] = 1'b0;
    fork
      begin
        rx_cycles(port, 3);
        tx_closed[port] = 1'b1;
      end
      hold_reset(16, 8, 4'(1 << port));
    join
    between_edges(port, rx_period[port]);
    rx_rst_n[port] = 1'b1;
    release_time = $realtime;
    tx_closed[port] = 1'b0;
    rx_cycles(port, 2);
    tx_align_judge[port] = 1'b1;
    drain(300);
    resolve_uncertain(port, 24, assert_time + 2 * rx_period[port], release_time,
                      release_time + 60 * rx_period[port], 1'b0);
  endtask

  // core_rst_n while every port has events and records under way
  task automatic core_reset_between_edges();
    longint sent_by;
    for (int p = 0; p < 4; p++) send_in_order(p, 448 + p, 40, 1);
    sent_by = mac_sent[0] + 16 + $urandom_range(0, 8);
    while (mac_sent[0] < sent_by) cycles(1);
    between_edges(-1, core_period);
    core_reset_assert();
    core_reset_release(16, 8);
    after_core_release(1'b0);
    drain();
    check_counters();
  endtask

  // axi_rst_n after a read address is offered and before the edge that would take it
  task automatic axi_reset_between_edges();
    axi_edge();
    #(CORE_DRIVE);
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_REORDER;
    axi_rready = 1'b1;
    between_edges(-1, 2.0 * core_period - CORE_DRIVE - 0.2);
    axi_rst_n = 1'b0;
    axi_edge();
    #(CORE_DRIVE);
    axi_arvalid = 1'b0;
    axi_araddr = $urandom;
    cycles(2);
    axi_closed = 1'b1;
    hold_reset(16, 0, 4'h0);
    between_edges(-1, core_period);
    axi_rst_n = 1'b1;
    model.reset_config();
    repeat (4) axi_edge();
    #(CORE_DRIVE);
    axi_closed = 1'b0;
    repeat (2) begin
      axi_edge();
      if (snap_rvalid) fail("read response after axi_rst_n cut off its read address");
    end
    read_check(ADDR_REORDER, 32'd8, "(after axi_rst_n during a read address)");
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  // writes to TICK and RTO back to back, each offered until it is taken, until axi_rst_n falls
  task automatic config_writes();
    bit rto;
    rto = 1'b0;
    axi_edge();
    #(CORE_DRIVE);
    axi_bready = 1'b1;
    while (axi_rst_n) begin
      axi_awvalid = 1'b1;
      axi_awaddr = rto ? ADDR_RTO : ADDR_TICK;
      axi_wvalid = 1'b1;
      axi_wdata = $urandom;
      axi_wstrb = 4'hF;
      do axi_edge(); while (!(snap_awready && snap_wready) && axi_rst_n);
      rto = !rto;
      #(CORE_DRIVE);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = $urandom;
    axi_wdata = $urandom;
  endtask

  // axi_rst_n at any point of an axi_clk cycle while events flow and configuration writes are offered,
  // taken or answered
  task automatic axi_reset_during_writes();
    longint sent_by;
    for (int p = 0; p < 4; p++) send_in_order(p, 464 + p, 32, 1);
    sent_by = mac_sent[0] + 8 + $urandom_range(0, 8);
    while (mac_sent[0] < sent_by) cycles(1);
    fork
      config_writes();
      begin
        repeat ($urandom_range(2, 9)) axi_edge();
        between_edges(-1, 2.0 * core_period);
        axi_rst_n = 1'b0;
      end
    join
    cycles(2);
    axi_closed = 1'b1;
    hold_reset(16, 0, 4'h0);
    between_edges(-1, 2.0 * core_period);
    axi_rst_n = 1'b1;
    model.reset_config();
    repeat (4) axi_edge();
    #(CORE_DRIVE);
    axi_closed = 1'b0;
    read_check(ADDR_TICK, 32'd1024, "(after axi_rst_n during configuration writes)");
    read_check(ADDR_RTO, 32'h0040_0406, "(after axi_rst_n during configuration writes)");
    read_check(ADDR_REORDER, 32'd8, "(after axi_rst_n during configuration writes)");
    read_check(ADDR_COALESCE, 32'd4, "(after axi_rst_n during configuration writes)");
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    drain();
  endtask

  task automatic reset_between_edges();
    fresh_start(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    for (int trial = 0; trial < 8; trial++)
      for (int port = 0; port < 4; port++) rx_reset_between_edges(port);
    check_counters();
    for (int trial = 0; trial < 4; trial++) core_reset_between_edges();
    for (int trial = 0; trial < 4; trial++) axi_reset_between_edges();
    for (int trial = 0; trial < 8; trial++) axi_reset_during_writes();
    drain();
    check_counters();
  endtask

  task automatic test_resets();
    reset_rx_alone();
    reset_axi_alone();
    reset_between_edges();
    reset_stopped();
  endtask

  // a port reset while rx_fclk is stopped leaves the port's FIFOs closed until the clock runs again
  task automatic rx_reset_stopped(input int port);
    logic [31:0] status;
    longint start;
    drain(100);
    rx_run[port] = 1'b0;
    tx_align_judge[port] = 1'b0;
    #(5.0);
    rx_rst_n[port] = 1'b0;
    hold_reset(16, 8, 4'(1 << port));
    rx_rst_n[port] = 1'b1;
    cycles(40);
    read_status(status);
    if (status !== (32'h0000_0F01 & ~(32'h100 << port)))
      fail($sformatf("STATUS reads %08h after a reset of port %0d with its rx_fclk stopped", status, port));
    rx_run[port] = 1'b1;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 300) fail($sformatf("port %0d FIFO not open after its rx_fclk restarted", port));
    end while (status[8 + port] !== 1'b1 && cycle - start <= 300);
    rx_cycles(port, 4);
    tx_align_judge[port] = 1'b1;
    send_in_order(port, 600 + port, 4, 2);
    drain(100);
  endtask

  // With scan_mode high and scan_en low the block runs on core_clk alone. Port 0's FIFOs stay open,
  // rx_rst_n0 acts straight from its pin, and events on rx_event0 draw their records on tx_record0.
  // rx_fclk0 is stopped so that the MAC model leaves rx_event0 to this task.
  task automatic scan_function();
    logic [31:0] status;
    int conn;
    rx_run[0] = 1'b0;
    axi_judge = 1'b1;
    read_status(status);
    if (status !== 32'h0000_0F01) fail($sformatf("STATUS reads %08h in scan mode", status));

    // port reset through the bypassed synchronizers
    rx_rst_n[0] = 1'b0;
    cycles(2);
    tx_closed[0] = 1'b1;
    hold_reset(16, 0, 4'h0);
    read_status(status);
    if (status !== 32'h0000_0E01) fail($sformatf("STATUS reads %08h in scan mode with rx_rst_n0 low", status));
    rx_rst_n[0] = 1'b1;
    tx_closed[0] = 1'b0;
    cycles(8);
    read_status(status);
    if (status !== 32'h0000_0F01) fail($sformatf("STATUS reads %08h in scan mode after rx_rst_n0", status));

    // events held for one core cycle, four cycles apart
    tx_judge[0] = 1'b1;
    conn = 620;
    for (int k = 0; k < 12; k++) begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      rx_event[0] = data_word(conn, next_psn[conn], k % 3 == 2);
      launch(0, rx_event[0], EV_MODELLED);
      next_psn[conn] = next_psn[conn] + 1;
      @(posedge core_clk);
      #(CORE_DRIVE);
      rx_event[0] = idle_word();
      cycles(2);
    end
    drain(100);
    tx_judge[0] = 1'b0;
    axi_judge = 1'b0;
  endtask

  // with scan_mode high every clock follows core_clk, axi_aclk and tx_fclk at the boundary included;
  // the block is then reset, because scan_mode bypasses its reset synchronizers
  task automatic scan_clocks();
    drain(100);
    send_judge = 1'b0;
    retx_judge = 1'b0;
    axi_judge = 1'b0;
    tx_judge = '0;
    tx_align_judge = '0;
    scan_mode = 1'b1;
    repeat (8) begin
      @(posedge core_clk);
      #(0.05);
      if (axi_aclk !== 1'b1 || tx_fclk !== 4'hF) fail("scan_mode high: axi_aclk or a tx_fclk does not follow core_clk");
      @(negedge core_clk);
      #(0.05);
      if (axi_aclk !== 1'b0 || tx_fclk !== 4'h0) fail("scan_mode high: axi_aclk or a tx_fclk does not follow core_clk");
    end
    scan_function();
    scan_mode = 1'b0;
    rx_run[0] = 1'b1;
    model.reset_core();
    model.reset_config();
    for (int c = 0; c < CONNS; c++) next_psn[c] = '0;
    start_up(1'b0);
  endtask

  // core reset: everything in the core starts again, the bench's model with it
  task automatic core_reset_assert();
    for (int p = 0; p < 4; p++) begin
      maybe_q[p] = model.expect_q[p];
      mac_word_q[p].delete();
      mac_kind_q[p].delete();
    end
    maybe_active = 4'hF;
    core_rst_n = 1'b0;
    send_ignore = 1'b1;
    retx_ignore = 1'b1;
    model.reset_core();
    for (int c = 0; c < CONNS; c++) begin
      next_psn[c] = '0;
      ack_watch[c] = 1'b0;
    end
    tx_align_judge = '0;
    fork
      begin
        cycles(2);
        send_closed = 1'b1;
        retx_closed = 1'b1;
        send_ignore = 1'b0;
        retx_ignore = 1'b0;
      end
      for (int p = 0; p < 4; p++) fork
        automatic int q = p;
        begin
          if (rx_run[q]) rx_cycles(q, 4);
          tx_closed[q] = 1'b1;
        end
      join_none
    join
  endtask

  task automatic core_reset_release(input int hold_core, input int hold_rx);
    hold_reset(hold_core, hold_rx, rx_run);
    #($urandom_range(0, 900) / 1000.0);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic after_core_release(input bit first_access);
    logic [31:0] data;
    if (first_access) begin
      arm(800, 24'd7, 0, 7);
      ack_watch[800] = 1'b1;
      axi_read(port_counter_address(0, PC_ACK), data);
      if (data !== 32'h0) fail($sformatf("ACK_SENT of port 0 reads %08h right after core reset", data));
    end
    cycles(200);
    for (int p = 0; p < 4; p++) if (rx_run[p]) tx_closed[p] = 1'b0;
    maybe_active = '0;
    wait_banks_ready(core_release_cycle);
    send_closed = 1'b0;
    retx_closed = 1'b0;
    tx_align_judge = rx_run;
  endtask

  // Four packet events of one bank 1 connection, one a port, wait across the RAM clear after a core
  // reset. Every bank's round-robin pointer starts at port 0, so they are granted from port 1 on, and
  // each port's ACK shows the expected PSN after its own event. Before the reset, the bank's last grant
  // goes to port 3.
  task automatic grant_order();
    int conn;
    int count;
    logic [39:0] record;
    conn = 869;
    send_psn(3, 873, 24'd0, 1'b1);
    drain(100);
    core_reset_assert();
    core_reset_release(16, 8);
    cycles(60);
    uncertain_conn[conn] = 1'b1;
    for (int p = 0; p < 4; p++) mac_push(p, data_word(conn, 24'(p), 1'b1), EV_UNCERTAIN);
    after_core_release(1'b0);
    drain(200);
    for (int p = 0; p < 4; p++) begin
      count = 0;
      foreach (side_q[p][i])
        if (side_q[p][i][REC_CONN_HI:REC_CONN_LO] == conn) begin
          record = side_q[p][i];
          count++;
        end
      if (count != 1)
        fail($sformatf("grant order after core reset: port %0d drew %0d records of conn %0d", p, count, conn));
      else if (record != record_word(REC_KIND_ACK, conn, p == 0 ? 24'd4 : 24'd0))
        fail($sformatf("grant order after core reset: port %0d drew %s, so the ports were not granted from port 1 on",
                       p, record_text(record)));
      model.port_counter[p][PC_ACK]++;
      uncertain_word_q[p].delete();
      uncertain_time_q[p].delete();
      side_q[p].delete();
      side_time_q[p].delete();
    end
    uncertain_conn[conn] = 1'b0;
    model.expected[conn] = 24'd4;
    next_psn[conn] = 24'd4;
    send_in_order(1, conn, 4, 2);
    drain();
    check_counters();
  endtask

  // Two RTT samples on every path of every port, small on one path of each pair (k, k ^ 4) and large on
  // the other, then an arm on every small path: a table read of the pair's other entry gives a timeout
  // near 255 ticks instead of 2
  task automatic path_pairs(input bit small_high);
    int conn;
    int index;
    int seen_before [256];
    write_config(ADDR_RTO, 32'h0004_0106);
    repeat (2)
      for (int k = 0; k < PATHS; k++)
        for (int p = 0; p < 4; p++) ack_event(p, 1020 + p, 24'h0, k, k[2] == small_high ? 64 : 16000);
    drain(250);
    for (int c = 128; c < 256; c++) seen_before[c] = retx_count[c];
    for (int p = 0; p < 4; p++) begin
      index = 0;
      for (int k = 0; k < PATHS; k++)
        if (k[2] == small_high) begin
          conn = 128 + 32 * p + index;
          arm(conn, 24'd9000, p, k);
          ack_watch[conn] = 1'b1;
          index++;
        end
    end
    send_wait();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < (small_high ? 31 : 32); i++) wait_retx(128 + 32 * p + i, seen_before[128 + 32 * p + i] + 1, 20);
    drain(4 * 32);
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  // A first RTT sample on every path of the given ports, then a later one 256 below it, each round
  // followed by an arm on every path. Six paths share each 512 of RTT and sit in its upper half, so every
  // smoothed RTT has bit 8 set, and the samples run up to 5,461, so the top variances reach bit 11. With
  // RTO_SHIFT 6 the timeouts rise by 1 to 12 ticks a path and a port's arms go to the four banks in turn,
  // so the records of one bank have deadlines at least six ticks apart and every retransmit is held to
  // its own window.
  function automatic int sweep_sample(int path, int round);
    return 257 + 512 * (path / 6) + 42 * (path % 6) - 256 * round;
  endfunction

  function automatic int sweep_conn(int round, int port, int path);
    return 128 + 320 * round + 65 * port + path;
  endfunction

  task automatic path_sweep(input bit [3:0] ports);
    int conn;
    int retx_before [CONNS];
    longint seen;
    logic [63:0] word;
    write_config(ADDR_RTO, 32'h0004_0106);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < PATHS; k++)
        for (int p = 0; p < 4; p++) if (ports[p]) ack_event(p, 1020 + p, 24'h0, k, sweep_sample(k, round));
      drain(250);
      for (int k = 0; k < PATHS; k++)
        for (int p = 0; p < 4; p++)
          if (ports[p]) begin
            conn = sweep_conn(round, p, k);
            retx_before[conn] = retx_count[conn];
            arm(conn, 24'd9000, p, k);
            ack_watch[conn] = 1'b1;
          end
      send_wait();
      for (int k = 0; k < PATHS; k++)
        for (int p = 0; p < 4; p++)
          if (ports[p]) wait_retx(sweep_conn(round, p, k), retx_before[sweep_conn(round, p, k)] + 1, 270);
      drain(4 * 32);
    end

    // Paths at or above PATHS have no entry, and their timeout is left open: any deadline from 1 to
    // 255 ticks is taken, with one retransmit of the armed PSN.
    for (int p = 0; p < 4; p++)
      if (ports[p])
        for (int i = 0; i < 2; i++) begin
          conn = 960 + 8 * p + i;
          model.unmodelled[conn] = 1'b1;
          retx_before[conn] = retx_count[conn];
          arm(conn, 24'd9100, p, i == 0 ? PATHS : 127);
          ack_watch[conn] = 1'b1;
        end
    send_wait();
    for (int p = 0; p < 4; p++)
      if (ports[p])
        for (int i = 0; i < 2; i++) begin
          conn = 960 + 8 * p + i;
          wait_retx(conn, retx_before[conn] + 1, 270);
          void'(unmodelled_retx_of(conn, seen, word));
          if (word[RETX_PSN_HI:RETX_PSN_LO] != 24'd9100 || word[RETX_RETRY_HI:RETX_RETRY_LO] != 1)
            fail($sformatf("arm on path %0d of port %0d: retransmit %s", i == 0 ? PATHS : 127, p,
                           $sformatf("psn %06h retry %0d", word[RETX_PSN_HI:RETX_PSN_LO],
                                     word[RETX_RETRY_HI:RETX_RETRY_LO])));
          if (seen <= arm_cycle[conn] + model.tick_cycles())
            fail($sformatf("arm on path %0d of port %0d retransmitted within one tick", i == 0 ? PATHS : 127, p));
        end
    for (int p = 0; p < 4; p++) if (ports[p]) retire_unmodelled(960 + 8 * p, 2, 1);
    drain(4 * 32);
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  task automatic reset_core_alone();
    realtime assert_time;
    realtime release_time;
    fresh_start(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    path_pairs(1'b0);
    ack_event(0, 1023, 24'h0, 7, 20);
    drain(250);
    for (int c = 700; c < 708; c++) arm(c, 24'd3, 0, 1);
    for (int p = 0; p < 4; p++) send_in_order(p, 720 + p, 150, 3);
    cycles(260 + $urandom_range(0, 20));
    #($urandom_range(0, 900) / 1000.0);

    // core reset in mid-traffic
    assert_time = $realtime;
    core_reset_assert();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) mac_push(p, data_word(900 + 8 * p + k, 24'h0, 1'b1), EV_UNCERTAIN);
    core_reset_release(16, 8);
    release_time = $realtime;
    after_core_release(1'b1);
    for (int p = 0; p < 4; p++)
      resolve_uncertain(p, 8, assert_time + 2 * rx_period[p], release_time, release_time + 60 * rx_period[p], 1'b0);
    wait_retx(800, 1, 20);
    for (int p = 0; p < 4; p++) send_in_order(p, 720 + p, 20, 3);
    drain();
    check_counters();

    // the path tables start again empty, and the pairs swap roles
    path_pairs(1'b1);
    grant_order();
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    longint start;
    reset_core_alone();

    // core reset with rx_fclk0 stopped across it, then traffic
    for (int k = 0; k < 9; k++) send_in_order(0, 740 + 4 * k, 1, 1);
    drain();
    rx_run[0] = 1'b0;
    #(5.0);
    core_reset_assert();
    core_reset_release(16, 8);
    after_core_release(1'b0);
    start = cycle;
    while (cycle - start < 400) begin
      read_status(status);
      if (status[8] !== 1'b0) fail("STATUS shows port 0 open while its rx_fclk is stopped");
    end
    if (status !== 32'h0000_0E01) fail($sformatf("STATUS reads %08h with rx_fclk0 stopped", status));
    for (int p = 1; p < 4; p++) send_in_order(p, 760 + p, 30, 2);
    drain();
    rx_run[0] = 1'b1;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 300) fail("port 0 FIFO not open after rx_fclk0 restarted");
    end while (status[8] !== 1'b1);
    rx_cycles(0, 40);
    tx_closed[0] = 1'b0;
    tx_align_judge[0] = 1'b1;
    // no event from before the reset is replayed
    for (int k = 0; k < 9; k++) send_psn(0, 740 + 4 * k, 24'hFF_FFFF, 1'b1);
    send_in_order(0, 780, 12, 3);
    drain();
    check_counters();

    // configuration survives a core reset
    read_check(ADDR_TICK, 32'd32, "(TICK after core resets)");
    read_check(ADDR_RTO, 32'h0004_0100, "(RTO after core resets)");

    // every path of the emptied tables, port 0 alone so that its windows stay tight
    path_sweep(4'b0001);
    path_sweep(4'b1110);
    check_counters();
  endtask

  // each reset held for a long time leaves everything outside its own row working
  task automatic test_reset_rows();
    bit answered;
    logic [31:0] status;
    start_up(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);

    // axi_rst_n held: traffic and arms go on, under the configuration's reset values
    axi_rst_n = 1'b0;
    model.reset_config();
    repeat (2) axi_edge();
    axi_closed = 1'b1;
    cycles(8);
    for (int p = 0; p < 4; p++) send_in_order(p, 200 + p, 30, 3);
    arm(210, 24'd5, 0, 0);
    send_wait();
    cycles(60);
    ack_event(1, 210, 24'd6);
    drain(200);
    #(CORE_DRIVE);
    axi_rst_n = 1'b1;
    repeat (4) axi_edge();
    #(CORE_DRIVE);
    axi_closed = 1'b0;
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    check_counters();

    // rx_rst_n0 held: the other ports, the transport and the register port go on
    rx_rst_n[0] = 1'b0;
    tx_align_judge[0] = 1'b0;
    rx_cycles(0, 3);
    tx_closed[0] = 1'b1;
    for (int p = 1; p < 4; p++) send_in_order(p, 220 + p, 30, 3);
    arm(230, 24'd5, 1, 0);
    ack_watch[230] = 1'b1;
    wait_retx(230, 1, 20);
    drain(200);
    check_counters();
    read_status(status);
    if (status !== 32'h0000_0E01) fail($sformatf("STATUS reads %08h while port 0 is held in reset", status));
    rx_rst_n[0] = 1'b1;
    tx_closed[0] = 1'b0;
    rx_cycles(0, 8);
    tx_align_judge[0] = 1'b1;
    send_in_order(0, 240, 12, 3);
    drain(200);
    check_counters();

    // core_rst_n held: the register port answers; this comes last because a port that stops with the
    // core ends the run here
    core_reset_assert();
    answered = 1'b0;
    fork
      begin
        axi_read(ADDR_ID, status);
        answered = 1'b1;
      end
    join_none
    cycles(64);
    if (!answered) fail("register read not answered while core_rst_n is held for 64 cycles");
    core_reset_release(16, 8);
    after_core_release(1'b0);
    while (!answered) cycles(1);
    if (status !== 32'h4E52_0001) fail($sformatf("ID read during core reset returned %08h", status));

    read_check(ADDR_TICK, 32'd32, "(TICK after a core reset)");
  endtask

  // the first start-up from a random start, every reset at its minimum length
  task automatic reset_random();
    fresh_start(1'b1);
    read_check(ADDR_ID, 32'h4E52_0001);
    read_check(ADDR_RTO, 32'h0040_0406);
    check_counters();
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    for (int p = 0; p < 4; p++) send_in_order(p, 100 + p, 20, 1);
    arm(800, 24'd7, 0, 7);
    ack_watch[800] = 1'b1;
    wait_retx(800, 1, 20);
    drain();
    check_counters();
  endtask

  // rx_rst_nN at its minimum length, asserted `delay` ns after the launch of an event of a connection
  // of its own
  task automatic rx_minimum(input int port, input int conn, input real delay);
    longint sent;
    sent = mac_sent[port];
    mac_push(port, data_word(conn, 24'h0, 1'b1), EV_UNCERTAIN);
    while (mac_sent[port] == sent) #(0.05);
    #(delay);
    rx_rst_n[port] = 1'b0;
    hold_reset(16, 8, 4'(1 << port));
    rx_rst_n[port] = 1'b1;
    rx_cycles(port, 40);
  endtask

  // core_rst_n at its minimum length, alone or with every other reset, asserted `delay` ns after the
  // launch of an event of a connection of its own
  task automatic core_minimum(input int port, input int conn, input real delay, input bit together,
                              input bit counters);
    longint sent;
    sent = mac_sent[port];
    mac_push(port, data_word(conn, 24'h0, 1'b1), EV_UNCERTAIN);
    while (mac_sent[port] == sent) #(0.05);
    #(delay);
    core_reset_assert();
    if (together) begin
      axi_rst_n = 1'b0;
      rx_rst_n = 4'h0;
      sent = axi_edges;
    end
    core_reset_release(16, 8);
    if (together) begin
      rx_rst_n = 4'hF;
      // axi_aclk stops with both resets, and its edges count from when it runs again
      while (axi_edges - sent < 8) #(0.1);
      axi_rst_n = 1'b1;
      model.reset_config();
      axi_closed = 1'b1;
      repeat (4) axi_edge();
      #(CORE_DRIVE);
      axi_closed = 1'b0;
    end
    sent = retx_count[800] + 1;
    after_core_release(!together);
    if (!together) wait_retx(800, int'(sent), 80);
    else begin
      write_config(ADDR_TICK, 32'd32);
      write_config(ADDR_RTO, 32'h0004_0100);
    end
    resolve_uncertain(port, 1, 1.0e30, 0.0, 1.0e30, 1'b1);
    for (int p = 0; p < 4; p++) send_in_order(p, 100 + p, 6, 1);
    drain(100);
    if (counters) check_counters();
  endtask

  // axi_rst_n at its minimum length, asserted `write_cycles` core cycles into a register write
  task automatic axi_minimum(input int write_cycles);
    axi_edge();
    #(CORE_DRIVE);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_REORDER;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd50 + write_cycles;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    cycles(write_cycles);
    #(0.2);
    axi_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    cycles(3);
    axi_closed = 1'b1;
    hold_reset(16, 0, 4'h0);
    axi_rst_n = 1'b1;
    model.reset_config();
    repeat (4) axi_edge();
    #(CORE_DRIVE);
    axi_closed = 1'b0;
    axi_bready = 1'b1;
    repeat (2) axi_edge();
    if (snap_bvalid) fail("write response pending after axi_rst_n");
    read_check(ADDR_REORDER, 32'd8, "(after axi_rst_n during a write)");

    // the core must see the reset value too: a gap of eight draws its NACK
    cycles(8);
    for (int j = 1; j <= 8; j++) send_psn(write_cycles % 4, 120 + 4 * write_cycles, j);
    send_psn(write_cycles % 4, 120 + 4 * write_cycles, 0, 1'b1);
    drain(100);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  // axi_rst_n at its minimum length, asserted `read_cycles` core cycles after a read address was taken: in
  // the first two the data is still on its way, in the next two it waits for its transfer. The response is
  // not owed, none may follow the reset, and the registers read their reset values.
  task automatic axi_read_minimum(input int read_cycles);
    write_config(ADDR_REORDER, 32'd60 + read_cycles);
    axi_edge();
    #(CORE_DRIVE);
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_REORDER;
    axi_rready = 1'b1;
    do axi_edge(); while (!snap_arready);
    #(CORE_DRIVE);
    axi_arvalid = 1'b0;
    cycles(read_cycles);
    #(0.2);
    axi_rst_n = 1'b0;
    cycles(3);
    axi_closed = 1'b1;
    hold_reset(16, 0, 4'h0);
    axi_rst_n = 1'b1;
    model.reset_config();
    repeat (4) axi_edge();
    #(CORE_DRIVE);
    axi_closed = 1'b0;
    repeat (4) begin
      axi_edge();
      if (snap_rvalid) fail($sformatf("read response after axi_rst_n cut off a read %0d cycles after its address",
                                      read_cycles));
    end
    read_check(ADDR_REORDER, 32'd8, "(after axi_rst_n during a read)");
    read_check(ADDR_RTO, 32'h0040_0406, "(after axi_rst_n during a read)");
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
  endtask

  // all resets together at their minimum lengths, then each alone, then all together again
  task automatic reset_minimum();
    fresh_start(1'b1);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    for (int p = 0; p < 4; p++) send_in_order(p, 100 + p, 20, 1);
    drain();
    check_counters();
    for (int port = 0; port < 4; port++) begin
      rx_minimum(port, 600 + port, 0.0);
      drain(200);
      resolve_uncertain(port, 1, 1.0e30, 0.0, 1.0e30, 1'b0);
      send_in_order(port, 100 + port, 6, 1);
    end
    drain();
    check_counters();
    axi_minimum(2);
    core_minimum(0, 650, 0.0, 1'b0, 1'b1);
    core_minimum(1, 651, 0.0, 1'b1, 1'b1);
  endtask

  // Each reset swept in steps shorter than a cycle of the clocks it names, over an event's way into the
  // core and its record's way back, and axi_rst_n over a register write. Port 0 is swept in steps of
  // 0.7 ns, the other ports in 1.5 ns, core_rst_n alone in 0.8 ns, and all resets together in 2.9 ns.
  task automatic reset_crossing();
    fresh_start(1'b0);
    write_config(ADDR_TICK, 32'd32);
    write_config(ADDR_RTO, 32'h0004_0100);
    for (int p = 0; p < 4; p++) send_in_order(p, 100 + p, 20, 1);
    drain();

    for (int k = 0; k < 40; k++) rx_minimum(0, 600 + k, 0.7 * k);
    drain(200);
    resolve_uncertain(0, 40, 1.0e30, 0.0, 1.0e30, 1'b0);
    check_counters();
    for (int port = 1; port < 4; port++) begin
      for (int k = 0; k < 16; k++) rx_minimum(port, 640 + 16 * (port - 1) + k, 1.5 * k);
      drain(200);
      resolve_uncertain(port, 16, 1.0e30, 0.0, 1.0e30, 1'b0);
    end
    check_counters();

    for (int k = 0; k < 28; k++) begin
      if (trace) $display("core reset sweep step %0d at cycle %0d", k, cycle);
      core_minimum(k % 4, 700 + k, 0.8 * k, 1'b0, k % 4 == 3);
    end
    for (int k = 0; k < 8; k++) core_minimum(k % 4, 730 + k, 2.9 * k, 1'b1, k % 4 == 3);

    for (int k = 0; k < 6; k++) axi_minimum(k);
    for (int k = 0; k < 4; k++) axi_read_minimum(k);
    for (int p = 0; p < 4; p++) send_in_order(p, 100 + p, 20, 3);
    drain();
    check_counters();
  endtask

  task automatic test_reset_sweep();
    reset_random();
    reset_minimum();
    reset_crossing();
  endtask

  // sustained workload and throughput figures

  // port p owns the connections with conn[5:4] == p; step i of its stream goes to bank (i + p) % 4,
  // so the four ports meet in no bank at the MAC rate
  function automatic int owned_conn(int port, int step);
    int group;
    group = step / 4;
    return ((group / 4) % 16) * 64 + port * 16 + (group % 4) * 4 + (step + port) % 4;
  endfunction

  // least-squares slope of a train of times against its index, in core cycles per step
  function automatic real train_slope(realtime times [$]);
    real count;
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    count = times.size();
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    foreach (times[i]) begin
      sum_x += i;
      sum_y += times[i];
      sum_xx += i * i;
      sum_xy += i * times[i];
    end
    return (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x) / core_period;
  endfunction

  // record times of one connection on one port, in order, from the logs
  function automatic void records_in_order(input int port, input int conn, output realtime times [$]);
    times.delete();
    foreach (tx_word_q[port][i])
      if (tx_word_q[port][i][REC_CONN_HI:REC_CONN_LO] == conn) times.push_back(tx_time_q[port][i]);
  endfunction

  function automatic void launches_in_order(input int port, input int conn, output realtime times [$]);
    times.delete();
    foreach (launch_word_q[port][i])
      if (launch_word_q[port][i][EV_CONN_HI:EV_CONN_LO] == conn) times.push_back(launch_time_q[port][i]);
  endfunction

  task automatic workload_sustained(output real mac_rate);
    int conn;
    longint start_cycle;
    longint start_sent;
    longint busy_cycles;
    longint sent;
    int group;

    // four arms for each of 224 connections, whose records the last round and the cancel phase
    // acknowledge; an arm every other cycle leaves each bank room for its packet events at the MAC rate
    fork
      for (int c = 0; c < 224; c++)
        for (int k = 0; k < 4; k++) begin
          arm(c, 24'd500 + 24'(k), (c >> 4) % 4, 0);
          cycles(2);
        end
    join_none

    // three rounds of packet events and one of ACK events over 1,024 connections
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++) begin
        conn = owned_conn(p, i);
        mac_push(p, data_word(conn, 24'd0, i % 8 == 7));
      end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++) begin
        conn = owned_conn(p, i);
        mac_push(p, data_word(conn, 24'd2, i % 5 == 0));
      end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++) begin
        conn = owned_conn(p, i);
        mac_push(p, data_word(conn, 24'd1, i % 3 == 0));
        next_psn[conn] = 24'd3;
      end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++) begin
        conn = owned_conn(p, i);
        mac_push(p, ack_word(conn, 24'd501, 16 + p, i % 16 == 0 ? 300 + i : 0));
      end

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    start_sent = 0;
    for (int p = 0; p < 4; p++) start_sent += mac_sent[p];
    busy_cycles = 0;
    while (!mac_idle()) begin
      cycles(1);
      busy_cycles++;
    end
    sent = -start_sent;
    for (int p = 0; p < 4; p++) sent += mac_sent[p];
    mac_rate = real'(sent) / 4.0 / real'(busy_cycles);
    drain(300);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("sustained phase: %0d events over 1,024 connections and 896 arms in %0d cycles", sent,
             cycle - start_cycle);
    check_counters();
  endtask

  // Builds a backlog in every port's FIFO with four ports in bank 0, then sends each port's events to a
  // bank of its own. The rate counts the port's own-bank events taken while they waited in the FIFO,
  // after the last conflicting event has left every port.
  task automatic workload_port_rate(output real lowest);
    int conn [4];
    realtime idle_latency [4];
    realtime launches [$];
    realtime records [$];
    realtime blocker_records [$];
    realtime window [$];
    realtime conflict_end;
    realtime window_open;
    realtime latency;
    realtime latency_low;
    realtime latency_high;
    realtime bank_latency [4];
    real rate;
    real low;
    real high;
    int first_index;
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) conn[p] = 900 + p;

    // Latency of events that wait for nothing, from rx_event to tx_record, with each port in its own
    // bank every round. It cannot show the FIFO exit itself, but every bank must give the same latency
    // within the phases of the two crossings and the frame (one rx_fclk and two core_clk periods).
    tx_logging = 1'b1;
    launch_logging = 1'b1;
    clear_logs();
    for (int k = 0; k < 12; k++) begin
      for (int p = 0; p < 4; p++) send_in_order(p, 928 + 4 * p + (k + p) % 4, 1, 1);
      mac_wait();
      cycles(40 + k);
    end
    drain(100);
    latency_low = 1.0e9;
    latency_high = 0.0;
    for (int b = 0; b < 4; b++) bank_latency[b] = 0.0;
    for (int p = 0; p < 4; p++) begin
      idle_latency[p] = 0;
      for (int b = 0; b < 4; b++) begin
        launches_in_order(p, 928 + 4 * p + b, launches);
        records_in_order(p, 928 + 4 * p + b, records);
        if (records.size() != 3 || launches.size() != 3) begin
          fail($sformatf("bench: port %0d bank %0d calibration records do not pair", p, b));
          continue;
        end
        foreach (records[i]) begin
          latency = records[i] - launches[i];
          bank_latency[b] += latency / 12.0;
          if (latency > idle_latency[p]) idle_latency[p] = latency;
          if (latency > latency_high) latency_high = latency;
          if (latency < latency_low) latency_low = latency;
        end
      end
    end
    $display("isolated events: rx_event to tx_record %0.3f to %0.3f ns, bank means %0.3f %0.3f %0.3f %0.3f ns",
             latency_low, latency_high, bank_latency[0], bank_latency[1], bank_latency[2], bank_latency[3]);
    if (latency_high - latency_low > rx_period[0] + 2 * core_period + 0.01)
      fail($sformatf("isolated events spread over %0.3f ns, beyond the crossing and frame phases",
                     latency_high - latency_low));
    for (int b = 0; b < 4; b++)
      if (bank_latency[b] > (bank_latency[0] + bank_latency[1] + bank_latency[2] + bank_latency[3]) / 4.0 + 0.9)
        fail($sformatf("bank %0d is slower than the others for events that wait for nothing", b));

    // conflicting backlog, then every port in its own bank
    clear_logs();
    blockers(0, 10);
    for (int p = 0; p < 4; p++) send_in_order(p, conn[p], 40, 1);
    drain(200);
    conflict_end = 0;
    for (int p = 0; p < 4; p++) begin
      records_in_order(p, blocker_conn(0), blocker_records);
      if (blocker_records.size() != 10) fail($sformatf("bench: port %0d lost a conflicting event", p));
      if (blocker_records[$] > conflict_end) conflict_end = blocker_records[$];
    end
    for (int p = 0; p < 4; p++) begin
      launches_in_order(p, conn[p], launches);
      records_in_order(p, conn[p], records);
      // records that left one rx_fclk cycle apart may have queued in the record FIFO (the first event
      // of the connection also displaces a coalescing entry), so the window opens at the first gap in
      // the port's records after the conflict and after that event
      window_open = 1.0e30;
      foreach (tx_time_q[p][i])
        if (i > 0 && window_open > 1.0e29 && tx_time_q[p][i] > conflict_end && tx_time_q[p][i - 1] >= records[0] &&
            tx_time_q[p][i] - tx_time_q[p][i - 1] > rx_period[p] + 0.01)
          window_open = tx_time_q[p][i];
      window.delete();
      first_index = -1;
      foreach (records[i])
        if (records[i] >= window_open && records[i] - launches[i] > idle_latency[p] + 1.0) begin
          if (first_index < 0) first_index = i;
          window.push_back(records[i]);
        end
      if (window.size() < 8) begin
        fail($sformatf("bench: port %0d had no backlog after the conflict (%0d events waited)", p, window.size()));
        continue;
      end
      rate = 1.0 / train_slope(window);

      // back-to-back events of one connection never stall: the waiting ones leave one every two cycles
      train_fit(p, conn[p], first_index, window.size(), 2, low, high);
      if (low > high) begin
        if (trace) foreach (window[i]) $display("  record %0d at %0.3f ns", first_index + i, window[i]);
        fail($sformatf("port %0d: back-to-back events of conn %0d stalled in the bank", p, conn[p]));
      end
      $display("port %0d: %0d events taken from a backlog in a bank of its own, %0.3f events per cycle", p,
               window.size(), rate);
      if (rate < lowest) lowest = rate;
    end
    tx_logging = 1'b0;
    launch_logging = 1'b0;
  endtask

  // Two ports with a backlog send only ACK events to one bank. The backlog is built in another bank,
  // and each port's ACK events sit between its last conflicting packet events there and a train of
  // markers in an idle bank of the port's own, so the measured bank sees no frame work. The conflicting
  // events leave one every eight cycles and the markers one every two, and fitting each train to the
  // rx_fclk grid places its build time within a fraction of a core cycle, so the delay between the two
  // trains is known in whole cycles. The time of the ACK events is the difference between a long and a
  // short train behind identical markers.
  task automatic cancel_trial(input int bank, input int pair [2], input int count, input logic [23:0] psn,
                              output int delay [2]);
    localparam int BLOCKERS = 12;
    localparam int FITTED = 10;
    localparam int MARKERS = 7;
    int other;
    int marker_bank [2];
    int marker_first;
    int conflicting;
    int markers;
    real blocker_low;
    real blocker_high;
    real marker_low;
    real marker_high;
    real span_low;
    real span_high;
    other = (bank + 2) % 4;
    marker_bank[0] = other;
    marker_bank[1] = (bank + 1) % 4;
    clear_logs();
    blockers(other, BLOCKERS);
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < count; i++) ack_event(pair[s], bank + 4 * (s * 32 + i), psn);
      repeat (MARKERS) mac_push(pair[s], data_word(blocker_conn(marker_bank[s]), 24'hFF_FFFF, 1'b1));
    end
    drain(120);
    for (int s = 0; s < 2; s++) begin
      delay[s] = 0;
      marker_first = s == 0 ? BLOCKERS : 0;
      conflicting = records_of(pair[s], blocker_conn(other)) - (s == 0 ? MARKERS : 0);
      markers = records_of(pair[s], blocker_conn(marker_bank[s])) - marker_first;
      if (conflicting != BLOCKERS || markers != MARKERS) begin
        fail($sformatf("bench: bank %0d port %0d gave %0d conflicting and %0d marker records", bank, pair[s],
                       conflicting, markers));
        continue;
      end

      // build times of the last conflicting events and of the markers
      train_fit(pair[s], blocker_conn(other), BLOCKERS - FITTED, FITTED, 8, blocker_low, blocker_high);
      train_fit(pair[s], blocker_conn(marker_bank[s]), marker_first, MARKERS, 2, marker_low, marker_high);
      if (blocker_low > blocker_high || marker_low > marker_high) begin
        fail($sformatf("bench: bank %0d port %0d: the conflicting events or the markers left off their spacing",
                       bank, pair[s]));
        continue;
      end

      // whole cycles between the trains
      span_low = (marker_low - blocker_high) / core_period;
      span_high = (marker_high - blocker_low) / core_period;
      delay[s] = int'((span_low + span_high) / 2.0);
      if (span_high - span_low >= 1.0 || real'(delay[s]) < span_low || real'(delay[s]) > span_high)
        fail($sformatf("bench: bank %0d port %0d: marker delay of %0.3f to %0.3f cycles is not one whole cycle",
                       bank, pair[s], span_low, span_high));
    end
  endtask

  task automatic workload_cancel_rate(output real lowest);
    localparam int LONG = 24;
    localparam int SHORT = 4;
    localparam int TRIALS = 3;
    int pair [2];
    int long_delay [2];
    int short_delay [2];
    int taken [2];
    int waited [2];
    real rate;
    lowest = 1.0e9;

    // the records of the sustained phase keep PSNs 501 to 503 live, and each long train clears one more
    tx_logging = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        taken[s] = 0;
        waited[s] = 0;
      end
      for (int t = 0; t < TRIALS; t++) begin
        pair[0] = b;
        pair[1] = (b + 1 + t) % 4;
        cancel_trial(b, pair, LONG, 24'd502 + 24'(t), long_delay);
        cancel_trial(b, pair, SHORT, 24'd502 + 24'(t), short_delay);
        for (int s = 0; s < 2; s++) begin
          taken[s] += LONG - SHORT;
          waited[s] += long_delay[s] - short_delay[s];
        end
      end
      if (waited[0] <= 0 || waited[1] <= 0) begin
        fail($sformatf("bench: bank %0d: long ACK trains took no longer than short ones", b));
        continue;
      end
      // The two trains run side by side, so the bank's time is the mean of the ports' times. Which port
      // takes the first and the last ACK event moves a cycle from one port's time to the other's.
      rate = real'(taken[0] + taken[1]) / (real'(waited[0] + waited[1]) / 2.0);
      $display("bank %0d: two ports take %0d and %0d ACK events in %0d and %0d cycles, %0.3f masked cancels a cycle",
               b, taken[0], taken[1], waited[0], waited[1], rate);
      if (rate < lowest) lowest = rate;
    end
    tx_logging = 1'b0;
    check_counters();
  endtask

  task automatic test_workload();
    real mac_rate;
    real port_rate;
    real cancel_rate;
    start_up(1'b0);
    workload_sustained(mac_rate);
    workload_port_rate(port_rate);
    workload_cancel_rate(cancel_rate);

    // timeouts of the paths sampled in the sustained phase, in every bank, with a TICK above 255
    write_config(ADDR_TICK, 32'd300);
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        arm(960 + 4 * p + b, 24'd7000, p, 16 + p);
        ack_watch[960 + 4 * p + b] = 1'b1;
      end
    send_wait();
    for (int c = 960; c < 976; c++) wait_retx(c, 1, 80);
    $display("FIGURE port_event_rate %0.3f", port_rate);
    $display("FIGURE bank_cancel_rate %0.3f", cancel_rate);
    $display("FIGURE mac_event_rate %0.3f", mac_rate);
  endtask

  // counterexamples of the pipeline and message models

  function automatic int retx_list(input int conn, output longint seen [$], output logic [63:0] words [$]);
    seen.delete();
    words.delete();
    foreach (unmodelled_retx_q[i])
      if (unmodelled_retx_q[i][RETX_CONN_HI:RETX_CONN_LO] == conn) begin
        seen.push_back(unmodelled_cycle_q[i]);
        words.push_back(unmodelled_retx_q[i]);
      end
    return seen.size();
  endfunction

  // expects exactly `count` retransmits of conn, the first of `psn` with retry 1 and after `earliest`
  task automatic expect_retx(input int conn, input int count, input logic [23:0] psn, input longint earliest,
                             input string what);
    longint seen [$];
    logic [63:0] words [$];
    if (retx_list(conn, seen, words) != count) begin
      fail($sformatf("%s: conn %0d retransmitted %0d times, expected %0d", what, conn, seen.size(), count));
      return;
    end
    if (count == 0) return;
    if (words[0][RETX_PSN_HI:RETX_PSN_LO] != psn || words[0][RETX_RETRY_HI:RETX_RETRY_LO] != 1)
      fail($sformatf("%s: conn %0d retransmitted psn %06h retry %0d, expected psn %06h retry 1", what, conn,
                     words[0][RETX_PSN_HI:RETX_PSN_LO], words[0][RETX_RETRY_HI:RETX_RETRY_LO], psn));
    if (seen[0] < earliest)
      fail($sformatf("%s: conn %0d retransmitted at cycle %0d, before its deadline at cycle %0d", what, conn,
                     seen[0], earliest));
  endtask

  task automatic wait_retx_valid(input int conn, input int limit_ticks);
    longint start;
    start = cycle;
    while (!(snap_retx_valid === 1'b1 && snap_retx_data[RETX_CONN_HI:RETX_CONN_LO] == conn)) begin
      cycles(1);
      if (cycle - start > limit_ticks * model.tick_cycles()) begin
        fail($sformatf("no retransmit request of conn %0d within %0d ticks", conn, limit_ticks));
        return;
      end
    end
  endtask

  // Each bank gets a record whose request is held, so the bank serves no further expiry. The bank
  // whose request reaches the te_retx output register gets a second one, so that it is held even by
  // a design that lets the output register free it. The connections are then opened, so their
  // restarted records stay out of the expiry queue, which stops the wheel when full.
  task automatic hold_banks(input int first);
    longint start;
    int free_bank;
    retx_hold = 1'b1;
    for (int c = first; c < first + 8; c++) model.unmodelled[c] = 1'b1;
    for (int b = 0; b < 4; b++) arm(first + b, 24'd0, 0, 1);
    send_wait();
    start = cycle;
    while (!(snap_retx_valid === 1'b1 && snap_retx_data[RETX_CONN_HI:RETX_CONN_LO] - first < 4)) begin
      cycles(1);
      if (cycle - start > 10 * model.tick_cycles()) begin
        fail("no held retransmit request within 10 ticks");
        break;
      end
    end
    free_bank = snap_retx_data[RETX_CONN_HI:RETX_CONN_LO] - first;
    arm(first + 4 + free_bank, 24'd0, 0, 1);
    send_wait();
    ticks(8);
    for (int c = first; c < first + 8; c++) open_conn(c, 24'd1);
    send_wait();
  endtask

  task automatic test_races();
    longint start;
    longint moved [CONNS];
    logic [31:0] refused;
    logic [31:0] refused_before [4];
    logic [31:0] data;
    int conn;
    wheel_setup();

    // IMPLIED_ACK: an arm one span ahead retires the PSNs behind p - 31 and re-bases to the lowest
    // one still live, instead of being refused and leaving p untimed
    model.unmodelled[300] = 1'b1;
    axi_read(bank_counter_address(0, BC_ARM_REFUSED), refused);
    arm(300, 24'd100, 0, 1);
    arm(300, 24'd101, 0, 1);
    send_wait();
    cycles(20);
    arm(300, 24'd132, 0, 2);
    send_wait();
    moved[300] = cycle;
    ack_watch[300] = 1'b1;
    start = cycle;
    while (retx_count[300] == 0 && cycle - start < 30 * 32) cycles(1);
    expect_retx(300, 1, 24'd101, moved[300] + 12 * 32, "arm one span ahead");
    axi_read(bank_counter_address(0, BC_ARM_REFUSED), data);
    if (data != refused) fail("arm one span ahead of a lagging record was refused");
    model.bank_counter[0][BC_ARM_REFUSED] = data;
    drain(4 * 32);
    retire_unmodelled(300, 1, 1);

    // PROBE_ACKED, the block's side: a record whose ACK events were all lost keeps asking for its base
    // with a rising retry count, and the ACK event that answers the transport's probe ends it
    arm(304, 24'd200, 0, 1);
    arm(304, 24'd201, 0, 1);
    wait_retx(304, 2, 30);
    ack_watch[304] = 1'b1;
    wait_retx(304, 3, 30);
    drain(12 * 32);
    check_counters();

    // OPEN_AHEAD, the block's side: a request waiting on te_retx across an open stays as it was, and
    // the new use starts with no record and a retry count of 0
    model.unmodelled[308] = 1'b1;
    retx_hold = 1'b1;
    arm(308, 24'd0, 0, 1);
    arm(308, 24'd1, 0, 1);
    send_wait();
    wait_retx_valid(308, 20);
    ack_event(1, 308, 24'd2);
    mac_wait();
    open_conn(308, 24'd2);
    send_wait();
    cycles(60);
    retx_hold = 1'b0;
    ticks(12);
    expect_retx(308, 1, 24'd0, 0, "request across an open");
    arm(308, 24'd2, 0, 1);
    send_wait();
    moved[308] = cycle;
    ack_watch[308] = 1'b1;
    start = cycle;
    while (retx_count[308] < 2 && cycle - start < 20 * 32) cycles(1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    if (retx_count[308] != 2) fail("new use of a reopened connection was not timed");
    drain(4 * 32);
    retire_unmodelled(308, 1, 1);
    check_counters();

    // EXPIRY_CHECKS_SLOT and ONE_EXPIRY: expiries wait behind held requests while an arm moves one
    // record and an open ends another; neither stale expiry may act, and two due records of one bank
    // give one request each
    hold_banks(320);
    cycles(2 * 32);
    for (int b = 0; b < 2; b++) begin
      model.unmodelled[328 + b] = 1'b1;
      model.unmodelled[332 + b] = 1'b1;
      arm(328 + b, 24'd300, 0, 1);
      arm(328 + b, 24'd301, 0, 1);
      arm(332 + b, 24'd400, 0, 1);
    end
    model.unmodelled[336] = 1'b1;
    arm(336, 24'd500, 0, 1);
    send_wait();
    for (int b = 0; b < 2; b++) ack_event(b, 328 + b, 24'd301);
    mac_wait();
    ticks(10);
    for (int b = 0; b < 2; b++) begin
      arm(328 + b, 24'd332, 0, 2);
      send_wait();
      moved[328 + b] = cycle;
      open_conn(332 + b, 24'd1000);
    end
    send_wait();
    cycles(20);
    retx_hold = 1'b0;
    for (int b = 0; b < 2; b++) ack_watch[328 + b] = 1'b1;
    ack_watch[336] = 1'b1;
    ticks(16);
    for (int b = 0; b < 2; b++) begin
      expect_retx(328 + b, 1, 24'd301, moved[328 + b] + 12 * 32, "expiry queued before its record moved");
      expect_retx(332 + b, 0, 24'd0, 0, "expiry queued before its record was ended");
    end
    expect_retx(336, 1, 24'd500, 0, "second due record behind a held request");
    drain(4 * 32);
    retire_unmodelled(320, 20, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    check_counters();

    // QUEUED_SLOT_BUSY: a record moved by an arm whose only slot in range is its own queued one must
    // not land there. Each move comes in the tick after its slot was passed. One record a bank and
    // round, because a waiting move holds up the bank's next one, and four rounds a growing number of
    // ticks apart, so that the slots differ in their low bits.
    for (int round = 0; round < 4; round++) begin
      ticks(round + 1);
      hold_banks(340 + 12 * round);
      cycles(2 * 32);
      start = cycle;
      for (int b = 0; b < 4; b++) begin
        model.unmodelled[348 + 12 * round + b] = 1'b1;
        wait_cycle(start + 8 * b);
        arm(348 + 12 * round + b, 24'd400, 0, 1);
      end
      send_wait();
      for (int b = 0; b < 4; b++) ack_event(b, 348 + 12 * round + b, 24'd401);
      mac_wait();
      write_config(ADDR_RTO, 32'h0004_FF00);
      for (int b = 0; b < 4; b++) begin
        wait_cycle(start + 8 * b + 7 * 32);
        arm(348 + 12 * round + b, 24'd410, 0, 1);
      end
      send_wait();
      cycles(2 * 32);
      retx_hold = 1'b0;
      ticks(20);
      for (int b = 0; b < 4; b++)
        expect_retx(348 + 12 * round + b, 0, 24'd0, 0, "record moved onto its own queued slot");
      write_config(ADDR_RTO, 32'h0004_0100);
      retire_unmodelled(340 + 12 * round, 12, 1);
      unmodelled_retx_q.delete();
      unmodelled_cycle_q.delete();
    end
    check_counters();

    // ACK_WRITE_GAP: an ACK event of one entry swept across an arm of another entry in the same bank,
    // so that some pairs meet on the wheel's write port; the ACK must clear its record and the arm
    // must write its own
    for (int k = 0; k < 32; k++) begin
      arm(360 + 8 * k, 24'd700, 0, 2);
      send_wait();
      cycles(60);
      ack_event(0, 360 + 8 * k, 24'd732);
      cycles(k);
      arm(364 + 8 * k, 24'd800, 0, 1);
      ack_watch[364 + 8 * k] = 1'b1;
      send_wait();
      mac_wait();
      cycles(30);
    end
    for (int k = 0; k < 32; k++) wait_retx(364 + 8 * k, 1, 40);
    drain(14 * 32);
    check_counters();

    // QUEUE_ONCE: an expiry that waits a whole revolution behind a held request must not be queued a
    // second time. The four banks' records are a tick apart, so one of them is released in the tick
    // after its slot comes round again, when a restart of 255 ticks lands back in that slot. Nothing
    // acknowledges them, because a cleared mask would hide a second expiry.
    hold_banks(620);
    cycles(2 * 32);
    start = cycle;
    for (int b = 0; b < 4; b++) begin
      model.unmodelled[628 + b] = 1'b1;
      wait_cycle(start + 32 * b);
      arm(628 + b, 24'd600, 0, 1);
    end
    send_wait();
    write_config(ADDR_RTO, 32'h00FF_0100);
    wait_cycle(start + 263 * 32 + 40);
    retx_hold = 1'b0;
    ticks(40);
    for (int b = 0; b < 4; b++) begin
      expect_retx(628 + b, 1, 24'd600, 0, "expiry that waited a revolution");
    end
    write_config(ADDR_RTO, 32'h0004_0100);
    retire_unmodelled(620, 12, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    check_counters();

    // ARM_BUFFER_TIMEOUT: with RTO_MIN at 255 a new record can only take the slot just passed, so arms
    // of one bank wait a tick each and the send path's buffer for the bank fills up. Ten arms a bank on
    // the 255-tick path, then one on a path with no sample (RESTART, 4 ticks): each arm keeps its own
    // timeout, so only the last one is asked for within 40 ticks.
    write_config(ADDR_RTO, 32'h0004_FF00);
    for (int c = 912; c < 956; c++) model.unmodelled[c] = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 10; i++) arm(912 + 4 * i + b, 24'd100, 0, 1);
      arm(952 + b, 24'd100, 0, 20);
      ack_watch[952 + b] = 1'b1;
      send_wait();
      // Each bank's buffer is left to drain before the next bank's arms come, because their look-ups
      // would otherwise pass through the buffer's timeout register while its last two entries wait.
      ticks(12);
    end
    ticks(30);
    for (int c = 912; c < 952; c++) expect_retx(c, 0, 24'd0, 0, "255-tick arm behind a full arm buffer");
    for (int b = 0; b < 4; b++) expect_retx(952 + b, 1, 24'd100, 0, "4-tick arm behind 255-tick arms");
    retire_unmodelled(912, 44, 1);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    write_config(ADDR_RTO, 32'h0004_0100);
    check_counters();

    // QUEUED_SLOT_PARITY: a move onto its own slot, for both parities of that slot and for each of the
    // four entries of every bank's expiry queue. Each round holds every bank with one request and then
    // gives five records of the bank slots c - 3 to c + 1, ending the one in slot c at once. Now passes
    // them and stops at c + 2, because four wait in the expiry queue. A record created then with a
    // timeout of 254 ticks can only take slot c. An arm that moves it (254 ticks) may stay there, since its
    // own slot does not wait in the queue, and an arm that moves the record of slot c + 1 (255 ticks) must
    // wait, since its own slot does. Each move is followed by an arm behind its new base, which is refused
    // once the move is done, so ARM_REFUSED rises by exactly one in every bank while the requests are
    // held. The queue starts at entry 0 after the fresh start, and a round queues five slots a bank, so
    // the record of slot c + 1 waits in entry 0 in the first round and one entry further in each next one.
    wheel_setup();
    for (int round = 0; round < 4; round++) begin
      int first;
      first = 880 + 32 * round;
      for (int c = first; c < first + 32; c++) model.unmodelled[c] = 1'b1;
      retx_hold = 1'b1;
      write_config(ADDR_RTO, 32'h000A_0100);
      for (int b = 0; b < 4; b++) arm(first + b, 24'd0, 0, 1);
      send_wait();
      ticks(9);
      for (int b = 0; b < 4; b++) open_conn(first + b, 24'd1);
      send_wait();
      cycles(60);
      for (int i = 0; i < 5; i++)
        for (int b = 0; b < 4; b++) arm(first + 4 + 4 * i + b, 24'd100, 0, 20);
      send_wait();
      for (int b = 0; b < 4; b++) open_conn(first + 16 + b, 24'd0);
      for (int i = 0; i < 5; i++)
        for (int b = 0; b < 4; b++) if (i != 3) ack_event(b, first + 4 + 4 * i + b, 24'd101);
      send_wait();
      mac_wait();
      ticks(18);
      write_config(ADDR_RTO, 32'h000A_FE00);
      for (int b = 0; b < 4; b++) arm(first + 24 + b, 24'd200, 0, 1);
      send_wait();
      cycles(40);
      for (int b = 0; b < 4; b++) ack_event(b, first + 24 + b, 24'd201);
      mac_wait();
      cycles(40);
      for (int b = 0; b < 4; b++) axi_read(bank_counter_address(b, BC_ARM_REFUSED), refused_before[b]);
      for (int b = 0; b < 4; b++) begin
        arm(first + 24 + b, 24'd300, 0, 1);
        arm(first + 24 + b, 24'd299, 0, 1);
      end
      send_wait();
      cycles(20);
      write_config(ADDR_RTO, 32'h000A_FF00);
      for (int b = 0; b < 4; b++) begin
        arm(first + 20 + b, 24'd400, 0, 1);
        arm(first + 20 + b, 24'd399, 0, 1);
      end
      send_wait();
      cycles(100);
      for (int b = 0; b < 4; b++) begin
        axi_read(bank_counter_address(b, BC_ARM_REFUSED), data);
        if (data != refused_before[b] + 1)
          fail($sformatf("round %0d: bank %0d refused %0d arms while its moves waited, expected 1", round, b,
                         data - refused_before[b]));
      end
      retx_hold = 1'b0;
      ticks(20);
      for (int b = 0; b < 4; b++) begin
        axi_read(bank_counter_address(b, BC_ARM_REFUSED), data);
        if (data != refused_before[b] + 2)
          fail($sformatf("round %0d: bank %0d refused %0d arms after the requests were taken, expected 2", round,
                         b, data - refused_before[b]));
        model.bank_counter[b][BC_ARM_REFUSED] = data;
        expect_retx(first + b, 1, 24'd0, 0, "held request of a round");
      end
      for (int c = first + 4; c < first + 28; c++) expect_retx(c, 0, 24'd0, 0, "record moved onto or beside a queued slot");
      write_config(ADDR_RTO, 32'h0004_0100);
      retire_unmodelled(first, 32, 1);
      unmodelled_retx_q.delete();
      unmodelled_cycle_q.delete();
    end
    check_counters();

    // ARM_OWN_SLOT: with every slot of bank 1 full, an arm that moves a record (PSN 0 acknowledged, 1
    // live, 32 armed on a path of 4 ticks) finds only the record's own slot free in its range; it must
    // take it, or the bank's arm queue stops behind it for good
    write_config(ADDR_RTO, 32'h0001_0406);
    for (int i = 0; i < 256; i++) model.unmodelled[4 * i + 1] = 1'b1;
    for (int i = 0; i < 256; i++) arm(4 * i + 1, 24'd0, 0, 9);
    start = cycle;
    while (send_q.size() != 0 || send_pending) begin
      cycles(1);
      if (cycle - start > 400 * 32) begin
        fail("arms into a full wheel never completed");
        break;
      end
    end
    ack_event(0, 1023, 24'h0, 10, 8);
    arm(1, 24'd1, 0, 9);
    send_wait();
    ack_event(0, 1, 24'd1);
    mac_wait();
    cycles(250);
    start = cycle;
    arm(1, 24'd32, 0, 10);
    open_conn(9, 24'd0);
    for (int i = 3; i < 12; i++) arm(4 * i + 1, 24'd2, 0, 9);
    while (send_q.size() != 0 || send_pending) begin
      cycles(1);
      if (cycle - start > 40 * 32) begin
        fail("arm queue of a full bank stopped behind an arm that moves a record");
        break;
      end
    end
    send_wait();
    $display("arms behind a move in a full bank taken in %0d cycles", cycle - start);
    write_config(ADDR_RTO, 32'h0004_0100);
    retire_unmodelled(1, 256, 4);
    unmodelled_retx_q.delete();
    unmodelled_cycle_q.delete();
    check_counters();
  endtask

endmodule
