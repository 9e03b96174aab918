include = "signoff/rel_top.limits.toml"
design = "designs/rel_top.json"
patience = 4

[files]
synth = "build/rel_top/1_synth.v"
odb = "build/rel_top/6_final.odb"
gds = "build/rel_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the partition's Liberty views join once the routed block gives all three corners
[[macro]]
name = "rel_port"
lef = "build/rel_port/rel_port.lef"
gds = "build/rel_port/6_final.gds"
# every view is written from the routed block with its extracted parasitics, one corner a session
lib = { slow = "build/rel_port/rel_port_ss.lib", fast = "build/rel_port/rel_port_ff.lib", typical = "build/rel_port/rel_port_tt.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# constant outputs
[[allow]]
what = "constant_output"
names = ["tx_record0[1]", "tx_record0[2]", "tx_record0[3]", "tx_record1[1]", "tx_record1[2]", "tx_record1[3]",
  "tx_record2[1]", "tx_record2[2]", "tx_record2[3]", "tx_record3[1]", "tx_record3[2]", "tx_record3[3]"]
reason = "record bits 3 to 1 are reserved and sent as 0, as the interface specification's record format states"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY (0), as the register port of the interface specification states"

[[allow]]
what = "constant_output"
names = ["axi_rdata[24]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "only ID (0x4E52_0001) has bits above 23, and these four of its bits are 0"

[[allow]]
what = "constant_output"
names = ["te_retx_data[0]", "te_retx_data[1]", "te_retx_data[2]", "te_retx_data[3]", "te_retx_data[4]",
  "te_retx_data[5]", "te_retx_data[6]", "te_retx_data[7]", "te_retx_data[8]", "te_retx_data[9]", "te_retx_data[10]",
  "te_retx_data[11]", "te_retx_data[12]", "te_retx_data[13]", "te_retx_data[14]", "te_retx_data[15]",
  "te_retx_data[16]", "te_retx_data[17]", "te_retx_data[18]", "te_retx_data[19]", "te_retx_data[20]",
  "te_retx_data[21]", "te_retx_data[22]", "te_retx_data[23]", "te_retx_data[24]", "te_retx_data[25]",
  "te_retx_data[26]"]
reason = "reserved field of the retransmit request, 0 by the interface specification"

# unread inputs
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
  "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable field lies above bit 23 (RESTART in RTO is the highest), so the top byte and its strobe are ignored"

[[allow]]
what = "unread_input"
names = ["te_send_data[0]", "te_send_data[1]", "te_send_data[2]", "te_send_data[3]", "te_send_data[4]",
  "te_send_data[5]", "te_send_data[6]", "te_send_data[7]", "te_send_data[8]", "te_send_data[9]", "te_send_data[10]",
  "te_send_data[11]", "te_send_data[12]", "te_send_data[13]", "te_send_data[14]", "te_send_data[15]",
  "te_send_data[16]", "te_send_data[17]", "te_send_data[18]"]
reason = "reserved field of the send event, ignored by the interface specification"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the core reset synchroniser beside the clock entry"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage1", "u_axi_reset_sync.stage2", "u_axi_core_reset_sync.stage1", "u_axi_core_reset_sync.stage2"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through a synchroniser on axi_clk for the register file and on core_clk for the divider"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["g_port[*].u_port.rx_rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and taken straight to its partition, which releases it through a reset synchroniser on each of its clocks, which the partition's own entries verify"

[[crossing]]
scheme = "other"
from = ["u_frame.g_port[*].rst_leaf_n"]
to = ["g_port[*].u_port.core_rst_n"]
modes = ["func"]
reason = "synchronised core reset, which reaches the partition's MAC side only through its reset and open-flag synchronisers, which the partition's own entries verify"

# scan
[[crossing]]
scheme = "other"
from = ["g_port[*].u_port.scan_out"]
to = ["scan_pipe_out"]
reason = "chain 3 of each partition ends on a MAC-side flop and is taken by the top's core_clk pipeline register. The chain is read only in shift, when scan_mode clocks both sides on the test clock, and outside shift the path is bounded to one core period like every crossing between core_clk and rx_fclk"

[[crossing]]
scheme = "other"
from = ["scan_pipe_in"]
to = ["g_port[*].u_port.scan_in"]
reason = "the top's core_clk pipeline register feeds chain 3 of each partition, which starts on a MAC-side flop through a scan mux that scan_en holds off outside shift. In shift scan_mode clocks both sides on the test clock"
