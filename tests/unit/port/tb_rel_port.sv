`timescale 1ps / 1ps

module tb_rel_port;

  import rel_pkg::*;

  localparam int CORE_HALF = 455;
  localparam int RX_HALF = 800;

  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    rx_fclk = 1'b0;
  logic                    rx_rst_n = 1'b0;
  logic [EVENT_BITS-1:0]   rx_event = '0;
  logic                    tx_fclk;
  logic [RECORD_BITS-1:0]  tx_record;
  logic [3:0]              scan_out;
  logic                    req_frame = 1'b0;
  logic                    req_valid;
  logic                    req_kind;
  logic [CONN_BITS-1:0]    req_conn;
  logic [PSN_BITS-1:0]     req_psn;
  logic                    req_ack_request;
  logic                    req_grant = 1'b0;
  logic                    ret_valid = 1'b0;
  logic [1:0]              ret_status = '0;
  logic                    ret_advanced = 1'b0;
  logic                    ret_ack_request = 1'b0;
  logic [CONN_BITS-1:0]    ret_conn = '0;
  logic [PSN_BITS-1:0]     ret_psn = '0;
  logic [PSN_BITS-1:0]     ret_expected = '0;
  logic [WINDOW-1:0]       ret_window = '0;
  logic                    rto_valid = 1'b0;
  logic [PATH_BITS-1:0]    rto_path = '0;
  logic [TIMEOUT_BITS-1:0] rto_timeout;
  logic [6:0]              cfg_reorder = 7'd8;
  logic [3:0]              cfg_coalesce = 4'd4;
  logic [3:0]              cfg_rto_shift = 4'd6;
  logic [7:0]              cfg_rto_min = 8'd4;
  logic [7:0]              cfg_restart = 8'd64;
  logic                    stat_fifo_drop;
  logic                    stat_bad_event;
  logic                    stat_nack;
  logic                    stat_ack;
  logic                    stat_record_drop;
  logic                    stat_fifo_open;

  always #CORE_HALF core_clk = !core_clk;
  always #RX_HALF rx_fclk = !rx_fclk;

  rel_port dut (
    .core_clk, .core_rst_n, .rx_fclk, .rx_rst_n, .rx_event, .tx_fclk, .tx_record,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'd0), .scan_out,
    .req_frame, .req_valid, .req_kind, .req_conn, .req_psn, .req_ack_request, .req_grant,
    .ret_valid, .ret_status, .ret_advanced, .ret_ack_request, .ret_conn, .ret_psn,
    .ret_expected, .ret_window, .rto_valid, .rto_path, .rto_timeout,
    .cfg_reorder, .cfg_coalesce, .cfg_rto_shift, .cfg_rto_min, .cfg_restart,
    .stat_fifo_drop, .stat_bad_event, .stat_nack, .stat_ack, .stat_record_drop, .stat_fifo_open
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // bank model: registered grant, packet events only in req_frame cycles
  logic grant_enable = 1'b1;
  int   grant_chance = 100;
  logic [35:0] request_seen [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_grant <= 1'b0;
      req_frame <= 1'b0;
    end else begin
      req_frame <= !req_frame;
      req_grant <= req_valid && !req_grant && grant_enable
                && (req_kind == REQ_ACK || req_frame)
                && ($urandom_range(99) < grant_chance);
      if (req_grant) begin
        request_seen.push_back({req_kind, req_ack_request, req_conn, req_psn});
      end
    end
  end

  // packet requests that first show up outside a req_frame cycle
  int   late_packets = 0;
  logic request_was_valid = 1'b0;
  logic req_grant_was = 1'b0;
  logic request_new;

  assign request_new = req_valid && (!request_was_valid || req_grant_was);

  always @(posedge core_clk) begin
    request_was_valid <= req_valid;
    req_grant_was <= req_grant;
    if (core_rst_n && request_new && req_kind == REQ_DATA && !req_frame) begin
      late_packets++;
    end
  end

  // event counters
  int bad_count = 0;
  int drop_count = 0;
  int nack_count = 0;
  int ack_count = 0;
  int record_drop_count = 0;

  always @(posedge core_clk) begin
    bad_count += int'(stat_bad_event);
    drop_count += int'(stat_fifo_drop);
    nack_count += int'(stat_nack);
    ack_count += int'(stat_ack);
    record_drop_count += int'(stat_record_drop);
  end

  int forward_error_count = 0;
  int forward_result_count = 0;

  always @(posedge core_clk) begin
    if (dut.u_path_table.issue_valid) begin
      forward_error_count += int'(dut.u_path_table.forward_error);
      forward_result_count += int'(dut.u_path_table.forward_result);
    end
  end

  // mac driver, one event in two rx_fclk cycles at most
  logic [35:0] request_expected [$];

  task automatic send_word(input logic [EVENT_BITS-1:0] word);
    @(negedge rx_fclk);
    rx_event = word;
    @(negedge rx_fclk);
    rx_event = '0;
  endtask

  function automatic logic [EVENT_BITS-1:0] event_word(input logic [1:0] kind, input int path,
      input int conn, input int psn, input int rtt, input logic ack_request);
    logic [EVENT_BITS-1:0] word;
    word = '0;
    word[EV_VALID] = 1'b1;
    word[EV_TYPE_HI:EV_TYPE_LO] = kind;
    word[EV_PATH_HI:EV_PATH_LO] = PATH_BITS'(path);
    word[EV_CONN_HI:EV_CONN_LO] = CONN_BITS'(conn);
    word[EV_PSN_HI:EV_PSN_LO] = PSN_BITS'(psn);
    word[EV_RTT_HI:EV_RTT_LO] = RTT_BITS'(rtt);
    word[EV_ACKREQ] = ack_request;
    word[EV_PARITY] = ^word[EV_PARITY-1:0];
    return word;
  endfunction

  // path table model
  int  model_smooth [128];
  int  model_variance [128];
  bit  model_seen [128];

  function automatic int clamp16(input int value);
    return value < 0 ? 0 : (value > 65535 ? 65535 : value);
  endfunction

  function automatic void model_update(input int path, input int rtt);
    int error;
    int magnitude;
    if (!model_seen[path]) begin
      model_smooth[path] = rtt;
      model_variance[path] = rtt >>> 1;
      model_seen[path] = 1'b1;
    end else begin
      error = rtt - model_smooth[path];
      magnitude = error < 0 ? -error : error;
      model_smooth[path] = clamp16(model_smooth[path] + (error >>> 3));
      model_variance[path] = clamp16(model_variance[path] + ((magnitude - model_variance[path]) >>> 2));
    end
  endfunction

  function automatic int model_timeout(input int path);
    int value;
    if (path >= PATHS || !model_seen[path]) begin
      return cfg_restart == 0 ? 1 : int'(cfg_restart);
    end
    value = (model_smooth[path] + 4 * model_variance[path]) >> cfg_rto_shift;
    value = value < int'(cfg_rto_min) ? int'(cfg_rto_min) : value;
    return value > 255 ? 255 : value;
  endfunction

  // events: good ones are expected as requests, rtt samples update the model
  task automatic send_event(input logic [1:0] kind, input int path, input int conn, input int psn,
      input int rtt, input logic ack_request);
    request_expected.push_back({kind[0], ack_request, CONN_BITS'(conn), PSN_BITS'(psn)});
    if (kind == EV_TYPE_ACK && rtt != 0) begin
      model_update(path, rtt);
    end
    send_word(event_word(kind, path, conn, psn, rtt, ack_request));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_requests(input string phase);
    if (request_seen.size() != request_expected.size()) begin
      fail($sformatf("%s: %0d requests, expected %0d", phase, request_seen.size(), request_expected.size()));
    end
    while (request_seen.size() != 0 && request_expected.size() != 0) begin
      if (request_seen[0] !== request_expected[0]) begin
        fail($sformatf("%s: request %h, expected %h", phase, request_seen[0], request_expected[0]));
      end
      void'(request_seen.pop_front());
      void'(request_expected.pop_front());
    end
    request_seen.delete();
    request_expected.delete();
  endtask

  // record model
  bit coalesce_valid [4];
  int coalesce_conn [4];
  int coalesce_expected [4];
  int coalesce_count [4];
  logic [RECORD_BITS-1:0] record_expected [$];
  logic [RECORD_BITS-1:0] record_seen [$];

  function automatic logic [RECORD_BITS-1:0] record_word(input logic kind, input int conn, input int psn);
    logic [RECORD_BITS-1:0] word;
    word = '0;
    word[REC_VALID] = 1'b1;
    word[REC_KIND] = kind;
    word[REC_CONN_HI:REC_CONN_LO] = CONN_BITS'(conn);
    word[REC_PSN_HI:REC_PSN_LO] = PSN_BITS'(psn);
    word[REC_PARITY] = ^word[RECORD_BITS-1:1];
    return word;
  endfunction

  function automatic void model_return(input int status, input bit advanced, input bit ack_request,
      input int conn, input int psn, input int expected, input logic [WINDOW-1:0] window);
    int  missing;
    int  index;
    int  limit;
    bit  hit;
    if (status == 0 && cfg_reorder != 0) begin
      missing = (psn - int'(cfg_reorder)) & 24'hFFFFFF;
      if (((missing - expected) & 24'hFFFFFF) < 128 && !window[missing & 127]) begin
        record_expected.push_back(record_word(REC_KIND_NACK, conn, missing));
      end
    end
    if (status == 1) begin
      record_expected.push_back(record_word(REC_KIND_ACK, conn, expected));
    end
    if (status == 0 && advanced) begin
      index = (conn >> 2) & 3;
      limit = cfg_coalesce == 0 ? 1 : int'(cfg_coalesce);
      hit = coalesce_valid[index] && coalesce_conn[index] == conn;
      if (hit) begin
        coalesce_count[index]++;
      end else begin
        if (coalesce_valid[index]) begin
          record_expected.push_back(record_word(REC_KIND_ACK, coalesce_conn[index], coalesce_expected[index]));
        end
        coalesce_valid[index] = 1'b1;
        coalesce_conn[index] = conn;
        coalesce_count[index] = 1;
      end
      coalesce_expected[index] = expected;
      if (coalesce_count[index] >= limit || ack_request) begin
        record_expected.push_back(record_word(REC_KIND_ACK, conn, expected));
        coalesce_valid[index] = 1'b0;
      end
    end
    if (status == 0 && !advanced && ack_request) begin
      record_expected.push_back(record_word(REC_KIND_ACK, conn, expected));
    end
  endfunction

  task automatic send_return(input int status, input bit advanced, input bit ack_request,
      input int conn, input int psn, input int expected, input logic [WINDOW-1:0] window);
    model_return(status, advanced, ack_request, conn, psn, expected, window);
    ret_valid <= 1'b1;
    ret_status <= 2'(status);
    ret_advanced <= advanced;
    ret_ack_request <= ack_request;
    ret_conn <= CONN_BITS'(conn);
    ret_psn <= PSN_BITS'(psn);
    ret_expected <= PSN_BITS'(expected);
    ret_window <= window;
    @(posedge core_clk);
    ret_valid <= 1'b0;
    @(posedge core_clk);
  endtask

  always @(negedge tx_fclk) begin
    if (tx_record[REC_VALID] === 1'b1) begin
      record_seen.push_back(tx_record);
    end
    if (core_rst_n && tx_record[REC_VALID] === 1'bx) begin
      fail("tx_record valid unknown");
    end
  end

  // records seen must be the model's in order, less the ones dropped at a full fifo
  task automatic check_records(input string phase, input int drops);
    int skipped;
    skipped = 0;
    for (int i = 0; i < record_seen.size(); i++) begin
      logic [RECORD_BITS-1:0] word;
      word = record_seen[i];
      if (^word !== 1'b0) begin
        fail($sformatf("%s: record %h has bad parity", phase, word));
      end
    end
    while (record_seen.size() != 0) begin
      if (record_expected.size() == 0) begin
        fail($sformatf("%s: unexpected record %h", phase, record_seen[0]));
        void'(record_seen.pop_front());
      end else if (record_seen[0] === record_expected[0]) begin
        void'(record_seen.pop_front());
        void'(record_expected.pop_front());
      end else begin
        skipped++;
        void'(record_expected.pop_front());
      end
    end
    skipped += record_expected.size();
    if (skipped != drops) begin
      fail($sformatf("%s: %0d records missing, %0d drops counted", phase, skipped, drops));
    end
    record_expected.delete();
  endtask

  task automatic count_kinds(output int nacks, output int acks);
    nacks = 0;
    acks = 0;
    for (int i = 0; i < record_expected.size(); i++) begin
      logic [RECORD_BITS-1:0] word;
      word = record_expected[i];
      nacks += int'(word[REC_KIND] == REC_KIND_NACK);
      acks += int'(word[REC_KIND] == REC_KIND_ACK);
    end
  endtask

  function automatic logic [WINDOW-1:0] random_window();
    logic [WINDOW-1:0] window;
    for (int i = 0; i < WINDOW; i += 32) begin
      window[i +: 32] = $urandom();
    end
    return window;
  endfunction

  // random return that keeps the bank's invariants
  task automatic random_return(input bit burst);
    int status;
    bit advanced;
    int conn;
    int expected;
    int psn;
    logic [WINDOW-1:0] window;
    status = burst ? 0 : $urandom_range(2);
    advanced = !burst && status == 0 && $urandom_range(1);
    conn = $urandom_range(15);
    expected = $urandom_range(2 ** 24 - 1);
    window = burst ? '0 : random_window();
    window[expected & 127] = 1'b0;
    if (status == 0 && !advanced) begin
      psn = (expected + $urandom_range(1, 127)) & 24'hFFFFFF;
      window[psn & 127] = 1'b1;
    end else if (status == 0) begin
      psn = (expected - $urandom_range(1, 128)) & 24'hFFFFFF;
    end else begin
      psn = $urandom_range(2 ** 24 - 1);
    end
    send_return(status, advanced, burst || $urandom_range(3) == 0, conn, psn, expected, window);
  endtask

  // look-ups of every path, pipelined one a cycle, over several settings
  task automatic check_timeouts(input string phase);
    int expected [$];
    int shifts [6] = '{2, 7, 8, 9, 10, 6};
    for (int setting = 0; setting < 12; setting++) begin
      cfg_rto_shift = 4'(shifts[setting % 6]);
      cfg_rto_min = setting < 6 ? 8'd200 : 8'd4;
      wait_core(4);
      lookup_all(phase);
    end
  endtask

  task automatic lookup_all(input string phase);
    int expected [$];
    for (int path = 0; path < 128 + 3; path++) begin
      @(posedge core_clk);
      if (path < 128) begin
        rto_valid <= 1'b1;
        rto_path <= PATH_BITS'(path);
        expected.push_back(model_timeout(path));
      end else begin
        rto_valid <= 1'b0;
      end
      if (path >= 3) begin
        if (int'(rto_timeout) != expected[0]) begin
          fail($sformatf("%s: path %0d timeout %0d, expected %0d", phase, path - 3, rto_timeout, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
  endtask

  initial begin
    int accepted;
    int pops;
    int busy;
    int sent;
    int nacks;
    int acks;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // reset
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    wait_core(20);
    if (stat_fifo_open !== 1'b1) begin
      fail("event fifo not open after reset");
    end
    if (req_valid !== 1'b0 || tx_record[REC_VALID] !== 1'b0 || rto_timeout !== 8'd0) begin
      fail("outputs not idle after reset");
    end

    // packet and ack events with random grant delays
    grant_chance = 70;
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(1)) begin
        send_event(EV_TYPE_DATA, $urandom_range(PATHS - 1), $urandom_range(1023), $urandom(), 0,
                   $urandom_range(1));
      end else begin
        send_event(EV_TYPE_ACK, $urandom_range(3), $urandom_range(1023), $urandom(),
                   $urandom_range(3) == 0 ? 0 : $urandom_range(1, 6000), 1'b0);
      end
    end
    wait_core(200);
    check_requests("mixed events");
    check_timeouts("mixed events");

    // bad events are dropped and counted
    grant_chance = 100;
    bad_count = 0;
    send_word(event_word(EV_TYPE_DATA, 1, 5, 7, 0, 1'b0) ^ (72'd1 << 3));
    send_word(event_word(2'd2, 1, 5, 7, 0, 1'b0));
    send_word(event_word(2'd3, 1, 5, 7, 0, 1'b0));
    send_word(event_word(EV_TYPE_DATA, PATHS, 5, 7, 0, 1'b0));
    send_word(event_word(EV_TYPE_DATA, 1, 5, 7, 9, 1'b0));
    send_word(event_word(EV_TYPE_ACK, 1, 5, 7, 9, 1'b1));
    send_word(event_word(EV_TYPE_DATA, 1, 5, 7, 0, 1'b0) | (72'd1 << 9));
    send_word(event_word(EV_TYPE_ACK, 1, 5, 7, 0, 1'b0) ^ (72'd1 << EV_PARITY));
    send_event(EV_TYPE_DATA, PATHS - 1, 6, 8, 0, 1'b1);
    wait_core(40);
    if (bad_count != 8) begin
      fail($sformatf("bad events: %0d counted, expected 8", bad_count));
    end
    check_requests("bad events");

    // light traffic: every packet reaches req_valid in a req_frame cycle
    late_packets = 0;
    for (int i = 0; i < 12; i++) begin
      send_event(EV_TYPE_DATA, 3, 100 + i, i, 0, 1'b0);
      repeat ($urandom_range(3)) @(negedge rx_fclk);
    end
    wait_core(40);
    check_requests("light traffic");
    if (late_packets != 0) begin
      fail($sformatf("%0d packet requests outside a req_frame cycle", late_packets));
    end

    // backlog, then drain with every request granted at its first try
    grant_enable = 1'b0;
    drop_count = 0;
    sent = 30;
    for (int i = 0; i < sent; i++) begin
      send_event(EV_TYPE_DATA, 0, i, i, 0, 1'b0);
    end
    wait_core(10);
    accepted = EVENT_FIFO_DEPTH + 3;
    if (drop_count != sent - accepted) begin
      fail($sformatf("fifo drops: %0d counted, expected %0d", drop_count, sent - accepted));
    end
    repeat (sent - accepted) begin
      void'(request_expected.pop_back());
    end
    pops = 0;
    busy = 0;
    @(posedge core_clk);
    grant_enable <= 1'b1;

    // count from the first grant, when the backlog stops being held up
    do begin
      @(posedge core_clk);
    end while (!req_grant);
    do begin
      @(posedge core_clk);
      busy += int'(!dut.event_empty);
      pops += int'(dut.event_pop);
    end while (!dut.event_empty);
    $display("port event rate %0d / %0d", pops, busy);
    if (2 * pops < busy) begin
      fail($sformatf("drain rate %0d pops in %0d cycles, below 0.5", pops, busy));
    end
    wait_core(40);
    check_requests("backlog");

    // rtt samples of one path back to back, to exercise the forwarding
    for (int round = 0; round < 2; round++) begin
      grant_enable = 1'b0;
      grant_chance = round == 0 ? 100 : 60;
      for (int i = 0; i < 18; i++) begin
        send_event(EV_TYPE_ACK, i % 5 == 4 ? 9 : 8, i, i, $urandom_range(1, 65535 >> (4 * round)), 1'b0);
      end
      wait_core(4);
      grant_enable = 1'b1;
      wait_core(120);
    end
    check_requests("rtt bursts");
    check_timeouts("rtt bursts");
    $display("forwarded updates %0d from the error stage, %0d from the result stage", forward_error_count,
             forward_result_count);
    if (forward_error_count == 0 || forward_result_count == 0) begin
      fail("update forwarding not exercised");
    end

    // directed records
    nack_count = 0;
    ack_count = 0;
    send_return(1, 0, 0, 3, 500, 520, '0);
    send_return(0, 1, 0, 4, 99, 100, '0);
    send_return(0, 1, 0, 4, 100, 101, '0);
    send_return(0, 1, 0, 4, 101, 102, '0);
    send_return(0, 1, 0, 4, 102, 103, '0);
    send_return(0, 1, 0, 5, 200, 201, '0);
    send_return(0, 1, 0, 6, 300, 301, '0);
    send_return(0, 0, 0, 9, 311, 301, 128'd1 << (311 % 128));
    send_return(0, 0, 1, 9, 312, 301, (128'd1 << (312 % 128)) | (128'd1 << (304 % 128)));
    send_return(0, 0, 1, 9, 305, 301, 128'd1 << (305 % 128));
    send_return(0, 0, 0, 9, 2 ** 24 - 1 + 6, 2 ** 24 - 3, 128'd1 << 5);
    send_return(0, 1, 1, 13, 40, 41, '0);
    send_return(2, 0, 0, 13, 9000, 41, '0);
    wait_core(60);
    count_kinds(nacks, acks);
    if (nack_count != nacks || ack_count != acks || nacks != 2 || acks != 6) begin
      fail($sformatf("record counts: %0d nack, %0d ack, expected %0d and %0d", nack_count, ack_count, nacks, acks));
    end
    check_records("directed records", 0);

    // random returns, back to back, overflowing the record fifo
    cfg_coalesce = 4'd1;
    wait_core(4);
    record_drop_count = 0;
    nack_count = 0;
    ack_count = 0;
    for (int i = 0; i < 200; i++) begin
      random_return(i < 50);
    end
    wait_core(100);
    cfg_coalesce = 4'd3;
    wait_core(4);
    for (int i = 0; i < 200; i++) begin
      random_return(1'b0);
      wait_core($urandom_range(3));
    end
    wait_core(100);
    count_kinds(nacks, acks);
    if (nack_count != nacks || ack_count != acks) begin
      fail($sformatf("record counts: %0d nack, %0d ack, expected %0d and %0d", nack_count, ack_count, nacks, acks));
    end
    $display("record drops %0d", record_drop_count);
    if (record_drop_count == 0) begin
      fail("record fifo never overflowed");
    end
    check_records("random records", record_drop_count);

    // mac reset alone closes the fifos, which open again behind it
    @(negedge rx_fclk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_fclk);
    if (stat_fifo_open !== 1'b0) begin
      fail("event fifo open during rx reset");
    end
    rx_rst_n = 1'b1;
    wait_core(20);
    if (stat_fifo_open !== 1'b1) begin
      fail("event fifo not open after rx reset");
    end
    send_event(EV_TYPE_ACK, 2, 17, 1234, 777, 1'b0);
    send_return(1, 0, 0, 17, 5, 9, '0);
    wait_core(40);
    check_requests("after rx reset");
    check_records("after rx reset", 0);
    check_timeouts("after rx reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
