package rel_pkg;

  // sizing
  localparam int PATHS = 63;
  localparam int PATH_BITS = 7;
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int CONN_BITS = 10;
  localparam int ENTRY_BITS = 8;
  localparam int PSN_BITS = 24;
  localparam int WINDOW = 128;
  localparam int SPAN = 32;
  localparam int SLOT_BITS = 8;
  localparam int RTT_BITS = 16;
  localparam int TIMEOUT_BITS = 8;
  localparam int EVENT_FIFO_DEPTH = 16;
  localparam int RECORD_FIFO_DEPTH = 8;
  localparam int ARM_QUEUE_DEPTH = 4;
  localparam int SCAN_CHAINS_PORT = 4;
  localparam int SCAN_CHAINS_TOP = 20;

  // word widths at the MAC pins
  localparam int EVENT_BITS = 72;
  localparam int RECORD_BITS = 40;

  // rx_event word
  localparam int EV_VALID = 71;
  localparam int EV_PARITY = 70;
  localparam int EV_TYPE_HI = 69;
  localparam int EV_TYPE_LO = 68;
  localparam int EV_PATH_HI = 67;
  localparam int EV_PATH_LO = 61;
  localparam int EV_CONN_HI = 60;
  localparam int EV_CONN_LO = 51;
  localparam int EV_PSN_HI = 50;
  localparam int EV_PSN_LO = 27;
  localparam int EV_RTT_HI = 26;
  localparam int EV_RTT_LO = 11;
  localparam int EV_ACKREQ = 10;
  localparam int EV_RSVD_HI = 9;
  localparam int EV_RSVD_LO = 0;

  localparam logic [1:0] EV_TYPE_DATA = 2'd0;
  localparam logic [1:0] EV_TYPE_ACK = 2'd1;

  // tx_record word
  localparam int REC_VALID = 39;
  localparam int REC_KIND = 38;
  localparam int REC_CONN_HI = 37;
  localparam int REC_CONN_LO = 28;
  localparam int REC_PSN_HI = 27;
  localparam int REC_PSN_LO = 4;
  localparam int REC_RSVD_HI = 3;
  localparam int REC_RSVD_LO = 1;
  localparam int REC_PARITY = 0;

  localparam logic REC_KIND_ACK = 1'b0;
  localparam logic REC_KIND_NACK = 1'b1;

  // te_send_data word
  localparam int SEND_KIND_HI = 63;
  localparam int SEND_KIND_LO = 62;
  localparam int SEND_CONN_HI = 61;
  localparam int SEND_CONN_LO = 52;
  localparam int SEND_PSN_HI = 51;
  localparam int SEND_PSN_LO = 28;
  localparam int SEND_PORT_HI = 27;
  localparam int SEND_PORT_LO = 26;
  localparam int SEND_PATH_HI = 25;
  localparam int SEND_PATH_LO = 19;

  localparam logic [1:0] SEND_KIND_ARM = 2'd0;
  localparam logic [1:0] SEND_KIND_OPEN = 2'd1;

  // te_retx_data word
  localparam int RETX_CONN_HI = 63;
  localparam int RETX_CONN_LO = 54;
  localparam int RETX_PSN_HI = 53;
  localparam int RETX_PSN_LO = 30;
  localparam int RETX_RETRY_HI = 29;
  localparam int RETX_RETRY_LO = 27;

  // request kinds on req_kind
  localparam logic REQ_DATA = 1'b0;
  localparam logic REQ_ACK = 1'b1;

  // return status on ret_status
  localparam logic [1:0] RET_NEW = 2'd0;
  localparam logic [1:0] RET_DUPLICATE = 2'd1;
  localparam logic [1:0] RET_BEYOND = 2'd2;

  // connection context word
  localparam int CTX_EXPECTED_LO = 0;
  localparam int CTX_BASE_LO = 24;
  localparam int CTX_SLOT_LO = 48;
  localparam int CTX_RETRY_LO = 56;
  localparam int CTX_LIVE = 59;

  // wheel record word
  localparam int WREC_MASK_LO = 0;
  localparam int WREC_BASE_LO = 32;
  localparam int WREC_ENTRY_LO = 56;

endpackage
