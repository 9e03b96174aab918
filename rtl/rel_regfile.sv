module rel_regfile
  import rel_pkg::*;
#(
  parameter int PORT_STATS = 5,
  parameter int BANK_STATS = 5
) (
  input  logic                                   axi_clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,
  input  logic                                   axi_awvalid,
  output logic                                   axi_awready,
  input  logic [15:0]                            axi_awaddr,
  input  logic                                   axi_wvalid,
  output logic                                   axi_wready,
  input  logic [31:0]                            axi_wdata,
  input  logic [3:0]                             axi_wstrb,
  output logic                                   axi_bvalid,
  input  logic                                   axi_bready,
  output logic [1:0]                             axi_bresp,
  input  logic                                   axi_arvalid,
  output logic                                   axi_arready,
  input  logic [15:0]                            axi_araddr,
  output logic                                   axi_rvalid,
  input  logic                                   axi_rready,
  output logic [31:0]                            axi_rdata,
  output logic [1:0]                             axi_rresp,
  input  logic [PORTS-1:0][PORT_STATS-1:0][15:0] port_count,
  input  logic [BANKS-1:0][BANK_STATS-1:0][15:0] bank_count,
  input  logic [BANKS-1:0][TIMEOUT_BITS-1:0]     lateness_max,
  input  logic                                   banks_ready,
  input  logic [PORTS-1:0]                       fifo_open,
  input  logic                                   core_clk,
  output logic [PORTS-1:0][6:0]                  cfg_reorder,
  output logic [PORTS-1:0][3:0]                  cfg_coalesce,
  output logic [PORTS-1:0][3:0]                  cfg_rto_shift,
  output logic [PORTS-1:0][7:0]                  cfg_rto_min,
  output logic [PORTS-1:0][7:0]                  cfg_restart,
  output logic [BANKS-1:0][15:0]                 cfg_tick
);

  localparam logic [31:0] BLOCK_ID = 32'h4E52_0001;

  // configuration
  logic [6:0]  reorder;
  logic [3:0]  coalesce;
  logic [15:0] tick;
  logic [3:0]  rto_shift;
  logic [7:0]  rto_min;
  logic [7:0]  restart;

  // handshake state
  logic opening;
  logic open;
  logic write_ready;
  logic write_response;
  logic read_pending;
  logic read_response;
  logic [15:2] read_address;
  logic [31:0] read_data;
  logic write;
  logic read;

  // the port stays closed for two more edges after the synchronizer releases,
  // four in all after axi_rst_n rises.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      opening <= 1'b0;
      open <= 1'b0;
    end else begin
      opening <= 1'b1;
      open <= opening;
    end
  end

  // write channel
  assign write = write_ready && axi_awvalid && axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= open && axi_awvalid && axi_wvalid && !write_ready && !write_response;
      if (write) begin
        write_response <= 1'b1;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  logic [13:0] write_word;

  assign write_word = axi_awaddr[15:2];

  // The core copies read the configuration on core_clk, outside this reset, so the configuration registers take a
  // copy of the reset that asserts at axi_clk's edge: at any edge either every bit loads its reset value or none
  // does, and the core sees the old configuration or the reset one, never a mix of the two.
  logic config_rst_n;

  rel_reset_edge u_config_reset_edge (
    .clk       (axi_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (config_rst_n)
  );

  always_ff @(posedge axi_clk) begin
    if (!config_rst_n) begin
      reorder <= 7'd8;
      coalesce <= 4'd4;
      tick <= 16'd1024;
      rto_shift <= 4'd6;
      rto_min <= 8'd4;
      restart <= 8'd64;
    end else if (write) begin
      case (write_word)
        14'h0001: begin
          if (axi_wstrb[0]) begin
            reorder <= axi_wdata[6:0];
          end
        end
        14'h0002: begin
          if (axi_wstrb[0]) begin
            coalesce <= axi_wdata[3:0];
          end
        end
        14'h0003: begin
          if (axi_wstrb[0]) begin
            tick[7:0] <= axi_wdata[7:0];
          end
          if (axi_wstrb[1]) begin
            tick[15:8] <= axi_wdata[15:8];
          end
        end
        14'h0004: begin
          if (axi_wstrb[0]) begin
            rto_shift <= axi_wdata[3:0];
          end
          if (axi_wstrb[1]) begin
            rto_min <= axi_wdata[15:8];
          end
          if (axi_wstrb[2]) begin
            restart <= axi_wdata[23:16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // read channel
  logic [1:0] read_region;
  logic [1:0] read_unit;
  logic [2:0] read_index;
  logic       read_upper;

  logic [31:0] status;

  always_comb begin
    status = '0;
    status[0] = banks_ready;
    status[8 +: PORTS] = fifo_open;
  end

  // the handshake as the registers see it: axi_arready's reset term asserts at
  // once, and would load part of read_address and not the rest
  assign read = axi_arvalid && open && !read_pending && !read_response;

  // The read address is registered before the select: from the pins, the select over the counters along the
  // strip missed by 182.7 ps at SS (run T32), so a read's data follows two cycles after its address.
  always_ff @(posedge axi_clk) begin
    if (read) begin
      read_address <= axi_araddr[15:2];
    end
  end

  assign read_region = read_address[9:8];
  assign read_unit = read_address[6:5];
  assign read_index = read_address[4:2];
  assign read_upper = (read_address[15:10] != '0) || read_address[7];

  // counters and status are read straight from the core domain. axi_clk is
  // core_clk divided by 2, so these paths are timed in one core cycle.
  always_comb begin
    read_data = '0;
    if (!read_upper) begin
      case (read_region)
        2'd0: begin
          case (read_address[6:2])
            5'd0: read_data = BLOCK_ID;
            5'd1: read_data[6:0] = reorder;
            5'd2: read_data[3:0] = coalesce;
            5'd3: read_data[15:0] = tick;
            5'd4: read_data[23:0] = {restart, rto_min, 4'd0, rto_shift};
            5'd5: read_data = status;
            default: read_data = '0;
          endcase
        end
        2'd1: begin
          if (read_index < 3'(PORT_STATS)) begin
            read_data[15:0] = port_count[read_unit][read_index];
          end
        end
        2'd2: begin
          case (read_index)
            3'd0, 3'd1, 3'd2, 3'd3: read_data[15:0] = bank_count[read_unit][read_index];
            3'd4: read_data[TIMEOUT_BITS-1:0] = lateness_max[read_unit];
            3'd5: read_data[15:0] = bank_count[read_unit][4];
            default: read_data = '0;
          endcase
        end
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_pending <= read;
      if (read_pending) begin
        read_response <= 1'b1;
      end else if (axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_pending) begin
      axi_rdata <= read_data;
    end
  end

  // the synchronizer output also closes the port at once, ahead of the next
  // edge; it reaches no register here.
  assign axi_awready = write_ready && rst_n;
  assign axi_wready = write_ready && rst_n;
  assign axi_bvalid = write_response && rst_n;
  assign axi_bresp = 2'b00;
  assign axi_arready = open && !read_pending && !read_response && rst_n;
  assign axi_rvalid = read_response && rst_n;
  assign axi_rresp = 2'b00;

  // core-domain copies, one set next to each column of partition and bank
  // values that act as another value are replaced before the core sees them
  logic [15:0] tick_core;
  logic [7:0]  restart_core;
  logic [3:0]  coalesce_core;

  assign tick_core = (tick[15:5] == '0) ? 16'd32 : tick;
  assign restart_core = (restart == '0) ? 8'd1 : restart;
  assign coalesce_core = (coalesce == '0) ? 4'd1 : coalesce;

  for (genvar n = 0; n < PORTS; n++) begin : g_column
    (* keep *)
    always_ff @(posedge core_clk) begin
      cfg_reorder[n] <= reorder;
      cfg_coalesce[n] <= coalesce_core;
      cfg_rto_shift[n] <= rto_shift;
      cfg_rto_min[n] <= rto_min;
      cfg_restart[n] <= restart_core;
      cfg_tick[n] <= tick_core;
    end
  end

`ifndef SYNTHESIS
  // read loads read_address, so between axi_clk edges it may change only with
  // axi_arvalid. Each edge judges the last change of read before it, which
  // must be in the time step of an edge or of the last change of axi_arvalid.
  realtime read_edge_time;
  realtime read_change_time;
  realtime arvalid_change_time;
  logic    read_known;
  logic    read_change_known;

  initial begin
    read_edge_time = -1.0;
    read_change_time = -1.0;
    arvalid_change_time = -1.0;
    read_known = 1'b0;
    read_change_known = 1'b0;
  end

  always @(posedge read or negedge read) begin
    read_change_time <= $realtime;
    read_change_known <= read_known && !$isunknown(read);
    read_known <= !$isunknown(read);
  end

  always @(posedge axi_arvalid or negedge axi_arvalid) begin
    arvalid_change_time <= $realtime;
  end

  always @(posedge axi_clk) begin
    if (read_edge_time >= 0.0 && read_change_known && read_change_time > read_edge_time
        && read_change_time != $realtime && read_change_time != arvalid_change_time)
      $error("rel_regfile: read changed between axi_clk edges without axi_arvalid, at %0t", read_change_time);
    read_edge_time <= $realtime;
  end

  // The core copies the configuration registers on core_clk without their reset, so their reset term may change only
  // in the time step of an axi_clk edge. Each edge judges the last change before it. A change of scan_mode leaves the
  // next edge unjudged, since the term then switches between its bypass and its flop.
  realtime config_reset_edge_time;
  realtime config_reset_change_time;

  initial begin
    config_reset_edge_time = -1.0;
    config_reset_change_time = -1.0;
  end

  always @(posedge scan_mode or negedge scan_mode) begin
    config_reset_edge_time = -1.0;
  end

  always @(posedge config_rst_n or negedge config_rst_n) begin
    if (!scan_mode) config_reset_change_time <= $realtime;
  end

  always @(posedge axi_clk) begin
    if (!scan_mode && config_reset_edge_time >= 0.0 && config_reset_change_time > config_reset_edge_time
        && config_reset_change_time != $realtime)
      $error("rel_regfile: configuration reset term changed between axi_clk edges, at %0t", config_reset_change_time);
    config_reset_edge_time <= $realtime;
  end
`endif

endmodule
