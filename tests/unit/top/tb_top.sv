`timescale 1ps / 1ps

module tb_top;
  import rel_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic [PORTS-1:0] rx_fclk = '0;

  always #455 core_clk = !core_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    // 1.6 ns and a little apart, so the ports stay asynchronous to each other
    always #(800 + 7 * p) rx_fclk[p] = !rx_fclk[p];
  end

  // stimulus
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic [PORTS-1:0][71:0] rx_event = '0;
  logic        te_send_valid = 1'b0;
  logic [63:0] te_send_data = '0;
  logic        te_retx_ready = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_rready = 1'b0;

  // observed
  logic        te_send_ready;
  logic        te_retx_valid;
  logic [63:0] te_retx_data;
  logic        axi_aclk;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [PORTS-1:0] tx_fclk;
  logic [PORTS-1:0][39:0] tx_record;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  rel_top u_top (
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic condition);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic check_value(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: 0x%0h, expected 0x%0h at %0t", what, seen, expected, $time);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // register port
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(posedge axi_aclk);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    do @(posedge axi_aclk); while (!(axi_awready && axi_wready));
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) begin
      @(posedge axi_aclk);
      #1;
    end
    check_value("write response", 64'(axi_bresp), 64'd0);
    @(posedge axi_aclk);
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(posedge axi_aclk);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(posedge axi_aclk); while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    waited = 0;
    while (!axi_rvalid && waited < 16) begin
      @(posedge axi_aclk);
      #1;
      waited++;
    end
    // axi_rvalid rises on the edge after the address edge, so the response is taken two edges after it
    check_value($sformatf("read response of %04h, edges after the address edge", address), 64'(waited), 64'd1);
    data = axi_rdata;
    check_value("read response", 64'(axi_rresp), 64'd0);
    @(posedge axi_aclk);
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    check_value(name, 64'(data), 64'(expected));
  endtask

  // transport
  task automatic send(input logic [1:0] kind, input logic [9:0] conn, input logic [23:0] psn,
                      input logic [1:0] port, input logic [6:0] path);
    @(posedge core_clk);
    #1;
    te_send_valid = 1'b1;
    te_send_data = {kind, conn, psn, port, path, 19'd0};
    do @(posedge core_clk); while (!te_send_ready);
    #1;
    te_send_valid = 1'b0;
  endtask

  logic [63:0] retx_seen [$];

  always @(posedge core_clk) begin
    if (te_retx_valid && te_retx_ready) begin
      retx_seen.push_back(te_retx_data);
    end
  end

  // the transport takes retransmit requests in about half the cycles
  logic [63:0] retx_held;
  logic        retx_waiting = 1'b0;

  always @(posedge core_clk) begin
    if (retx_waiting && te_retx_valid) begin
      check_value("te_retx_data held", te_retx_data, retx_held);
    end
    retx_waiting <= te_retx_valid && !te_retx_ready;
    retx_held <= te_retx_data;
    te_retx_ready <= #1 ($urandom_range(1) == 1);
  end

  // MAC side
  function automatic logic [71:0] event_word(input logic [1:0] kind, input logic [9:0] conn,
                                             input logic [23:0] psn, input logic [15:0] rtt,
                                             input logic ack_request);
    logic [71:0] word;
    word = '0;
    word[EV_VALID] = 1'b1;
    word[EV_TYPE_HI:EV_TYPE_LO] = kind;
    word[EV_PATH_HI:EV_PATH_LO] = 7'd3;
    word[EV_CONN_HI:EV_CONN_LO] = conn;
    word[EV_PSN_HI:EV_PSN_LO] = psn;
    word[EV_RTT_HI:EV_RTT_LO] = rtt;
    word[EV_ACKREQ] = ack_request;
    word[EV_PARITY] = ^word[EV_PARITY-1:0];
    return word;
  endfunction

  task automatic mac_event(input int port, input logic [71:0] word);
    @(negedge rx_fclk[port]);
    rx_event[port] = word;
    @(negedge rx_fclk[port]);
    rx_event[port] = '0;
    @(negedge rx_fclk[port]);
  endtask

  logic [39:0] records [PORTS][$];

  for (genvar p = 0; p < PORTS; p++) begin : g_record_monitor
    always @(negedge rx_fclk[p]) begin
      if (tx_record[p][REC_VALID] === 1'b1) begin
        records[p].push_back(tx_record[p]);
      end
    end
  end

  task automatic expect_record(input int port, input logic kind, input logic [9:0] conn, input logic [23:0] psn);
    logic [39:0] record;
    if (records[port].size() == 0) begin
      check($sformatf("record on port %0d", port), 1'b0);
    end else begin
      record = records[port].pop_front();
      check_value("record kind", 64'(record[REC_KIND]), 64'(kind));
      check_value("record conn", 64'(record[REC_CONN_HI:REC_CONN_LO]), 64'(conn));
      check_value("record psn", 64'(record[REC_PSN_HI:REC_PSN_LO]), 64'(psn));
      check_value("record parity", 64'(^record), 64'd0);
    end
  endtask

  // sequence
  int          cycles;
  logic [31:0] data;
  logic [63:0] retx;

  initial begin
    // core reset: the transport port is closed from the assertion on
    #1;
    check("te_send_ready low in reset", te_send_ready === 1'b0);
    check("te_retx_valid low in reset", te_retx_valid === 1'b0);
    core_cycles(20);
    rx_rst_n = '1;
    core_rst_n = 1'b1;

    // RAM clear
    cycles = 0;
    while (!te_send_ready && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    check("te_send_ready rises after the RAM clear", te_send_ready === 1'b1);
    check("te_send_ready low for the RAM clear", cycles >= 256);
    check("te_retx_valid low after reset", te_retx_valid === 1'b0);

    // register port reset: closed for 4 edges after the release
    core_cycles(4);
    @(negedge axi_aclk);
    axi_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge axi_aclk);
      check($sformatf("arready low at edge %0d after release", edge_count), axi_arready === 1'b0);
    end
    #1;
    check("arready high after 4 edges", axi_arready === 1'b1);

    // reset values
    expect_register("ID", 16'h0000, 32'h4E52_0001);
    expect_register("REORDER", 16'h0004, 32'd8);
    expect_register("COALESCE", 16'h0008, 32'd4);
    expect_register("TICK", 16'h000C, 32'd1024);
    expect_register("RTO", 16'h0010, 32'h0040_0406);
    expect_register("STATUS", 16'h0014, 32'h0000_0F01);
    expect_register("hole", 16'h0018, 32'd0);
    expect_register("hole in the port block", 16'h0114, 32'd0);
    expect_register("hole above the bank block", 16'h0300, 32'd0);

    // writes honour the strobes
    axi_write(16'h000C, 32'hFFFF_0010, 4'b0011);
    expect_register("TICK written", 16'h000C, 32'd16);
    axi_write(16'h0010, 32'h0002_FFFF, 4'b0100);
    expect_register("RTO restart written", 16'h0010, 32'h0002_0406);
    axi_write(16'h0000, 32'd0, 4'b1111);
    expect_register("ID is read-only", 16'h0000, 32'h4E52_0001);

    // open connection 5 at PSN 100, then four in-order packets on port 0
    send(SEND_KIND_OPEN, 10'd5, 24'd100, 2'd0, 7'd0);
    core_cycles(40);
    for (int k = 0; k < 4; k++) begin
      mac_event(0, event_word(EV_TYPE_DATA, 10'd5, 24'(100 + k), 16'd0, 1'b0));
    end
    core_cycles(100);
    check_value("one coalesced ACK", 64'(records[0].size()), 64'd1);
    expect_record(0, REC_KIND_ACK, 10'd5, 24'd104);

    // a duplicate is acknowledged at once
    mac_event(0, event_word(EV_TYPE_DATA, 10'd5, 24'd101, 16'd0, 1'b0));
    core_cycles(100);
    expect_record(0, REC_KIND_ACK, 10'd5, 24'd104);

    // a bad event on port 1 and an illegal send kind
    mac_event(1, event_word(EV_TYPE_DATA, 10'd6, 24'd0, 16'd0, 1'b0) ^ 72'd1);
    send(2'd2, 10'd6, 24'd0, 2'd0, 7'd0);
    core_cycles(60);
    expect_register("ACK_SENT port 0", 16'h010C, 32'd2);
    expect_register("DUPLICATE bank 1", 16'h0220, 32'd1);
    expect_register("BAD_EVENT port 1", 16'h0124, 32'd1);
    expect_register("SEND_BAD bank 2", 16'h0254, 32'd1);
    expect_register("NACK_SENT port 0", 16'h0108, 32'd0);

    // an arm on a path with no sample expires after RESTART ticks
    send(SEND_KIND_ARM, 10'd5, 24'd200, 2'd0, 7'd3);
    cycles = 0;
    while (retx_seen.size() == 0 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    check("retransmit request", retx_seen.size() == 1);
    if (retx_seen.size() != 0) begin
      retx = retx_seen.pop_front();
      check_value("retransmit conn", 64'(retx[RETX_CONN_HI:RETX_CONN_LO]), 64'd5);
      check_value("retransmit psn", 64'(retx[RETX_PSN_HI:RETX_PSN_LO]), 64'd200);
      check_value("retransmit retry", 64'(retx[RETX_RETRY_HI:RETX_RETRY_LO]), 64'd1);
      check_value("retransmit reserved", 64'(retx[RETX_RETRY_LO-1:0]), 64'd0);
    end

    // the ACK clears the record, so nothing more expires
    mac_event(0, event_word(EV_TYPE_ACK, 10'd5, 24'd201, 16'd0, 1'b0));
    core_cycles(600);
    check_value("no retransmit after the ACK", 64'(retx_seen.size()), 64'd0);
    expect_register("RETX_SENT bank 1", 16'h022C, 32'd1);

    // core reset alone in the middle of the run keeps the configuration
    core_rst_n = 1'b0;
    #1;
    check("te_send_ready low at once", te_send_ready === 1'b0);
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(300);
    expect_register("TICK kept through core reset", 16'h000C, 32'd16);
    expect_register("ACK_SENT cleared by core reset", 16'h010C, 32'd0);

    $display("tb_top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_top failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_top: timeout");
  end

endmodule
