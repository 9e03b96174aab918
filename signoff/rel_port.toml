include = "signoff/rel_port.limits.toml"
design = "designs/rel_port.json"

[files]
synth = "build/rel_port/1_synth.v"
odb = "build/rel_port/6_final.odb"
gds = "build/rel_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# MAC receive: against rx_fclk at the pin
[[timing.port]]
name = ["rx_event*"]
modes = ["func"]
input_ns = [0.090, 0.640]
against = "pin"

# MAC transmit: 45 ps at the partition's pins, 15 left for the top's buffers
[[timing.port]]
name = ["tx_record*"]
modes = ["func"]
output_ns = [0.045, -0.045]
against = "pin"

# returns and settings come from a top register beside the partition
[[timing.port]]
name = ["ret_*", "cfg_*"]
modes = ["func"]
input_ns = [0.025, 0.150]

# grant, frame, look-up, reset and scan inputs cross the strip
[[timing.port]]
name = ["req_grant", "req_frame", "rto_valid", "rto_path*", "core_rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.025, 0.450]

# requests, look-up answers and event pulses cross the strip to a top register
[[timing.port]]
name = ["req_*", "rto_timeout*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.730]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# record bits 3 to 1 are reserved and always 0
[[allow]]
what = "constant_output"
names = ["tx_record[1]", "tx_record[2]", "tx_record[3]"]
reason = "reserved record bits, 0 by the interface specification"

# crossings between rx_fclk and core_clk
# The chain's last flop follows the placement, so this entry names the flop of the current layout. It comes ahead of
# the synchroniser entry, which takes that flop's other crossings.
[[crossing]]
scheme = "other"
from = ["u_record_fifo.rd_binary[3]"]
to = ["scan_out"]
reason = "the last flop of the MAC-side chain drives scan_out, which the top reads only in shift, when both sides run on the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.rd_binary[4]", "u_event_fifo.rd_gray", "u_event_fifo.u_wr_gray_sync.d", "u_fifo_drop.src_count[2]",
  "u_fifo_drop.src_gray", "u_record_fifo.rd_binary[3]", "u_record_fifo.rd_gray", "u_record_fifo.u_wr_gray_sync.d"]
reason = "Gray pointers of both FIFOs and the Gray count of dropped events, each bit into a two-flop synchroniser; synthesis merged the top bit of each binary count with its equal Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.memory"]
to = ["u_event_check.head", "u_event_check.head_valid", "u_event_fifo.rd_binary", "u_event_fifo.rd_gray"]
reason = "event words are read on core_clk only where the synchronised write pointer shows them written; the pop decision reads the head word"

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.memory"]
to = ["tx_record"]
reason = "record words are read on rx_fclk only where the synchronised write pointer shows them written"

# resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "rx_rst_n"]
reason = "scan_mode bypasses the reset synchronizers, so in shift both reset pins reach the registers that they clear directly, and with scan_en free of case analysis their functional inputs too; the tester drives the pins on the test clock"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_mac_reset.stage1", "u_mac_reset.stage2", "u_rx_reset_core.stage1", "u_rx_reset_core.stage2"]
reason = "outside pin, asserted asynchronously and released through a synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_mac_reset.stage1", "u_mac_reset.stage2"]
reason = "the core reset also clears the MAC side, through the MAC side's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_mac_open.stage1"]
reason = "the core half of the record and event FIFOs opens the MAC half only through the open-flag synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_mac_reset.stage2", "u_mac_reset_edge.stage", "u_rx_reset_core_edge.stage"]
reason = "each side's synchronised reset, and on the MAC side its edge copy, opens the other FIFO half through a two-flop synchroniser"
