module rel_send_path
  import rel_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [BANKS-1:0]                      bank_ready,
  input  logic                                  te_send_valid,
  output logic                                  te_send_ready,
  input  logic [63:0]                           te_send_data,
  output logic [PORTS-1:0]                      rto_valid,
  output logic [PORTS-1:0][PATH_BITS-1:0]       rto_path,
  input  logic [PORTS-1:0][TIMEOUT_BITS-1:0]    rto_timeout,
  output logic [BANKS-1:0]                      arm_valid,
  input  logic [BANKS-1:0]                      arm_ready,
  output logic [BANKS-1:0]                      arm_open,
  output logic [BANKS-1:0][CONN_BITS-1:0]       arm_conn,
  output logic [BANKS-1:0][PSN_BITS-1:0]        arm_psn,
  output logic [BANKS-1:0][TIMEOUT_BITS-1:0]    arm_timeout,
  output logic [BANKS-1:0]                      stat_send_bad
);

  // each bank has a two-entry buffer next to it, and the send path holds one
  // credit per entry. An event leaves the input register only with a credit
  // for its bank, so nothing behind the input register ever stalls. A credit
  // is away for at least 7 cycles, so one bank takes at most 2 events in 7.
  localparam int DEPTH = 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam int LOOKUP = 3;

  typedef struct packed {
    logic [1:0]           kind;
    logic [CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0]  psn;
    logic [1:0]           port;
    logic [PATH_BITS-1:0] path;
  } send_t;

  typedef struct packed {
    logic                 open;
    logic [CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0]  psn;
  } entry_t;

  // input register
  send_t incoming;
  send_t head;
  logic  head_valid;
  logic  head_valid_next;
  logic  ready;
  logic  banks_ready;
  logic  accept;
  logic  head_legal;
  logic  head_open;
  logic  [1:0] head_bank;
  logic  head_go;
  logic  head_take;
  logic  head_move;

  assign incoming.kind = te_send_data[SEND_KIND_HI:SEND_KIND_LO];
  assign incoming.conn = te_send_data[SEND_CONN_HI:SEND_CONN_LO];
  assign incoming.psn = te_send_data[SEND_PSN_HI:SEND_PSN_LO];
  assign incoming.port = te_send_data[SEND_PORT_HI:SEND_PORT_LO];
  assign incoming.path = te_send_data[SEND_PATH_HI:SEND_PATH_LO];

  assign accept = te_send_valid && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &bank_ready;
    end
  end

  // decode
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_next;
  logic [BANKS-1:0]                  take;
  logic [BANKS-1:0]                  returned;
  logic [1:0]                        next_kind;
  logic [1:0]                        next_bank;
  logic                              next_legal;
  logic                              next_free;

  assign head_legal = (head.kind == SEND_KIND_ARM) || (head.kind == SEND_KIND_OPEN);
  assign head_open = head.kind == SEND_KIND_OPEN;
  assign head_bank = head.conn[1:0];
  assign head_go = head_valid && (!head_legal || (credit[head_bank] != '0));
  assign head_take = head_go && head_legal;
  assign head_move = !head_valid || head_go;
  assign head_valid_next = head_move ? accept : head_valid;
  assign next_kind = head_move ? incoming.kind : head.kind;
  assign next_bank = head_move ? incoming.conn[1:0] : head_bank;

  // ready is registered, so it is set only when the event that will sit in the
  // input register next cycle is sure to leave in that cycle.
  assign next_legal = (next_kind == SEND_KIND_ARM) || (next_kind == SEND_KIND_OPEN);
  assign next_free = credit_next[next_bank] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      ready <= banks_ready && (!head_valid_next || !next_legal || next_free);
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      head <= incoming;
    end
  end

  assign te_send_ready = ready;

  // credits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = head_take && (head_bank == b[1:0]);
      credit_next[b] = credit[b] - CREDIT_BITS'(take[b]) + CREDIT_BITS'(returned[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {BANKS{CREDIT_BITS'(DEPTH)}};
    end else begin
      credit <= credit_next;
    end
  end

  // illegal kinds are dropped and counted in the connection's bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        stat_send_bad[b] <= 1'b0;
      end else begin
        stat_send_bad[b] <= head_valid && !head_legal && (head_bank == b[1:0]);
      end
    end
  end

  // timeout lookup, one register next to each partition
  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    logic                 lookup;
    logic                 lookup_valid;
    logic [PATH_BITS-1:0] lookup_path;

    assign lookup = head_take && !head_open && (head.port == p[1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid <= 1'b0;
      end else begin
        lookup_valid <= lookup;
      end
    end

    always_ff @(posedge clk) begin
      if (lookup) begin
        lookup_path <= head.path;
      end
    end

    assign rto_valid[p] = lookup_valid;
    assign rto_path[p] = lookup_path;
  end

  // the event is written into its bank buffer straight away, and its timeout
  // follows in the same order at a fixed distance. Opens take the same path,
  // so the order of the transport's events is kept.
  logic [LOOKUP:1]      flight_valid;
  logic [LOOKUP:1][1:0] flight_bank;
  logic [LOOKUP:1][1:0] flight_port;
  logic                 timeout_valid;
  logic [1:0]           timeout_bank;
  logic [TIMEOUT_BITS-1:0] timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      timeout_valid <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[LOOKUP-1:1], head_take};
      timeout_valid <= flight_valid[LOOKUP];
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[LOOKUP-1:1], head_bank};
    flight_port <= {flight_port[LOOKUP-1:1], head.port};
    timeout_bank <= flight_bank[LOOKUP];
    timeout <= rto_timeout[flight_port[LOOKUP]];
  end

  // bank buffers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    entry_t [DEPTH-1:0]                    entry;
    logic   [DEPTH-1:0][TIMEOUT_BITS-1:0]  entry_timeout;
    logic   [POINTER_BITS-1:0]             write_pointer;
    logic   [POINTER_BITS-1:0]             fill_pointer;
    logic   [POINTER_BITS-1:0]             read_pointer;
    logic   [CREDIT_BITS-1:0]              count;
    logic                                  write;
    logic                                  fill;
    logic                                  pop;
    logic                                  pop_seen;

    assign write = take[b];
    assign fill = timeout_valid && (timeout_bank == b[1:0]);
    assign pop = arm_valid[b] && arm_ready[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        fill_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        pop_seen <= 1'b0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(write);
        fill_pointer <= fill_pointer + POINTER_BITS'(fill);
        read_pointer <= read_pointer + POINTER_BITS'(pop);
        count <= count + CREDIT_BITS'(fill) - CREDIT_BITS'(pop);
        pop_seen <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        entry[write_pointer].open <= head_open;
        entry[write_pointer].conn <= head.conn;
        entry[write_pointer].psn <= head.psn;
      end
      if (fill) begin
        entry_timeout[fill_pointer] <= timeout;
      end
    end

    assign arm_valid[b] = count != '0;
    assign arm_open[b] = entry[read_pointer].open;
    assign arm_conn[b] = entry[read_pointer].conn;
    assign arm_psn[b] = entry[read_pointer].psn;
    assign arm_timeout[b] = entry_timeout[read_pointer];
    assign returned[b] = pop_seen;

`ifndef SYNTHESIS
    logic buffer_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_reset_seen <= 1'b1;
      end else begin
        assert (!buffer_reset_seen || !(fill && !pop && count == CREDIT_BITS'(DEPTH)))
          else $error("arm buffer %0d overflows", b);
        assert (!buffer_reset_seen || int'(credit[b]) + int'(count) <= DEPTH)
          else $error("credits of bank %0d exceed its buffer", b);
      end
    end
`endif
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (accept) begin
      assert (!reset_seen || head_move) else $error("send event accepted while the input register is held");
    end
  end
`endif

endmodule
