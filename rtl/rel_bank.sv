module rel_bank
  import rel_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          frame,
  input  logic [PORTS-1:0]              port_valid,
  input  logic [PORTS-1:0]              port_kind,
  input  logic [PORTS-1:0]              port_ack_request,
  input  logic [PORTS*CONN_BITS-1:0]    port_conn,
  input  logic [PORTS*PSN_BITS-1:0]     port_psn,
  output logic [PORTS-1:0]              port_grant,
  input  logic                          arm_valid,
  output logic                          arm_ready,
  input  logic                          arm_open,
  // arm_conn[1:0] is the bank's own number
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CONN_BITS-1:0]          arm_conn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PSN_BITS-1:0]           arm_psn,
  input  logic [TIMEOUT_BITS-1:0]       arm_timeout,
  output logic                          ret_valid,
  output logic [1:0]                    ret_port,
  output logic [1:0]                    ret_status,
  output logic                          ret_advanced,
  output logic                          ret_ack_request,
  output logic [CONN_BITS-1:0]          ret_conn,
  output logic [PSN_BITS-1:0]           ret_psn,
  output logic [PSN_BITS-1:0]           ret_expected,
  output logic [WINDOW-1:0]             ret_window,
  output logic                          retx_valid,
  input  logic                          retx_ready,
  output logic [63:0]                   retx_data,
  input  logic                          retx_held,
  input  logic [15:0]                   cfg_tick,
  input  logic [7:0]                    cfg_restart,
  output logic                          ready,
  output logic                          stat_duplicate,
  output logic                          stat_beyond,
  output logic                          stat_arm_refused,
  output logic                          stat_retx,
  output logic [7:0]                    lateness_max
);

  localparam logic [1:0] BANK_ID = 2'(BANK);

  function automatic logic entry_match(input logic valid, input logic [7:0] a, input logic [7:0] b);
    return valid & (a == b);
  endfunction

  // RAM clear after reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // stage valids, one flag per kind of work
  logic s0_packet, s0_ack, s0_open, s0_arm, s0_expiry;
  logic s1_packet, s1_ack, s1_open, s1_arm, s1_expiry;
  logic s2_packet, s2_ack, s2_open, s2_arm, s2_expiry;
  logic s3_packet, s3_open, s3_arm, s3_expiry;
  logic s0_wheel, s1_wheel, s2_wheel;
  logic s2_frame;
  logic s3_frame;

  assign s0_wheel = s0_open | s0_arm | s0_expiry;
  assign s1_wheel = s1_open | s1_arm | s1_expiry;
  assign s2_wheel = s2_open | s2_arm | s2_expiry;
  assign s2_frame = s2_packet | s2_wheel;
  assign s3_frame = s3_packet | s3_open | s3_arm | s3_expiry;

  // stage entries
  logic [7:0] s0_entry;
  logic [7:0] s1_entry;
  logic [7:0] s2_entry;
  logic [7:0] s3_entry;

  // arm queue
  localparam int ARM_WIDTH = 1 + ENTRY_BITS + PSN_BITS + TIMEOUT_BITS;

  logic                    arm_full;
  logic                    arm_empty;
  logic [ARM_WIDTH-1:0]    arm_head;
  logic                    arm_head_open;
  logic [7:0]              arm_head_entry;
  logic [PSN_BITS-1:0]     arm_head_psn;
  logic [TIMEOUT_BITS-1:0] arm_head_timeout;
  logic                    arm_pop;
  logic                    arm_in_flight;
  logic                    arm_blocked;

  assign arm_ready = ~arm_full;
  assign {arm_head_open, arm_head_entry, arm_head_psn, arm_head_timeout} = arm_head;

  rel_arm_queue #(
    .WIDTH (ARM_WIDTH)
  ) u_arm_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (arm_valid & ~arm_full),
    .push_data ({arm_open, arm_conn[CONN_BITS-1:2], arm_psn, arm_timeout}),
    .pop       (arm_pop),
    .full      (arm_full),
    .empty     (arm_empty),
    .head      (arm_head)
  );

  // wheel engine
  logic        wheel_hold;
  logic        search_found;
  logic [7:0]  search_slot;
  logic        wheel_take;
  logic        wheel_free;
  logic        wheel_kill;
  logic [7:0]  kill_slot;
  logic        expiry_pop;
  logic        expiry_valid;
  logic [7:0]  expiry_slot;
  logic [7:0]  expiry_entry;
  logic        read_busy;
  logic        advance_read;
  logic [6:0]  advance_address;
  logic [7:0]  now;
  logic        wheel_released;
  // the record's base is read from the context, which holds the same value
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] wheel_read_even;
  logic [63:0] wheel_read_odd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  s1_search_start;
  logic [7:0]  s1_own_slot;
  logic [7:0]  s2_free_slot;
  logic        search_own;
  logic [7:0]  search_own_slot;
  logic [7:0]  context_slot;
  logic        context_slot_queued;

  assign wheel_hold = s0_wheel | s1_wheel | s2_wheel;
  assign read_busy = s1_arm | s1_expiry;

  rel_wheel u_wheel (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (ready),
    .cfg_tick        (cfg_tick),
    .hold            (wheel_hold),
    .search_start    (s1_search_start),
    .search_own      (search_own),
    .search_own_slot (search_own_slot),
    .search_found    (search_found),
    .search_slot     (search_slot),
    .take            (wheel_take),
    .take_slot       (search_slot),
    .free            (wheel_free),
    .free_slot       (s2_free_slot),
    .kill            (wheel_kill),
    .kill_slot       (kill_slot),
    .expiry_pop      (expiry_pop),
    .expiry_valid    (expiry_valid),
    .expiry_slot     (expiry_slot),
    .expiry_entry    (expiry_entry),
    .probe_slot      (context_slot),
    .probe_queued    (context_slot_queued),
    .read_busy       (read_busy),
    .advance_read    (advance_read),
    .advance_address (advance_address),
    .read_entry_even (wheel_read_even[WREC_ENTRY_LO +: ENTRY_BITS]),
    .read_entry_odd  (wheel_read_odd[WREC_ENTRY_LO +: ENTRY_BITS]),
    .now             (now),
    .released        (wheel_released)
  );

  // arbitration
  logic [PORTS-1:0] port_request;
  logic             ack_open;
  logic             arm_request;
  logic             expiry_request;
  logic [PORTS-1:0] port_win;
  logic             arm_win;
  logic             expiry_win;
  logic [7:0]       port_entry [PORTS];

  // an ACK reads the context in the next cycle and clears the wheel three
  // cycles on, so it must miss both a frame context write and a frame wheel write
  assign ack_open = ~s2_frame & ~s0_arm & ~s0_expiry;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_entry[p] = port_conn[p*CONN_BITS+2 +: ENTRY_BITS];
      port_request[p] = ready & port_valid[p] & ~port_grant[p]
                      & (port_kind[p] ? ack_open
                                        & ~entry_match(s0_wheel, s0_entry, port_entry[p])
                                        & ~entry_match(s1_wheel, s1_entry, port_entry[p])
                                        & ~entry_match(s2_wheel, s2_entry, port_entry[p])
                                      : frame);
    end
  end

  function automatic logic wheel_busy(
    input logic [7:0] entry,
    input logic v0, input logic [7:0] e0,
    input logic v1, input logic [7:0] e1,
    input logic v2, input logic [7:0] e2,
    input logic a0, input logic a1
  );
    return entry_match(v0 | a0, e0, entry) | entry_match(v1 | a1, e1, entry) | entry_match(v2, e2, entry);
  endfunction

  assign arm_request = ready & frame & ~arm_empty & ~arm_in_flight & ~arm_blocked
                     & ~wheel_busy(arm_head_entry, s0_wheel, s0_entry, s1_wheel, s1_entry,
                                   s2_wheel, s2_entry, s0_ack, s1_ack);

  // one expiry in flight, and none while a retransmit request waits, here
  // or in the output register ahead of te_retx
  assign expiry_request = ready & frame & expiry_valid & ~s0_expiry & ~s1_expiry & ~s2_expiry
                        & ~retx_valid & ~retx_held
                        & ~wheel_busy(expiry_entry, s0_wheel, s0_entry, s1_wheel, s1_entry,
                                      s2_wheel, s2_entry, s0_ack, s1_ack);

  rel_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame          (frame),
    .port_request   (port_request),
    .arm_request    (arm_request),
    .expiry_request (expiry_request),
    .port_win       (port_win),
    .arm_win        (arm_win),
    .expiry_win     (expiry_win)
  );

  assign expiry_pop = expiry_win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_grant <= '0;
    end else begin
      port_grant <= port_win;
    end
  end

  // input register
  logic [PSN_BITS-1:0]     s0_psn;
  logic [1:0]              s0_port;
  logic                    s0_ack_request;
  logic [TIMEOUT_BITS-1:0] s0_timeout;
  logic [7:0]              s0_slot;
  logic                    port_data_win;
  logic                    port_ack_win;

  always_comb begin
    port_data_win = 1'b0;
    port_ack_win = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_data_win = port_data_win | (port_win[p] & ~port_kind[p]);
      port_ack_win = port_ack_win | (port_win[p] & port_kind[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_packet <= 1'b0;
      s0_ack <= 1'b0;
      s0_open <= 1'b0;
      s0_arm <= 1'b0;
      s0_expiry <= 1'b0;
    end else begin
      s0_packet <= port_data_win;
      s0_ack <= port_ack_win;
      s0_open <= arm_win & arm_head_open;
      s0_arm <= arm_win & ~arm_head_open;
      s0_expiry <= expiry_win;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_win) begin
      s0_entry <= arm_head_entry;
      s0_psn <= arm_head_psn;
      s0_timeout <= arm_head_timeout;
    end else if (expiry_win) begin
      s0_entry <= expiry_entry;
      s0_slot <= expiry_slot;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_win[p]) begin
          s0_entry <= port_entry[p];
          s0_psn <= port_psn[p*PSN_BITS +: PSN_BITS];
          s0_port <= 2'(p);
          s0_ack_request <= port_ack_request[p];
        end
      end
    end
  end

  // arm in flight from grant to its decision in M2
  logic arm_failed;
  logic arm_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_in_flight <= 1'b0;
      arm_blocked <= 1'b0;
    end else begin
      if (arm_win) begin
        arm_in_flight <= 1'b1;
      end else if (arm_done) begin
        arm_in_flight <= 1'b0;
      end
      if (arm_failed) begin
        arm_blocked <= 1'b1;
      end else if (wheel_released) begin
        arm_blocked <= 1'b0;
      end
    end
  end

  // memories
  logic [WINDOW-1:0] bitmap_read;
  logic [63:0]       context_read;
  logic [WINDOW-1:0] bitmap_write_data;
  logic [63:0]       context_write_data;
  logic              s3_write_bitmap;
  logic              s3_write_wheel;
  logic [63:0]       record_write_data;
  logic [7:0]        record_slot;
  logic              bitmap_enable;
  logic              context_enable;

  assign bitmap_enable = clearing | s0_packet | s3_write_bitmap;
  assign context_enable = clearing | s0_packet | s0_ack | s0_wheel | s3_frame;

  rel_ram_bitmap u_bitmap (
    .clk        (clk),
    .enable     (bitmap_enable),
    .write      (clearing | s3_write_bitmap),
    .address    (clearing ? clear_address : s3_write_bitmap ? s3_entry : s0_entry),
    .write_data (clearing ? '0 : bitmap_write_data),
    .read_data  (bitmap_read)
  );

  rel_ram_context u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (clearing | s3_frame),
    .address    (clearing ? clear_address : s3_frame ? s3_entry : s0_entry),
    .write_data (clearing ? '0 : context_write_data),
    .read_data  (context_read)
  );

  // wheel ports: the frame read in M1, the advance read of the expiry head,
  // the ACK clear in M2 and the frame write in the write slot
  logic [6:0]  wheel_read_address;
  logic        wheel_read_enable;
  logic [7:0]  frame_read_slot;
  logic        ack_write;
  logic [7:0]  ack_slot;
  logic [31:0] ack_mask;
  logic [1:0]  wheel_write_enable;
  logic [6:0]  wheel_write_address;
  logic [63:0] wheel_write_data;
  logic [63:0] wheel_write_mask;

  assign wheel_read_enable = read_busy | advance_read;
  assign wheel_read_address = read_busy ? frame_read_slot[7:1] : advance_address;

  always_comb begin
    wheel_write_enable = 2'b00;
    wheel_write_address = clear_address[6:0];
    wheel_write_data = '0;
    wheel_write_mask = '1;
    if (clearing) begin
      wheel_write_enable = 2'b11;
    end else if (ack_write) begin
      wheel_write_enable[ack_slot[0]] = 1'b1;
      wheel_write_address = ack_slot[7:1];
      wheel_write_mask = {32'd0, ack_mask};
    end else if (s3_write_wheel) begin
      wheel_write_enable[record_slot[0]] = 1'b1;
      wheel_write_address = record_slot[7:1];
      wheel_write_data = record_write_data;
    end
  end

  rel_ram_wheel u_wheel_even (
    .clk           (clk),
    .read_enable   (wheel_read_enable),
    .read_address  (wheel_read_address),
    .read_data     (wheel_read_even),
    .write_enable  (wheel_write_enable[0]),
    .write_address (wheel_write_address),
    .write_data    (wheel_write_data),
    .write_mask    (wheel_write_mask)
  );

  rel_ram_wheel u_wheel_odd (
    .clk           (clk),
    .read_enable   (wheel_read_enable),
    .read_address  (wheel_read_address),
    .read_data     (wheel_read_odd),
    .write_enable  (wheel_write_enable[1]),
    .write_address (wheel_write_address),
    .write_data    (wheel_write_data),
    .write_mask    (wheel_write_mask)
  );

  // read slot: bypass select, search start, own slot of an expiry
  logic [PSN_BITS-1:0] s1_psn;
  logic [1:0]          s1_port;
  logic                s1_ack_request;
  logic [7:0]          s1_slot;
  logic                s1_bypass;
  logic [7:0]          restart;
  logic [7:0]          timeout;

  assign restart = (cfg_restart == 8'd0) ? 8'd1 : cfg_restart;
  assign timeout = (s0_timeout == 8'd0) ? 8'd1 : s0_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_packet <= 1'b0;
      s1_ack <= 1'b0;
      s1_open <= 1'b0;
      s1_arm <= 1'b0;
      s1_expiry <= 1'b0;
    end else begin
      s1_packet <= s0_packet;
      s1_ack <= s0_ack;
      s1_open <= s0_open;
      s1_arm <= s0_arm;
      s1_expiry <= s0_expiry;
    end
  end

  // the work now in M2 is in the write slot when this one is in M1
  always_ff @(posedge clk) begin
    s1_entry <= s0_entry;
    s1_psn <= s0_psn;
    s1_port <= s0_port;
    s1_ack_request <= s0_ack_request;
    s1_slot <= s0_slot;
    s1_bypass <= entry_match(s2_frame, s2_entry, s0_entry);
    s1_search_start <= s0_arm ? timeout : restart;
    s1_own_slot <= s0_slot - now;
  end

  // M1: select, window check, bit set
  logic [63:0]         s3_context;
  logic [WINDOW-1:0]   s3_window;
  logic [63:0]         context_now;
  logic [WINDOW-1:0]   window_now;
  logic [PSN_BITS-1:0] distance_ram;
  logic [PSN_BITS-1:0] distance_bypass;
  logic [PSN_BITS-1:0] distance;
  logic [PSN_BITS-8:0] psn_high;
  logic [PSN_BITS-8:0] psn_high_before;
  logic [PSN_BITS-1:0] expected_ram;
  logic [PSN_BITS-1:0] expected_bypass;
  logic                in_window_ram;
  logic                in_window_bypass;
  logic                in_window;
  logic [WINDOW-1:0]   psn_bit;
  logic [WINDOW-1:0]   below_expected;

  assign context_now = s1_bypass ? s3_context : context_read;
  assign window_now = (s1_bypass & s3_write_bitmap) ? s3_window : bitmap_read;

  assign distance_ram = s1_psn - context_read[CTX_EXPECTED_LO +: PSN_BITS];
  assign distance_bypass = s1_psn - s3_context[CTX_EXPECTED_LO +: PSN_BITS];
  assign distance = s1_bypass ? distance_bypass : distance_ram;

  // window test without the subtraction's carry chain: the high parts are
  // equal, or differ by one where the low part borrows
  assign psn_high = s1_psn[PSN_BITS-1:7];
  assign psn_high_before = psn_high - 1'b1;
  assign expected_ram = context_read[CTX_EXPECTED_LO +: PSN_BITS];
  assign expected_bypass = s3_context[CTX_EXPECTED_LO +: PSN_BITS];
  assign in_window_ram = (s1_psn[6:0] < expected_ram[6:0]) ? (expected_ram[PSN_BITS-1:7] == psn_high_before)
                                                            : (expected_ram[PSN_BITS-1:7] == psn_high);
  assign in_window_bypass = (s1_psn[6:0] < expected_bypass[6:0]) ? (expected_bypass[PSN_BITS-1:7] == psn_high_before)
                                                                  : (expected_bypass[PSN_BITS-1:7] == psn_high);
  assign in_window = s1_bypass ? in_window_bypass : in_window_ram;

  always_comb begin
    psn_bit = '0;
    psn_bit[s1_psn[6:0]] = 1'b1;
    for (int i = 0; i < WINDOW; i++) begin
      below_expected[i] = 7'(i) < context_now[CTX_EXPECTED_LO +: 7];
    end
  end

  assign context_slot = context_now[CTX_SLOT_LO +: SLOT_BITS];
  assign frame_read_slot = s1_arm ? context_slot : s1_slot;

  // an arm that moves its live record may put it back in its own slot,
  // unless that slot waits in the expiry queue
  logic [7:0] context_offset;

  assign context_offset = context_slot - now;
  assign search_own = s1_expiry | (s1_arm & context_now[CTX_LIVE] & ~context_slot_queued);
  assign search_own_slot = s1_expiry ? s1_own_slot : context_offset;

  logic [PSN_BITS-1:0] s2_psn;
  logic [1:0]          s2_port;
  logic                s2_ack_request;
  logic [7:0]          s2_slot;
  logic [63:0]         s2_context;
  logic [WINDOW-1:0]   s2_window;
  logic [WINDOW-1:0]   s2_below;
  logic                s2_in_window;
  logic                s2_behind;
  logic                s2_hit;
  logic [PSN_BITS-1:0] s2_distance;
  logic                s2_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_packet <= 1'b0;
      s2_ack <= 1'b0;
      s2_open <= 1'b0;
      s2_arm <= 1'b0;
      s2_expiry <= 1'b0;
    end else begin
      s2_packet <= s1_packet;
      s2_ack <= s1_ack;
      s2_open <= s1_open;
      s2_arm <= s1_arm;
      s2_expiry <= s1_expiry;
    end
  end

  // the ACK and the arm both need (psn - record base), so they share it
  always_ff @(posedge clk) begin
    s2_entry <= s1_entry;
    s2_psn <= s1_psn;
    s2_port <= s1_port;
    s2_ack_request <= s1_ack_request;
    s2_slot <= s1_slot;
    s2_context <= context_now;
    s2_window <= window_now | (in_window ? psn_bit : '0);
    s2_below <= below_expected;
    s2_in_window <= in_window;
    s2_behind <= distance[PSN_BITS-1];
    s2_hit <= |(window_now & psn_bit);
    s2_distance <= s1_packet ? distance : s1_psn - context_now[CTX_BASE_LO +: PSN_BITS];
    s2_odd <= frame_read_slot[0];
    s2_free_slot <= s1_expiry ? s1_own_slot : context_offset;
  end

  // M2: context fields
  logic [PSN_BITS-1:0] s2_expected;
  logic [PSN_BITS-1:0] s2_base;
  logic [7:0]          s2_record_slot;
  logic [2:0]          s2_retry;
  logic                s2_live;

  assign s2_expected = s2_context[CTX_EXPECTED_LO +: PSN_BITS];
  assign s2_base = s2_context[CTX_BASE_LO +: PSN_BITS];
  assign s2_record_slot = s2_context[CTX_SLOT_LO +: SLOT_BITS];
  assign s2_retry = s2_context[CTX_RETRY_LO +: 3];
  assign s2_live = s2_context[CTX_LIVE];

  // M2: window slide
  logic [WINDOW-1:0]   slid_window;
  logic [PSN_BITS-1:0] slid_expected;
  logic                packet_new;
  logic                packet_duplicate;
  logic                packet_beyond;

  rel_window_slide u_slide (
    .window         (s2_window),
    .below_expected (s2_below),
    .expected       (s2_expected),
    .window_next    (slid_window),
    .expected_next  (slid_expected)
  );

  assign packet_new = s2_in_window & ~s2_hit;
  assign packet_duplicate = (s2_in_window & s2_hit) | (~s2_in_window & s2_behind);
  assign packet_beyond = ~s2_in_window & ~s2_behind;

  // M2: ACK clear of the PSNs from the base up to the acknowledged one
  // (for a packet event the distance is to the expected PSN, whose bit is
  // always clear before the event, so the event advances it only at distance 0)
  logic distance_small;
  logic distance_zero;

  assign distance_small = s2_distance[PSN_BITS-1:5] == '0;
  assign distance_zero = s2_distance == '0;
  assign ack_write = s2_ack & s2_live & ~distance_zero & ~s2_distance[PSN_BITS-1];
  assign ack_slot = s2_record_slot;

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      ack_mask[i] = ~distance_small | (5'(i) < s2_distance[4:0]);
    end
  end

  // M2: record decisions
  logic [31:0] live_mask;
  logic        mask_empty;
  logic        arm_ahead;
  logic [31:0] implied;
  logic [31:0] kept_mask;
  logic        kept_empty;
  logic [4:0]  lowest_live;

  assign live_mask = s2_odd ? wheel_read_odd[WREC_MASK_LO +: SPAN] : wheel_read_even[WREC_MASK_LO +: SPAN];
  assign mask_empty = live_mask == '0;

  // an arm 32 or more ahead of the base retires every live bit behind
  // psn - 31 before it re-bases, because the transport keeps at most 32 PSNs
  // outstanding and so has seen those acknowledged
  assign arm_ahead = ~distance_small & ~s2_distance[PSN_BITS-1];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      implied[i] = (s2_distance[PSN_BITS-1:6] != '0) | (6'(i + 32) <= s2_distance[5:0]);
    end
  end

  assign kept_mask = live_mask & ~({SPAN{s2_arm & arm_ahead}} & implied);
  assign kept_empty = kept_mask == '0;

  always_comb begin
    lowest_live = '0;
    for (int i = SPAN - 1; i >= 0; i--) begin
      if (kept_mask[i]) begin
        lowest_live = 5'(i);
      end
    end
  end

  logic arm_create;
  logic arm_set;
  logic arm_rebase;
  logic arm_refused;
  logic arm_moves;
  logic expiry_owned;
  logic expiry_retransmit;
  logic expiry_moves;
  logic expiry_found;

  assign arm_create = ~s2_live | mask_empty | (arm_ahead & kept_empty);
  assign arm_set = s2_live & ~mask_empty & distance_small;
  assign arm_rebase = s2_live & ~mask_empty & arm_ahead & ~kept_empty;
  assign arm_refused = s2_arm & s2_live & ~mask_empty & s2_distance[PSN_BITS-1];
  assign arm_moves = arm_create | arm_rebase;
  assign arm_failed = s2_arm & arm_moves & ~search_found;
  assign arm_done = s2_arm | s2_open;
  assign arm_pop = arm_done & ~arm_failed;

  assign expiry_owned = s2_live & (s2_record_slot == s2_slot);
  assign expiry_retransmit = expiry_owned & live_mask[0];
  assign expiry_moves = expiry_owned & ~mask_empty;
  assign expiry_found = expiry_moves & search_found;

  // M2: occupancy, expiry queue kill
  assign wheel_take = (s2_arm & arm_moves & search_found) | (s2_expiry & expiry_found);
  assign wheel_free = (s2_arm & s2_live & arm_moves & search_found)
                    | (s2_open & s2_live)
                    | (s2_expiry & expiry_owned & (mask_empty | search_found));
  assign wheel_kill = (s2_arm & s2_live & arm_moves & search_found) | (s2_open & s2_live);
  assign kill_slot = s2_record_slot;

  // M2 to the write slot
  logic [PSN_BITS-1:0] s3_psn;
  logic [1:0]          s3_port;
  logic                s3_ack_request;
  logic [1:0]          s3_status;
  logic                s3_advanced;
  logic [PSN_BITS-1:0] s3_expected;
  logic [PSN_BITS-1:0] s3_base;
  logic [4:0]          s3_shift;
  logic [7:0]          s3_old_slot;
  logic [7:0]          s3_new_slot;
  logic                s3_moves;
  logic [2:0]          s3_retry;
  logic                s3_live;
  logic [31:0]         s3_mask;
  logic                s3_set;
  logic [4:0]          s3_set_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_packet <= 1'b0;
      s3_open <= 1'b0;
      s3_arm <= 1'b0;
      s3_expiry <= 1'b0;
      s3_write_wheel <= 1'b0;
    end else begin
      s3_packet <= s2_packet;
      s3_open <= s2_open;
      s3_arm <= s2_arm;
      s3_expiry <= s2_expiry;
      s3_write_wheel <= (s2_arm & ~arm_failed & (arm_moves | arm_set)) | (s2_expiry & expiry_moves);
    end
  end

  // the write-slot registers stay put for the cycle after the write, because
  // frame work comes every other cycle, and drive the return bus from there
  always_ff @(posedge clk) begin
    if (s2_frame) begin
      s3_entry <= s2_entry;
      s3_psn <= s2_psn;
      s3_port <= s2_port;
      s3_ack_request <= s2_ack_request;
      s3_status <= packet_new ? RET_NEW : packet_duplicate ? RET_DUPLICATE : RET_BEYOND;
      s3_advanced <= packet_new & distance_zero;
      s3_window <= s2_open ? '0 : (s2_packet & packet_new) ? slid_window : s2_window;
      s3_expected <= s2_open ? s2_psn : (s2_packet & packet_new) ? slid_expected : s2_expected;
      s3_base <= s2_base;
      s3_shift <= '0;
      s3_old_slot <= s2_record_slot;
      s3_new_slot <= search_slot;
      s3_moves <= 1'b0;
      s3_retry <= s2_retry;
      s3_live <= s2_live;
      s3_mask <= live_mask;
      s3_set <= 1'b0;
      s3_set_position <= s2_distance[4:0];
      if (s2_open) begin
        s3_base <= '0;
        s3_old_slot <= '0;
        s3_retry <= '0;
        s3_live <= 1'b0;
      end
      if (s2_arm & ~arm_failed) begin
        if (arm_create) begin
          s3_base <= s2_psn;
          s3_moves <= 1'b1;
          s3_retry <= '0;
          s3_live <= 1'b1;
          s3_mask <= '0;
          s3_set <= 1'b1;
          s3_set_position <= '0;
        end else if (arm_set) begin
          s3_set <= 1'b1;
        end else if (arm_rebase) begin
          s3_shift <= lowest_live;
          s3_moves <= 1'b1;
          s3_set <= 1'b1;
        end
      end
      if (s2_expiry & expiry_owned) begin
        if (mask_empty) begin
          s3_live <= 1'b0;
        end else begin
          s3_moves <= search_found;
          if (live_mask[0]) begin
            s3_retry <= (s2_retry == 3'd7) ? 3'd7 : s2_retry + 3'd1;
          end else begin
            s3_shift <= lowest_live;
          end
        end
      end
    end
  end

  // write slot: the re-base add, the mask shift and the new slot's number
  // are done here, after the M2 decision, to keep M2 short
  logic [PSN_BITS-1:0] write_base;
  logic [31:0]         write_mask;
  logic [4:0]          set_position;

  assign write_base = s3_base + {{(PSN_BITS-5){1'b0}}, s3_shift};
  assign set_position = s3_set_position - s3_shift;
  assign record_slot = s3_moves ? s3_new_slot + now : s3_old_slot;

  always_comb begin
    write_mask = s3_mask >> s3_shift;
    if (s3_set) begin
      write_mask[set_position] = 1'b1;
    end
  end

  assign s3_write_bitmap = s3_packet | s3_open;
  assign bitmap_write_data = s3_window;
  assign s3_context = {4'd0, s3_live, s3_retry, record_slot, write_base, s3_expected};
  assign context_write_data = s3_context;
  assign record_write_data = {s3_entry, write_base, write_mask};

  // return bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= s3_packet;
    end
  end

  assign ret_port = s3_port;
  assign ret_status = s3_status;
  assign ret_advanced = s3_advanced;
  assign ret_ack_request = s3_ack_request;
  assign ret_conn = {s3_entry, BANK_ID};
  assign ret_psn = s3_psn;
  assign ret_expected = s3_expected;
  assign ret_window = s3_window;

  // retransmit request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retx_valid <= 1'b0;
    end else if (s2_expiry & expiry_retransmit) begin
      retx_valid <= 1'b1;
    end else if (retx_ready) begin
      retx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_expiry & expiry_retransmit) begin
      retx_data <= '0;
      retx_data[RETX_CONN_HI:RETX_CONN_LO] <= {s2_entry, BANK_ID};
      retx_data[RETX_PSN_HI:RETX_PSN_LO] <= s2_base;
      retx_data[RETX_RETRY_HI:RETX_RETRY_LO] <= (s2_retry == 3'd7) ? 3'd7 : s2_retry + 3'd1;
    end
  end

  // counters and lateness
  logic [7:0] lateness;

  // a record is served on time in the tick in which now passes its slot
  assign lateness = now - s2_slot - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_duplicate <= 1'b0;
      stat_beyond <= 1'b0;
      stat_arm_refused <= 1'b0;
      stat_retx <= 1'b0;
      lateness_max <= '0;
    end else begin
      stat_duplicate <= s2_packet & packet_duplicate;
      stat_beyond <= s2_packet & packet_beyond;
      stat_arm_refused <= arm_refused;
      stat_retx <= retx_valid & retx_ready;
      if (s2_expiry & expiry_owned & (lateness > lateness_max)) begin
        lateness_max <= lateness;
      end
    end
  end

  // The reset comes through the frame pipeline, which starts at random, so
  // the assertions judge from this instance's first reset on. The flag is a
  // string, which synthesis does not build, set in an assertion's action, so
  // that it leaves no cell in the netlist.
  string reset_state = "random";

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reset_state == "random" || !(frame & $past(frame)) || !ready);
      assert (reset_state == "random"
              || ({port_win, arm_win, expiry_win} & ({port_win, arm_win, expiry_win} - 6'd1)) == '0);
      assert (reset_state == "random" || !(s0_packet & s3_write_bitmap));
      assert (reset_state == "random" || !((s0_packet | s0_ack | s0_wheel) & s3_frame));
      assert (reset_state == "random" || !(ack_write & s3_write_wheel));
      assert (reset_state == "random" || !(s2_expiry & expiry_retransmit & retx_valid));
      assert (reset_state == "random" || !(s2_packet & packet_new)
              || ((slid_expected != s2_expected) == distance_zero));
    end else begin
      assert (!rst_n) reset_state <= "reset";
    end
  end

  // Packet latency: a request presented alone in a frame is granted in that
  // cycle, is in the write slot four cycles later and on the return bus five.
  // The second of two packets on one entry granted in consecutive frames is
  // neither held back nor delayed, because its M1 takes the first's state
  // from the write slot. The first two assertions split the grant between
  // the second of such a pair and every other packet event.
  for (genvar p = 0; p < PORTS; p++) begin : g_latency
    assert property (@(posedge clk)
      reset_state == "reset" && rst_n && ready && frame && port_valid[p] && !port_kind[p] && !port_grant[p]
      && !arm_request && !expiry_request && (port_request & ~(4'b1 << p)) == '0
      && s1_packet && port_entry[p] == s1_entry
      |-> port_win[p]);

    assert property (@(posedge clk)
      reset_state == "reset" && rst_n && ready && frame && port_valid[p] && !port_kind[p] && !port_grant[p]
      && !arm_request && !expiry_request && (port_request & ~(4'b1 << p)) == '0
      && !(s1_packet && port_entry[p] == s1_entry)
      |-> port_win[p]);

    assert property (@(posedge clk)
      reset_state == "reset" && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(port_win[p] && !port_kind[p], 4)
      |-> s3_packet && s3_write_bitmap && s3_port == 2'(p)
          && s3_entry == $past(port_entry[p], 4) && s3_psn == $past(port_psn[p*PSN_BITS +: PSN_BITS], 4));

    assert property (@(posedge clk)
      reset_state == "reset" && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(port_win[p] && !port_kind[p] && s1_packet && port_entry[p] == s1_entry, 4)
      |-> $past(s1_bypass && s3_write_bitmap && s3_entry == s1_entry, 2));

    assert property (@(posedge clk)
      reset_state == "reset" && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(port_win[p] && !port_kind[p], 5)
      |-> ret_valid && ret_port == 2'(p)
          && ret_conn == $past(port_conn[p*CONN_BITS +: CONN_BITS], 5)
          && ret_psn == $past(port_psn[p*PSN_BITS +: PSN_BITS], 5));
  end

endmodule
