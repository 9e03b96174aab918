module rel_event_check
  import rel_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fifo_empty,
  input  logic [EVENT_BITS-2:0] fifo_data,
  output logic                  fifo_pop,

  input  logic                  req_frame,
  output logic                  req_valid,
  output logic                  req_kind,
  output logic [CONN_BITS-1:0]  req_conn,
  output logic [PSN_BITS-1:0]   req_psn,
  output logic                  req_ack_request,
  input  logic                  req_grant,

  output logic                  update_valid,
  output logic [PATH_BITS-1:0]  update_path,
  output logic [RTT_BITS-1:0]   update_rtt,

  output logic                  stat_bad_event
);

  localparam logic [PATH_BITS-1:0] PATH_LIMIT = PATH_BITS'(PATHS);

  // fifo output register
  logic                  head_valid;
  logic [EVENT_BITS-2:0] head;

  // check register
  logic                 checked_valid;
  logic                 checked_kind;
  logic [PATH_BITS-1:0] checked_path;
  logic [CONN_BITS-1:0] checked_conn;
  logic [PSN_BITS-1:0]  checked_psn;
  logic [RTT_BITS-1:0]  checked_rtt;
  logic                 checked_sample;
  logic                 checked_ack_request;

  // stage handshake
  logic request_free;
  logic request_load;
  logic checked_free;
  logic head_advance;
  logic head_free;
  logic fifo_packet;

  assign request_free = !req_valid || req_grant;
  assign request_load = checked_valid && request_free;
  assign checked_free = !checked_valid || request_free;
  assign head_advance = head_valid && checked_free;

  assign head_free = !head_valid || checked_free;

  // a packet popped now reaches req_valid three cycles later, a req_frame cycle when this one is not
  assign fifo_packet = fifo_data[EV_TYPE_HI:EV_TYPE_LO] == EV_TYPE_DATA;
  assign fifo_pop = !fifo_empty && head_free && !(fifo_packet && req_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (fifo_pop) begin
      head_valid <= 1'b1;
    end else if (head_advance) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head <= fifo_data;
    end
  end

  // field checks
  logic [1:0]           head_type;
  logic [PATH_BITS-1:0] head_path;
  logic [RTT_BITS-1:0]  head_rtt;
  logic                 head_data_event;
  logic                 head_ack_event;
  logic                 head_sample;
  logic                 head_parity_error;
  logic                 head_field_error;
  logic                 head_bad;

  assign head_type = head[EV_TYPE_HI:EV_TYPE_LO];
  assign head_path = head[EV_PATH_HI:EV_PATH_LO];
  assign head_rtt = head[EV_RTT_HI:EV_RTT_LO];
  assign head_data_event = head_type == EV_TYPE_DATA;
  assign head_ack_event = head_type == EV_TYPE_ACK;
  assign head_sample = |head_rtt;
  assign head_parity_error = ^head;

  assign head_field_error = |head[EV_RSVD_HI:EV_RSVD_LO]
                         || (head_data_event && head_sample)
                         || (head_ack_event && head[EV_ACKREQ]);

  assign head_bad = head_parity_error
                 || head_type[1]
                 || head_path >= PATH_LIMIT
                 || head_field_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else if (head_advance) begin
      checked_valid <= !head_bad;
    end else if (request_load) begin
      checked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      checked_kind <= head_ack_event;
      checked_path <= head_path;
      checked_conn <= head[EV_CONN_HI:EV_CONN_LO];
      checked_psn <= head[EV_PSN_HI:EV_PSN_LO];
      checked_rtt <= head_rtt;
      checked_sample <= head_sample;
      checked_ack_request <= head[EV_ACKREQ];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_bad_event <= 1'b0;
    end else begin
      stat_bad_event <= head_advance && head_bad;
    end
  end

  // Assertions judge only after this instance's first reset, which the reset
  // branch below records in an assertion's action. A string is not built by
  // synthesis, so neither the flag nor its update reaches the netlist.
  string reset_state = "random";

  // request register, held until the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      assert (!rst_n) reset_state <= "reset";
    end else if (request_load) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      req_kind <= checked_kind;
      req_conn <= checked_conn;
      req_psn <= checked_psn;
      req_ack_request <= checked_ack_request;
    end
  end

  // rtt samples leave with their request, so updates are at least two cycles apart
  assign update_valid = request_load && checked_kind == REQ_ACK && checked_sample;
  assign update_path = checked_path;
  assign update_rtt = checked_rtt;

  // A packet popped while the stages ahead move on reaches req_valid exactly
  // three cycles later, in a req_frame cycle. The property is a plain
  // expression, without |->, because Icarus parses no other kind.
  assert property (@(posedge clk)
    !(reset_state == "reset" && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
      && $past(fifo_pop && fifo_packet, 3) && $past(head_advance, 2) && $past(request_load, 1))
    || (req_valid && req_frame && req_kind == REQ_DATA
        && req_conn == $past(fifo_data[EV_CONN_HI:EV_CONN_LO], 3)
        && req_psn == $past(fifo_data[EV_PSN_HI:EV_PSN_LO], 3)));

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (reset_state == "random" || !(req_grant && !req_valid))
        else $error("rel_event_check: grant without a request");
    end
  end

  // the pop loads head, so it may change only in the time step of a clk edge;
  // each edge judges the last change before it, and a change in the edge's
  // own time step counts as one at the edge
  realtime pop_edge_time;
  realtime pop_change_time;
  logic    pop_known;
  logic    pop_change_known;

  initial begin
    pop_edge_time = -1.0;
    pop_change_time = -1.0;
    pop_known = 1'b0;
    pop_change_known = 1'b0;
  end

  always @(posedge fifo_pop or negedge fifo_pop) begin
    pop_change_time <= $realtime;
    pop_change_known <= pop_known && !$isunknown(fifo_pop);
    pop_known <= !$isunknown(fifo_pop);
  end

  always @(posedge clk) begin
    if (pop_edge_time >= 0.0 && pop_change_known && pop_change_time > pop_edge_time
        && pop_change_time != $realtime)
      $error("rel_event_check: fifo_pop changed between clk edges, at %0t", pop_change_time);
    pop_edge_time <= $realtime;
  end
`endif

endmodule
