Nagano-REL specification
========================

Nagano-REL tracks the receive window of each of 1,024 connections whose
packets are sprayed over four 200G ports, builds selective NACK and coalesced
ACK records for the MACs, and times every sent packet on a timer wheel so that
the transport engine is asked to retransmit what was not acknowledged. It is
built in ASAP7 for a 1.1 GHz core clock at the slow corner (SS, 0.63 V,
100 C). What is seen at the ports and registers is specified in the
Nagano-REL interface.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size
   * - top
     - ``rel_top``
     - 1
     - about 50,000 logic cells (buffers and ties aside) and 16 SRAMs
   * - port partition
     - ``rel_port``
     - ``g_port[0].u_port`` to ``g_port[3].u_port``, one hardened block placed four times
     - 24,000 cells each

``rel_port`` is instantiated with no parameter override. Its size is set by
``PATHS`` in ``rel_pkg`` (path entries per port, 32 to 96). The whole block
is about 4 x 24,000 + 50,000 = 146,000 cells. The top's size is that of the
frozen RTL's flat synthesis (53,895 cells, 49,681 of them logic cells, run
S2); the first plan's 18,000 cells could not hold the banks' function, whose
flops alone are 8,125. By unit, from a synthesis that keeps every unit's
boundary (run S3, which costs cells, so its total is above the flat
netlist's):

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - flops
   * - bank pipeline (``rel_bank``), four
     - 23,840
     - 3,468
   * - wheel engine (``rel_wheel``), four
     - 9,578
     - 1,344
   * - window slide (``rel_window_slide``), four
     - 6,433
     - 0
   * - slot search (``rel_slot_search``), four
     - 6,128
     - 320
   * - arm queues (``rel_arm_queue``), four
     - 3,548
     - 692
   * - bank arbiters (``rel_bank_arbiter``), four
     - 204
     - 16
   * - return crossbar (``rel_return_xbar``)
     - 4,935
     - 764
   * - counters (``rel_counters``)
     - 3,551
     - 717
   * - send path (``rel_send_path``)
     - 2,372
     - 486
   * - register file (``rel_regfile``)
     - 2,127
     - 265
   * - retransmit arbiter (``rel_retx_arbiter``)
     - 490
     - 71
   * - frame, request crossbar, reset and clock
     - 122
     - 25
   * - total
     - 63,328
     - 8,168

Data flow
---------

A packet event enters its port's partition on ``rx_fclkN``, crosses into
``core_clk`` through the event FIFO, is checked and sent on the request
crossbar to the bank of its connection. The bank reads the connection's
receive window and context, sets the event's bit, slides the window and
writes both back, and returns the window on the return crossbar to the port.
The port scans it for gaps, builds NACK and ACK records and sends them back
to the MAC side through the record FIFO. ACK events go the same way to the
bank and clear live bits of the connection's timer record in one masked
write; their RTT samples update the port's path table. Send events from the
transport engine look up their path's timeout in the port's path table and
arm a record on the bank's timer wheel, whose expiries become retransmit
requests.

Partition units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - MAC capture
     - ``rel_capture``
     - 72 flops on ``rx_fclk`` behind the south pins
   * - event FIFO
     - ``rel_async_fifo``
     - 16 entries of 71 bits, Gray pointers, ``rx_fclk`` to ``core_clk``
   * - event check and steer
     - ``rel_event_check``
     - parity and field checks, request register
   * - gap scan and record builder
     - ``rel_record_builder``
     - NACK test on the returned window, coalescing table
   * - record FIFO and output
     - ``rel_async_fifo``, ``rel_record_out``
     - 8 entries of 39 bits, ``core_clk`` to ``rx_fclk``; record launch flops
   * - path RTT table
     - ``rel_path_table``
     - ``PATHS`` entries of smoothed RTT and variance, timeout look-up
   * - reset and clock
     - ``rel_reset_sync``, ``rel_reset_edge``, ``rel_sync``,
       ``rel_clock_mux``
     - MAC-side reset and the edge copies of both resets, FIFO handshakes,
       the scan clock mux ahead of the ``rx_fclk`` tree, ``tx_fclk``

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - request crossbar
     - ``rel_request_xbar``
     - each port's request to every bank; per-bank arbitration
   * - bank
     - ``rel_bank``
     - bitmap and context RAMs, pipeline, window check and slide
   * - wheel engine
     - ``rel_wheel``
     - two wheel RAMs, occupancy, slot search, expiry, arm queue
   * - return crossbar
     - ``rel_return_xbar``
     - each bank's return bus to the four ports
   * - send path
     - ``rel_send_path``
     - ``te_send`` input, timeout look-up, arm routing
   * - retransmit arbiter
     - ``rel_retx_arbiter``
     - round-robin of the banks' expiries onto ``te_retx``
   * - register file
     - ``rel_regfile``, ``rel_reset_edge``
     - AXI4-Lite, configuration and counters
   * - clocks and resets
     - ``rel_clock_div``, ``rel_reset_sync``, ``rel_clock_mux``
     - ``axi_clk`` clock gate and its enable register, reset synchronizers, scan clock muxes
   * - SRAM wrappers
     - ``rel_ram_bitmap``, ``rel_ram_context``, ``rel_ram_wheel``
     - one per macro kind

Partition boundary
------------------

The core side of a partition faces north. Every signal below is on
``core_clk`` and registered on both sides of the boundary, except where the
table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock; core reset, synchronous, active low, already synchronized
       in the top
   * - ``rx_fclk``, ``rx_rst_n``, ``rx_event``
     - in
     - 1, 1, 72
     - MAC receive (``rx_rst_n`` asynchronous)
   * - ``tx_fclk``, ``tx_record``
     - out
     - 1, 40
     - MAC transmit
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test; ``scan_out`` is 0 in the RTL and stitched in the layout
   * - ``req_frame``
     - in
     - 1
     - high in the cycles from which a packet-event request reaches its
       bank's arbitration in a frame cycle
   * - ``req_valid``, ``req_kind``, ``req_conn``, ``req_psn``, ``req_ack_request``
     - out
     - 1, 1, 10, 24, 1
     - request: kind 0 packet event, 1 ACK event
   * - ``req_grant``
     - in
     - 1
     - the request presented in the previous cycle was taken by the request
       crossbar
   * - ``ret_valid``, ``ret_status``, ``ret_advanced``, ``ret_ack_request``
     - in
     - 1, 2, 1, 1
     - return of a packet event: status 0 new, 1 duplicate, 2 beyond the
       window; the expected PSN moved
   * - ``ret_conn``, ``ret_psn``, ``ret_expected``, ``ret_window``
     - in
     - 10, 24, 24, 128
     - the event's connection and PSN, and the state after it
   * - ``rto_valid``, ``rto_path``
     - in
     - 1, 7
     - timeout look-up
   * - ``rto_timeout``
     - out
     - 8
     - the timeout of ``rto_path``, valid exactly 2 cycles after ``rto_valid``
   * - ``cfg_reorder``, ``cfg_coalesce``, ``cfg_rto_shift``, ``cfg_rto_min``, ``cfg_restart``
     - in
     - 7, 4, 4, 8, 8
     - static settings, from the register file
   * - ``stat_fifo_drop``, ``stat_bad_event``, ``stat_nack``, ``stat_ack``, ``stat_record_drop``
     - out
     - 1 each
     - one-cycle event pulses to the counters
   * - ``stat_fifo_open``
     - out
     - 1
     - level: the event FIFO is open on its core side

A request stays on ``req_*`` with ``req_valid`` high until the cycle after
the request crossbar takes it, in which ``req_grant`` is high, so a port
presents a new request at most every two cycles. The crossbar keeps, beside
each bank, one request slot for each port (pipeline cycle 4). A slot takes
the request that its port steers to its bank, by ``conn[1:0]``, while none of
that port's requests waits in any bank; to the bank it is then the port's
request one cycle later, held until the cycle after the bank's grant, in
which the bank masks it. The bank never grants the request that it granted
in the previous cycle. A port thus has at most one request waiting for a
bank, its grants stay at least two cycles apart, and its returns come in the
order of its requests. A packet-event request is granted only in a cycle
with the bank's ``frame`` high, an ACK-event request in any cycle. Each
partition's ``req_frame`` runs one cycle ahead of the banks' ``frame``, and
the port pops a packet event from its FIFO only in the cycle from which it
reaches ``req_valid`` in a ``req_frame`` cycle, so an event that is not held
up by contention is in its slot in a frame cycle and reaches its bitmap write
9 cycles after it leaves the FIFO.

Event FIFO depth
----------------

The MAC has no back-pressure, so the event FIFO holds the backlog that bank
conflicts build. A bank takes one packet event per frame of two core cycles
and grants its read slots round-robin among the waiting ports, and every
other frame goes to a waiting arm or expiry first. With ``k`` ports waiting,
each is granted at least one frame in ``k`` (every ``2k`` cycles), or one in
``2k`` while wheel work waits. A port at the MAC's full rate sends one event
every 3.2 ns, which is 3.52 core cycles, so its backlog grows whenever that
interval is longer.

A port holds 20 events: 16 in the FIFO, one each in its FIFO output, check
and request registers, and one in its request slot beside the bank. The
burst limits in Nagano-REL interface, Event buffering, come from the
reference model for a port that holds 19 events, with two margins, so they
are lower bounds. The port's first
grant is taken as 21 core cycles after the launch of the burst's first event
(capture and write in two ``rx_fclk`` cycles, the pointer synchronizer, the
three core registers, the crossbar's request slot and a full round of four
frames). A pop is taken to reach
the writer's full flag 6 core cycles late (three ``rx_fclk`` edges). With 16
entries a four-way conflict at the full rate is absorbed for 29 events per
port, about 100 core cycles. A sustained conflict overflows any depth, and
doubling the depth would add about 1,100 flops to each partition for 28
more events, so the depth stays at 16.

Bank pipeline and memory schedule
---------------------------------

The bitmap and context RAMs of a bank are single-port, with a read latency
of one cycle. All four banks share one frame phase set by the core reset:
read slots fall in the cycle after a ``req_frame`` cycle and write-backs
three cycles after the read.

.. list-table::
   :header-rows: 1

   * - cycle from FIFO exit
     - unit
     - work
   * - 1
     - partition
     - FIFO output register
   * - 2
     - partition
     - check
   * - 3
     - partition
     - steer, request register (``req_valid``)
   * - 4
     - crossbar
     - wire along the strip, request slot beside the bank
   * - 5
     - bank
     - arbitration, bank input register
   * - 6
     - bank
     - bitmap and context read (read slot)
   * - 7
     - bank
     - M1: window check, compare, select and bit set
   * - 8
     - bank
     - M2: window slide and record decisions
   * - 9
     - bank
     - bitmap, context and wheel write (write slot); return bus register

An event that is not held up is in the write slot in cycle 9, with its pop
from the event FIFO as cycle 1. The crossbar stage is the one that the
first plan held spare for the floorplan: without it, the ports' requests ran
from the partitions' request registers along the strip straight into the
banks' arbitration, about 265 ps of buffered wire and 710 ps of compare and
select logic after 315 ps inside the partition, and missed setup by 227.9 ps
at SS on run T30's global route (280 endpoints). The
assertions below hold this schedule in every testbench run. Each reads only
the signals of its own module, so the partition's netlist can replace its RTL
in gate-level simulation, and each judges only after its own instance has
been reset, because the banks and partitions take their resets from pipeline
registers that start at random there.

.. list-table::
   :header-rows: 1

   * - module
     - assertion
     - cycles
   * - ``rel_event_check``
     - a packet event popped while the FIFO output and check registers move
       on is in ``req_valid`` 3 cycles later, in a ``req_frame`` cycle
     - 1 to 4
   * - ``rel_frame``
     - every partition's ``req_frame`` is the inverse of every bank's
       ``frame``, that is the banks' frame one cycle ahead
     - 3 to 4
   * - ``rel_request_xbar``
     - a request taken in one cycle is on its bank's port in the next, with
       its kind, connection, PSN and ACK request
     - 3 to 4
   * - ``rel_request_xbar``
     - a bank grants only a request that was in its slot in the cycle before,
       and the slot still holds it in the cycle of the grant register
     - 5 to 6
   * - ``rel_request_xbar``
     - at most one request of a port waits for a bank
     - 4 to 5
   * - ``rel_bank``
     - a packet-event request in a frame cycle, with no other port and no
       arm or expiry requesting, is granted in that cycle
     - 5
   * - ``rel_bank``
     - a granted packet event is in the write slot 4 cycles after its grant,
       with its connection, PSN and port
     - 5 to 9
   * - ``rel_bank``
     - the return bus is valid in the cycle after the write slot
     - 9 to 10
   * - ``rel_return_xbar``
     - the partition's ``ret_*`` follow the bank's return bus by one cycle
     - 10 to 11

The bypass has assertions of its own in ``rel_bank``, for packet events of
one entry granted in consecutive frames. The second event is granted in its
frame whenever it is the only request there, as any packet event is, and in
its M1 cycle the first is in the write slot with the bypass selected, so the
second reaches its own write slot 4 cycles after its grant.

Frame work reads both RAMs in a read slot and writes them in the write slot:
packet events, connection opens, arms and expiries. A second frame work on
the same entry reads the RAMs before the first has written them. M1 compares
its entry with the work in the write slot and, on a match, takes that work's
whole state (128-bit window and 64-bit context word) in place of the RAM
data; where that work did not write the bitmap, the RAM's window is kept. In
parallel, M1 computes ``dist(p, E)`` against both candidates and the compare
selects the result. The loop after the compare is a 192-bit select and an OR
of one decoded bit, so back-to-back packet events never stall.

An ACK event is single-access work: it reads only the context, in any cycle
that frame work leaves the context RAM free, and makes one masked write to
the wheel RAM two cycles later. A bank therefore takes one ACK event every
cycle. An ACK event is not granted in the cycle after the grant of an arm or
an expiry, because its read would take that work's free write slot and its
masked clear would then meet that work's record write on the wheel RAM's one
write port. Work that touches the wheel (ACK events, arms, opens, expiries)
is interlocked by entry: it is not granted while other wheel work on the same
entry is between its context read and its last write. Packet events are not
interlocked with anything.

.. list-table::
   :header-rows: 1

   * - work
     - bitmap RAM
     - context RAM
     - wheel RAM
   * - packet event
     - read, write
     - read, write
     - none
   * - connection open
     - write (read slot unused)
     - read, write
     - none; the old slot is freed in the occupancy register
   * - ACK event
     - none
     - read
     - masked clear (write port)
   * - arm
     - none
     - read, write
     - record read in M1, record write
   * - expiry
     - none
     - read, write
     - record read again in M1, record write

Context word: ``[23:0]`` expected PSN, ``[47:24]`` record base (the oldest
unacknowledged PSN), ``[55:48]`` wheel slot, ``[58:56]`` retry count,
``[59]`` record live, ``[63:60]`` 0. Wheel record: ``[31:0]`` live mask,
``[55:32]`` base PSN, ``[63:56]`` entry. Bit 0 of the slot selects the wheel
RAM and bits 7 to 1 its address.

The wheel keeps a 256-bit occupancy register, held relative to ``now`` so
that a tick is a rotate. A new record's slot is the first free one from
``now + T`` onwards, with a timeout of 0 taken as 1, searching at most to
``now - 1``. The search runs over M1 and M2 and the slot is taken in the
occupancy register at the end of M2, so the next frame work sees it. ``now``
does not advance while wheel work is between its grant and the end of M2.

A slot that waits in the expiry queue keeps its occupancy bit until its
expiry is served, so no search takes it. An expiry's restart counts the
expiring slot as free. An arm that re-bases or moves a live record counts
the record's own slot as free unless that slot waits in the expiry queue,
which M1 finds by comparing the context's slot with the four queue entries.
Without the own slot, an arm into a full wheel could wait for a slot that
only its own move would free, and block the arm queue behind it.

In M2 an arm that lies 32 or more ahead of the record base clears the live
bits behind ``psn - 31`` before it looks for the lowest live PSN, as
Nagano-REL interface, Retransmit records, requires. A refusal is left only
for an arm behind the base.

When ``now`` moves past an occupied slot, the slot's number joins the
expiry queue (four entries) unless a live entry of the queue already holds
it. Without this check an expiry that waits a whole revolution behind
``te_retx`` would be queued a second time and expire its restarted record a
revolution early. ``now`` does not advance while the queue is full. An arm
that moves a record, or an open that ends one, frees the old slot and marks
its queue entry cancelled, and a cancelled entry is dropped when it reaches
the head. An expiry reads its record in advance to learn the entry, and again
in M1 of its own frame, so it sees every ACK that landed while it waited. It
acts only when its entry's context names a live record in the expiring slot,
and otherwise writes nothing and frees nothing. One expiry is in the pipeline
at a time, and none is granted while the bank's retransmit request waits,
either in the bank or in the ``te_retx`` output register (``retx_held``).
Arms and expiries are granted at least one read slot in eight while they
wait.

After ``core_rst_n`` each bank writes zeros to every address of its four
RAMs (256 cycles) before it grants any request; the send path is closed and
the ports' requests wait meanwhile. The core reset also clears each bank's
round-robin pointer, which names the port granted last, to port 0, so of the
ports waiting when the RAM clear ends port 1 is granted first, then ports 2,
3 and 0.

Expiry and retransmission
~~~~~~~~~~~~~~~~~~~~~~~~~

A record keeps no timeout. The send path looks up the timeout of the arming
PSN's path and hands it to the bank with the arm, which uses it only to
place the record for that arm. Every later deadline of the record is set by an
expiry, and an expiry has only ``RESTART``. An expiry whose base PSN is live
asks for a retransmit and restarts the record at ``now + RESTART``. An
expiry whose base PSN has been acknowledged, with a later PSN still live,
re-bases the record to its lowest live PSN and also restarts it at
``now + RESTART``, not at the timeout of the path on which that PSN was
sent.

The new base PSN is therefore asked for ``RESTART`` to ``RESTART + 1`` ticks
after the old base's deadline, whatever its own path's timeout, which puts
the request between ``T + RESTART`` and ``T + RESTART + 2`` ticks after the
arm of the old base, with ``T`` the old base's timeout. For example, with
PSN 0 armed on a path of 54 ticks, PSN 1 on a path of 6 ticks, PSN 0
acknowledged and ``RESTART`` at 20 ticks, PSN 1 is asked for 74 to 76 ticks
after the arm of PSN 0, not 60. A ``RESTART`` shorter than the new base's
path timeout can ask the transport for a packet that is still in flight,
and a longer one leaves a lost packet waiting longer than its path's
timeout. The testbench run ``wheel`` holds this timing for both orders of
the two paths.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - uncertainty setup / hold
     - modes
   * - ``core_clk``
     - port ``core_clk``, north edge
     - 0.909 ns
     - 25 / 8 ps
     - func
   * - ``axi_clk``
     - generated on ``u_clock_div.u_gate/GCLK``, edges 1, 2 and 5 of
       ``core_clk``
     - 1.818 ns
     - 25 / 8 ps
     - func
   * - ``axi_aclk``
     - generated on output port ``axi_aclk`` from the gate's output,
       combinational
     - 1.818 ns
     - 25 / 8 ps
     - func
   * - ``rx_fclk0`` to ``rx_fclk3``
     - ports, south edge
     - 1.6 ns
     - 40 / 8 ps
     - func
   * - ``tx_fclk0`` to ``tx_fclk3``
     - generated from ``rx_fclkN`` on output ports
     - 1.6 ns
     - 8 / 8 ps
     - func
   * - ``scan_clk``
     - port ``core_clk``
     - 5.0 ns
     - 25 / 8 ps
     - shift
   * - ``scan_axi_clk``, ``scan_rx_fclk0`` to ``scan_rx_fclk3``
     - generated from ``scan_clk`` on the gate's output and on the
       partitions' ``rx_fclk`` pins
     - 5.0 ns
     - 25 / 8 ps
     - shift

In ``shift``, ``scan_mode`` is 1 by case analysis. ``scan_en`` is left
free, so its paths to every scan flop's enable are timed against the test
clock with the 2.0 ns budget of every other port. ``scan_mode`` selects ``core_clk`` at a clock mux ahead of every ``rx_fclk``
tree, holds the ``axi_clk`` gate open through its test enable, and bypasses
the reset synchronizers. ``axi_clk`` is synchronous to ``core_clk``, so the
register file's paths into and out of the core are timed as ordinary paths.
``rx_fclkN`` is asynchronous to ``core_clk`` and to the other ports, and
crosses only through the event and record FIFOs and the reset handshakes.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the north edge above the root of its trunk, which
stands at the middle of the strip (x = 389.178 um in run T30). The trunk is a
balanced binary tree along the strip on sites that placement keeps free, on a
spine at y = 95.58 um in the bank band, above the SRAM columns. The root
drives two branches of a quarter of the core's length (194.049 um) to the west
and east branch nodes, each through a repeater at its middle, placed about 3
um above the spine (11 rows in run T30). Each branch node drives two twigs,
and each twig node two taps, the spacing halving at every level. Every node is
a ``BUFx16f_ASAP7_75t_L``, and the tree stage puts the trunk's buffers on
their sites, fixed. Every tap is 194.049 + 97.025 + 48.512 = 339.586 um of
spine and five buffers from the root. The x figures below are those of the
buffers in run T30's tree-stage database, which stand on the site grid within
0.03 um of the planned points.

.. list-table:: trunk nodes, run T30
   :header-rows: 1

   * - node
     - count
     - x (um)
     - drives
   * - root
     - 1
     - 389.178
     - the two repeaters
   * - repeater
     - 2
     - 292.140, 486.216
     - the branch nodes; the feeds of partitions 1 (west) and 2 (east)
   * - branch node
     - 2
     - 195.156, 583.200
     - two twig nodes each; the feeds of partitions 0 (west) and 3 (east)
   * - twig node
     - 4
     - 98.118, 292.140, 486.216, 680.238
     - two taps each
   * - tap
     - 8
     - 49.572, 146.610, 243.648, 340.686, 437.670, 534.708, 631.746,
       728.784
     - the leaf tree of one eighth of the strip (97.025 um); one tap also
       feeds the ``axi_clk`` gate

The floorplan holds the pin on the north edge within 1 um of the middle of the
strip, so only about 26 um of wire lie ahead of the root, most of it the 25.3
um down to the spine. In run T30 the pin placer put it at x = 390.156 um on
M5. Left to the pin placer among the transport-engine pins, it stood at x =
459.36 um in run T29, with about 103 um of wire ahead of the root. Such wire
delays every sink alike, so it costs insertion but no skew.

The trunk's nets and the partitions' feeds are routed on M4 to M7 with a
non-default rule of twice the minimum spacing on every layer at the minimum
width. Twice the width would lower the resistance, but ASAP7's width tables
allow nothing between the minimum and five times it (0.032 and then 0.16 um
on M6 and M7), so the rule doubles the spacing instead, which lowers the
wires' coupling.

At the tree stage every top register's clock pin moves from ``core_clk`` to
the tap nearest it along the strip, and the tree builder builds the leaf trees
below the taps. A tap that is left without registers is removed with its net.
In run T30 every tap kept registers, the west and east taps only 19 and 2, so
the trunk has 17 buffers. The early taps are then padded with ``BUFx2`` cells
at their inputs until the registers of every tap see the clock, on average,
with those of the latest tap. Padding stops once a sink is within 12 ps of its
target.

The SRAMs' clock pins stay off the leaf trees while they are built, because
the tree builder would put them on the partitions' macro tree and clock them
well before the registers. Afterwards each SRAM gets a ``BUFx12`` of its own
beside its pins, fed from two levels above the leaf buffer nearest it, so
that it is clocked one buffer (about 35 ps) ahead of its bank's registers.
The RAMs' inputs need 50 ps of hold, and their read data, the slowest paths
of a bank, leave earlier. A RAM clock pin takes 25 fF, so no pin hangs on a
tree net directly.

The partitions' clock pins join the trunk after the tree, because the tree
builder balances them against the top's registers without their internal
latency. Partitions 0 and 3 are fed from the branch nodes and partitions 1
and 2 from the repeaters, which stand over them. Padding can only delay, and
fed from the branch nodes, partitions 1 and 2 arrived 9 to 26 ps after their
target in run T29. Each feed is a chain of trunk buffers at most 100 um
apart, padded until its pin sees the clock at the top registers' mean arrival
less the midpoint of its own clock tree path in its slow view (138.3 to
178.8 ps rising in E3's view, midpoint 158.5 ps). In run T30 that target was
260.4 ps.

.. list-table:: partition feeds at the tree stage, run T30
   :header-rows: 1

   * - partition
     - fed from
     - feed buffers
     - padding buffers
     - arrival at the pin (ps)
   * - 0
     - west branch node
     - 2
     - 0
     - 268.6
   * - 1
     - west repeater
     - 1
     - 4
     - 254.4
   * - 2
     - east repeater
     - 1
     - 5
     - 267.7
   * - 3
     - east branch node
     - 2
     - 0
     - 276.3

``axi_clk`` is ``core_clk`` through the clock gate ``u_clock_div.u_gate``
(``ICGx2_ASAP7_75t_L``), which the divider register enables in every other
cycle. It rises on edges 1 and 5 of ``core_clk`` and falls on edge 2 (25%
duty), so the register file hangs one cell below the ``core_clk`` tree. The
gate joins the trunk after the tree at the tap nearest it, or at that tap's
twig node when the register file would still be more than 12 ps late there,
and it is padded until the register file's registers see the clock, on
average, with the core registers. The tree builder builds the register file's
tree below the gate.

These steps are judged on placement estimates, which misjudged the taps by up
to 30 ps against the first global route of run T31, and the tree builder's
leaves under one tap spread there by up to 80 ps. The clock is therefore
balanced once more on the first global route's parasitics. The target is the
97th percentile of the leaf buffers' mean register arrivals less 12 ps. Every
register leaf of ``core_clk`` and ``axi_clk`` that is more than 8 ps early
gets ``BUFx2`` cells at its input, about 18 ps each. Each SRAM's buffer is
padded to the target less the SRAMs' lead of 35 ps, and each partition's pin
to the target less the midpoint of its own tree, at about 22 ps a buffer.
The new buffers change the routes of their parents' nets, which moved whole
subtrees by up to 50 ps, so a second pass, after an incremental route, pads
what the first left early. On T31's first route the two passes took the top
registers from 470.9 to 561.1 ps to 521.7 to 556.0 ps at SS, and the SRAMs
to 499.6 to 515.6 ps, with 880 buffers (a trial on that database outside the
flow; run T32 is the first to take it in the flow).

Clock budgets
~~~~~~~~~~~~~

``core_clk`` is budgeted through the hierarchy at SS, with the late derate,
over every register and SRAM clock pin that it alone reaches.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - basis
   * - insertion, pin to any clock pin
     - at most 595 ps
     - limit
   * - skew over all those pins
     - at most 100 ps
     - limit
   * - partition, its pin to its registers
     - 172 to 189 ps
     - run C7
   * - top, ``core_clk`` pin to a partition's pin
     - at most 406 ps
     - derived below
   * - top's own spread over the taps, partition pins and leaf trees
     - about 44 ps
     - derived below

The top's part of the insertion is what the partition leaves of the limit,
595 - 189 = 406 ps, and the top's registers are balanced against the
partitions' registers at the same depth. The skew limit covers three parts.
The partition's own spread takes 189 - 172 = 17 ps. The derates take the
difference between the late and the early view of the top's part, because a
hold check between two branches takes one end early and the other late, and
the branches share only the root: the 406 ps are a late figure (1.05), which
the early view (0.95) puts at 406 x 0.95 / 1.05 = 367.3 ps, 38.7 ps less.
The top's own spread keeps the rest, 100 - 17 - 38.7 = 44 ps, for the balance
of the taps, of the partition pins and of the leaf trees.

A path that runs long spends this spread at once. The longest paths run about
440 um from the root to the far registers: 335.05 um of spine to a tap and up
to 106.5 um along and across the strip from the tap, 441.6 um at most in the
placement of run T29. At SS a ``BUFx16f`` stage over 95.7 um of M6 (11.9
ohm/um and 0.176 fF/um in the platform's figures) takes 41.3 ps rising, or
0.43 ps/um, and the same stage over 114.8 um takes 47.4 ps, so wire added
between the same buffers costs 0.32 ps/um (OpenSTA on a chain of four such
stages, without derates). A branch that runs 20% long adds 88 um to a 440 um
path, which costs from 88 x 0.32 = 28 ps to 88 x 0.43 = 38 ps, or 29 to 40 ps
with the late derate, about 35 ps and most of the top's 44 ps. The trunk must
therefore be routed close to its span.

Resets
------

``core_rst_n`` is synchronized once in the top near the clock entry and
reaches the banks, the send path and the partitions as a synchronous reset,
through pipeline registers that release the banks' frame phase and the
partitions' reset in the same cycle. Inside a partition, ``core_rst_n`` and
``rx_rst_n`` are combined and synchronized into ``rx_fclk`` for the MAC side,
and ``rx_rst_n`` is synchronized into ``core_clk`` for the core halves of the
port's FIFOs. ``axi_rst_n`` is synchronized into ``axi_clk``, and also into ``core_clk``
for the enable of the ``axi_clk`` clock gate. The enable is cleared only
while both ``core_rst_n`` and ``axi_rst_n`` are asserted, so ``axi_aclk``
runs through either reset alone and starts in a known phase after both: it
rises first on the fourth ``core_clk`` edge after the earlier release (two
edges for the synchronizer, one for the enable register and one for the
gate's latch). The reset
synchronizers assert asynchronously and release after two edges of their
clock; every other register has a synchronous reset, because the ASAP7 scan
flops have no asynchronous reset.

An asynchronous assertion must not reach the D input or load enable of a
register that the reset does not clear, nor the reset term of a register
whose value is read outside that reset, since a fall between two edges
would split that register. Inside a partition each synchronizer's output is
therefore copied by one more flop, which asserts and releases at its
clock's edge, one edge after the synchronizer. The FIFO halves, the event
valid gate and the count of dropped events take the copy. The immediate
output reaches only the record launch's valid flop, which it clears so that
bit 39 falls at the first ``rx_fclk`` edge after the assertion, and the core
half's open-flag synchronizer, together with the copy, so that the core
half closes at once and opens only after the MAC half's pointers have been
cleared. In the top, the register file's configuration registers, which
the core copies on ``core_clk`` outside ``axi_rst_n``, take the same kind of
copy of the ``axi_clk`` synchronizer's output, so that at any edge either
all of them load their reset values or none does. The register port's ready
and valid outputs take the synchronizer's output and fall at once, and the
read handshake leaves out its reset term for the same reason.

Each FIFO half is opened by a flag from the other side: the other half's
synchronized reset, passed through a two-flop synchronizer. A half leaving
reset therefore stays closed until the other half has been cleared in its own
clock, and stays closed while the other clock is stopped.

Scan
----

Every register except the synchronizers and the scan pipeline registers is a
scan flop. The flow swaps the scan flops in after the floorplan and stitches
them by location after global placement, one clock domain to a chain. Chain
``N`` runs from ``scan_in[N]`` to ``scan_out[N]``, and chain ``4p + c`` is
chain ``c`` of partition ``p``. In shift ``scan_mode`` and ``scan_en`` are 1,
and every chain shifts on ``core_clk`` (the partitions' MAC sides through
their clock muxes).

.. list-table::
   :header-rows: 1

   * - chains
     - made of
     - functional clock
     - flops
   * - 0, 4, 8, 12
     - partition chain 0 and two top registers
     - ``core_clk``
     - 1,461
   * - 1, 5, 9, 13
     - partition chain 1 and two top registers
     - ``core_clk``
     - 1,461
   * - 2, 6, 10, 14
     - partition chain 2 and two top registers
     - ``core_clk``
     - 1,459
   * - 3, 7, 11, 15
     - partition chain 3 (MAC side) and two top registers
     - ``rx_fclk``
     - 1,268
   * - 16, 17, 18
     - top
     - ``core_clk``
     - 2,880
   * - 19
     - top
     - ``axi_clk``
     - 77

The partition chains are those of run E3 and the top's own chains those of
run T31's placement.

Scan pipeline
~~~~~~~~~~~~~

Each of the 16 partition chains has a ``core_clk`` register without reset at
each end in the top (``scan_pipe_in`` after ``scan_in``, ``scan_pipe_out``
ahead of ``scan_out``). A pattern therefore needs two more shift cycles on
these chains than in the partition alone. The top's own chains have no such
register.

The scan pins stand at the west end, and partition 3's chains start and end
650 um along the strip. Outside shift, the functional constraints hold the
scan ports to the transport budget of 410 ps of the 909 ps period. Without the
registers, ``scan_in[15]`` to partition 3 missed by 307.9 ps and partition
3's ``scan_out[3]`` to ``scan_out[15]`` by 313.7 ps on run T30's global route
at SS. The partition's own clock-to-output on ``scan_out[3]`` is 387.4 ps,
because its chain 3 ends on an ``rx_fclk`` register. That leaves 112 ps for
the wire, which needs about 425 ps buffered, so no placement could meet the
budget. With the registers, the port paths end at a register, and the wire
between a register and a partition pin has a whole period. On chain 3 it is
bounded by the 909 ps maximum delay between ``core_clk`` and ``rx_fclkN``, and
on chains 0 to 2 it is an ordinary ``core_clk`` path.

The pipeline registers must stay plain flops on no chain of the top. The RTL
marks them with the attribute ``scan_pipeline``. Synthesis keeps them under
their RTL names and lists them (``1_synth.pipeline``), the scan swap leaves
them plain, and the stitching takes only scan flops. The scan simulation
requires exactly one such flop between each scan port and its partition
chain and no plain flop on any other link (``SCAN_PORT_STAGES`` in the top's
``config.mk``).

Bank boundary
-------------

``rel_bank`` holds one bank: its four RAM wrappers, its pipeline and its
wheel engine with the arm and expiry queues. Its parameter ``BANK`` is the
bank's number. Every output is registered.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset, active low
   * - ``frame``
     - in
     - 1
     - high in the cycles in which frame work can be granted; the read slot
       is the next cycle
   * - ``port_valid``, ``port_kind``, ``port_ack_request``
     - in
     - 4, 4, 4
     - requests of ports 0 to 3 whose ``conn[1:0]`` is ``BANK``
   * - ``port_conn``, ``port_psn``
     - in
     - 4 x 10, 4 x 24
     - request fields, packed with port 0 in the low bits
   * - ``port_grant``
     - out
     - 4
     - high in the cycle after the bank granted that port's request
   * - ``arm_valid``, ``arm_ready``
     - in, out
     - 1, 1
     - arm queue handshake; ``arm_ready`` depends on the queue alone
   * - ``arm_open``, ``arm_conn``, ``arm_psn``, ``arm_timeout``
     - in
     - 1, 10, 24, 8
     - 0 arm, 1 connection open; connection; PSN; timeout in ticks (arm)
   * - ``ret_valid``, ``ret_port``, ``ret_status``, ``ret_advanced``, ``ret_ack_request``
     - out
     - 1, 2, 2, 1, 1
     - return bus of a packet event and its destination port
   * - ``ret_conn``, ``ret_psn``, ``ret_expected``, ``ret_window``
     - out
     - 10, 24, 24, 128
     - as at the partition boundary
   * - ``retx_valid``, ``retx_ready``, ``retx_data``
     - out, in, out
     - 1, 1, 64
     - retransmit request, in the ``te_retx_data`` format
   * - ``retx_held``
     - in
     - 1
     - the bank's last request waits in the ``te_retx`` output register
   * - ``cfg_tick``, ``cfg_restart``
     - in
     - 16, 8
     - ``TICK`` and ``RESTART``
   * - ``ready``
     - out
     - 1
     - the RAM clear after reset has ended
   * - ``stat_duplicate``, ``stat_beyond``, ``stat_arm_refused``, ``stat_retx``
     - out
     - 1 each
     - one-cycle event pulses to the counters
   * - ``lateness_max``
     - out
     - 8
     - greatest expiry lateness in ticks since reset

The return bus is valid in the cycle after the write slot. Arbitration
happens in the ``frame`` cycle for frame work and in any cycle for ACK
events; ``port_*`` come straight from the partitions' request registers
across the strip, so the arbiter's logic must be shallow.

Floorplan
---------

The top is a strip of 778.356 x 120.96 um (6.4:1, run T30) between the MAC/PCS
row to the south and the transport engine to the north. The four partitions
stand in a row on the south edge in port order. Partitions 1 and 2 abut, and
the gaps between partitions 0 and 1 and between partitions 2 and 3 hold the
SRAMs of banks 0 and 1 and of banks 2 and 3, in columns that stand on the
south edge of the strip. Above the partitions and the SRAM columns, the bank
band carries the bank logic, the crossbars, the send path and the register
file, and holds no macro over the whole length.

Every SRAM is upright: a compiled memory in a FinFET process keeps the gate
direction of its process, so it may be placed at R0, R180, MX or MY only.
Upright, each SRAM has all its signal pins on one vertical edge (M4), spread
over its height, and R0 puts them on the west edge and MY on the east edge.

.. list-table:: bands, south to north, run T30
   :header-rows: 1

   * - band
     - y (um)
     - height (um)
     - contents
   * - core margin
     - 0 to 1.08
     - 1.08
     - none
   * - port band
     - 1.08 to 4.32
     - 3.24
     - the top's buffers on the MAC pins, below each partition
   * - partitions
     - 4.32 to 59.40
     - 55.08
     - ``g_port[N].u_port`` at R0; in the two gaps, the SRAM columns, which
       start at 2.16 um
   * - bank band
     - 59.40 to 119.88
     - 60.48
     - bank logic, crossbars, send path and register file; the bitmap RAMs
       reach 86.16 um and the context RAMs 80.88 um, and the band above
       86.16 um is free of macros over the whole length; the ``core_clk``
       trunk runs at 95.58 um
   * - core margin
     - 119.88 to 120.96
     - 1.08
     - none

.. list-table:: columns, west to east, run T30
   :header-rows: 1

   * - column
     - x (um)
     - width (um)
     - contents
   * - register column
     - 1.08 to 18.576
     - 17.496
     - register file, ``axi_clk`` clock gate and register-port reset
       synchronizers, with the register port and test pins on the west edge;
       their region also takes the bank band over the west half of
       partition 0
   * - partition 0
     - 18.576 to 152.064
     - 133.488
     - ``g_port[0].u_port``
   * - gap of banks 0 and 1
     - 152.064 to 264.384
     - 112.32
     - SRAM columns of banks 0 and 1
   * - partitions 1 and 2
     - 264.384 to 531.360
     - 2 x 133.488
     - ``g_port[1].u_port`` and ``g_port[2].u_port``, abutting at 397.872 um
   * - gap of banks 2 and 3
     - 531.360 to 643.680
     - 112.32
     - SRAM columns of banks 2 and 3
   * - partition 3
     - 643.680 to 777.168
     - 133.488
     - ``g_port[3].u_port``
   * - east margin
     - 777.168 to 777.276
     - 0.108
     - none

Each gap holds the columns below, west to east, for its west bank b and east
bank b+1. The x figures are those of the gap of banks 0 and 1 in run T30.
The gap of banks 2 and 3 is the same, 379.296 um further east.

.. list-table:: SRAM columns of a gap, run T30
   :header-rows: 1

   * - column
     - x (um)
     - width (um)
     - contents and pin edge
   * - pin channel
     - 152.064 to 161.660
     - 9.596
     - rows beside partition b
   * - bitmap column b
     - 161.660 to 178.380
     - 16.72
     - bitmap RAM b at R0, 2.16 to 86.16 um, pins west toward partition b
   * - outer channel b
     - 178.380 to 185.384
     - 7.004
     - rows beside the wheel pair and the context RAM of bank b
   * - wheel pair b
     - 185.384 to 203.184
     - 8.36 + 1.08 + 8.36
     - odd wheel RAM at R0 (pins west) and even wheel RAM at MY (pins east),
       2.16 to 35.76 um; context RAM b at R0 above them, 38.88 to 80.88 um,
       pins west
   * - wheel channel
     - 203.184 to 213.264
     - 10.08
     - rows between the inner wheel RAMs of banks b and b+1
   * - wheel pair b+1
     - 213.264 to 231.064
     - 8.36 + 1.08 + 8.36
     - even wheel RAM at R0 (pins west) and odd wheel RAM at MY (pins east);
       context RAM b+1 at MY above them, flush with the pair's east edge,
       pins east
   * - outer channel b+1
     - 231.064 to 238.068
     - 7.004
     - rows beside the wheel pair and the context RAM of bank b+1
   * - bitmap column b+1
     - 238.068 to 254.788
     - 16.72
     - bitmap RAM b+1 at MY, pins east toward partition b+1
   * - pin channel
     - 254.788 to 264.384
     - 9.596
     - rows beside partition b+1

Each bitmap RAM therefore faces its own partition, each bank's outer wheel RAM
and context RAM face the outer channel, and the two inner wheel RAMs share the
wheel channel.

Sizes
~~~~~

Macro origins lie on a 2.16 um grid in y, the smallest step common to the
rows (0.27 um) and the M4 tracks (0.048 um), so that every SRAM pin lies on an
M4 track. Partition origins lie on a 0.432 um grid in x, common to the sites
(0.054 um) and to the M5 tracks of the partition pins (0.048 um).

The length follows from the columns. A gap takes 2 x 9.504 (pin channels) +
2 x 7.004 (outer channels) + 2 x 16.72 (bitmap RAMs) + 2 x 17.8 (wheel
pairs) + 10.08 (wheel channel) = 112.136 um, so a partition and its gap take
245.624 um, which is rounded up to 569 steps of the 0.432 um grid
(245.808 um). The 0.184 um gained widens each of the two pin channels to
9.596 um. Four partitions and two gaps take 4 x 133.488 + 2 x 112.32 =
758.592 um. Partition 3 ends on the grid 0.108 um inside the core's east
edge, and the register column takes the rest of the core, 17.496 um (at least
12 um are required for the register file). The die is 1.08 + 17.496 +
758.592 + 0.108 + 1.08 = 778.356 um long.

The height follows from the utilization. Every instance in the core counts,
the top's cells with their taps, the SRAMs and the partitions, over the whole
core, as ``report_design_area`` gives it. At the floorplan of run T30 the
instances take 7,737 + 10,674 + 29,410 = 47,821 um2. At 52% they need
47,821 / 0.52 = 91,963 um2 of core, which is 118.48 um over the core's length
of 776.196 um. With the two 1.08 um margins the die height is rounded up to
the 2.16 um macro grid, 56 steps or 120.96 um, so the core is 118.8 um
(440 rows) high and 92,212 um2 large, and the floorplan stands at 51.9%.
After placement in run T30 the instances take 48,415 um2, 52.5%. The
partitions and the port band take 3.24 + 55.08 = 58.32 um of the core's
height, which leaves the bank band 60.48 um.

A bitmap RAM is 84 um high and stands from 2.16 um, so 33.72 um of the bank
band stay free of macros above it (the floorplan requires at least 30 um).
The context RAM stands above its wheel pair with one row keep-out of each
between them: 2.16 + 33.6 + 1.08 + 0.54 = 37.38 um, rounded up to the grid at
38.88 um, so its top lies at 80.88 um, below the bitmap columns' top.

Cuts
~~~~

``make cut-table`` counts the nets that must cross a vertical cut through the
strip and the horizontal tracks that are free there. The cuts are the middle
of the strip, both edges of every partition and the middle of every bitmap
RAM, the tallest macro of the gaps. A net crosses a cut when its pins lie on
both sides of it. Each crossing net is put in a group by the nearest named
register, port or partition pin, traced through the unnamed cells of
synthesis and repair. A net that reaches several groups at the same depth
goes to the first of return, request, send and retransmit, configuration and
tick (with the statistics to the counters), other. Nets on register or SRAM
clock pins count as clock, and a chain link whose pins on one side of the cut
are all scan pins counts as scan.

The free tracks are those of M2, M4 and M6 at the cut. M4 and M6 have pitches
of 0.048 and 0.064 um, and M2 has seven tracks in every 0.27 um row, one of
them on the row's edge. A macro blocks the layers of its
obstructions over its outline, which is M1 to M5 for a partition and M1 to M4
for an SRAM. A supply shape blocks its width, the layer's spacing and half a
wire on either side. Each M2 rail therefore takes the track on the row's
edge, one in seven, and each 0.288 um M6 strap takes six tracks, so the VDD
and VSS straps take 12 of the 169 M6 tracks in every 10.8 um. The crossing
nets should use at most 70% of the free tracks, and ``make cut-table`` fails
when a cut uses more.

.. list-table:: nets across the cuts and free horizontal tracks, run T30
   :header-rows: 1

   * - cut
     - x (um)
     - return
     - request
     - send, retransmit
     - configuration, tick
     - scan
     - clock
     - other
     - crossing
     - free M2 / M4 / M6
     - use
   * - middle
     - 389.178
     - 763
     - 150
     - 179
     - 66
     - 63
     - 1
     - 19
     - 1,241
     - 1,472 / 1,372 / 1,758
     - 27.0%
   * - partition 0, west
     - 18.576
     - 0
     - 0
     - 1
     - 93
     - 42
     - 1
     - 0
     - 137
     - 1,472 / 1,372 / 1,758
     - 3.0%
   * - partition 0, east
     - 152.064
     - 379
     - 39
     - 33
     - 83
     - 89
     - 1
     - 201
     - 825
     - 1,472 / 1,372 / 1,758
     - 17.9%
   * - bitmap RAM 0
     - 170.020
     - 335
     - 39
     - 34
     - 82
     - 74
     - 1
     - 44
     - 609
     - 830 / 769 / 1,756
     - 18.2%
   * - bitmap RAM 1
     - 246.428
     - 366
     - 43
     - 40
     - 167
     - 225
     - 1
     - 239
     - 1,081
     - 830 / 769 / 1,756
     - 32.2%
   * - partition 1, west
     - 264.384
     - 545
     - 42
     - 37
     - 183
     - 231
     - 1
     - 308
     - 1,347
     - 1,472 / 1,372 / 1,758
     - 29.3%
   * - partitions 1 and 2
     - 397.872
     - 794
     - 149
     - 193
     - 61
     - 70
     - 1
     - 6
     - 1,274
     - 1,472 / 1,372 / 1,758
     - 27.7%
   * - partition 2, east
     - 531.360
     - 513
     - 41
     - 26
     - 51
     - 426
     - 1
     - 332
     - 1,390
     - 1,472 / 1,372 / 1,758
     - 30.2%
   * - bitmap RAM 2
     - 549.316
     - 382
     - 40
     - 24
     - 50
     - 317
     - 1
     - 236
     - 1,050
     - 830 / 769 / 1,756
     - 31.3%
   * - bitmap RAM 3
     - 625.724
     - 326
     - 38
     - 16
     - 37
     - 92
     - 1
     - 56
     - 566
     - 830 / 769 / 1,756
     - 16.9%
   * - partition 3, west
     - 643.680
     - 389
     - 38
     - 16
     - 37
     - 77
     - 1
     - 178
     - 736
     - 1,472 / 1,372 / 1,758
     - 16.0%
   * - partition 3, east
     - 777.168
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,472 / 1,372 / 1,890
     - 0.0%

The table is that of the placed database of run T30 (commit 0efd277). The
middle of the strip lies over partition 1, so M2 and M4 are free there only in
the port band and the bank band. The 1,241 nets across it, 913 of them on the
crossbars' return and request buses, take 27.0% of its free tracks, or 39.6%
of its M4 and M6 tracks alone, since M2 serves mostly the cells' own wiring.
The busiest cut is that through bitmap RAM 1 (32.2%), where M2 and M4 pass
only above and below the RAM (86.16 and 2.16 um). Against run T29 the core
lost one 2.16 um step of height, which takes 48 M2, 45 M4 and 28 to 34 M6
tracks from every cut, and the use rose at nine of the twelve cuts, by at most
3.4 points (bitmap RAM 1). In run T29 most of the other nets at the inner
edges of the gaps were the banks' own RAM buses (``bitmap_read``,
``context_read`` and the RAMs' write data) between the SRAM columns and the
bank logic over partitions 1 and 2, and the counts there are much the same in
run T30. Every net counts once, so wires that cross a cut twice and the
detours of a congested route come on top of these figures.

Keep-outs and pins
~~~~~~~~~~~~~~~~~~

Rows end 1.08 um beside every macro and 0.54 um above and below it. A
3.24 um band along each SRAM's pin edge is kept free of logic in global
placement, and legalization may still use it, so it keeps room for the RAM's
hold buffers. The blockage is soft, because a partial-density blockage is a
hard one in the legalizer and failed every tap cell in it.

The SRAM pins leave on M4 into the channel that they face and reach the bank
band on the channel's vertical layers. Each channel keeps its width less the
two keep-outs as rows, and the hold bands take their part of those rows.

.. list-table:: pin access of the SRAM columns, run T30
   :header-rows: 1

   * - channel
     - width (um)
     - signal pins facing it
     - rows (um)
     - hold bands (um)
     - vertical tracks (M3, M5, M7)
   * - pin channel
     - 9.596
     - 267 (bitmap RAM)
     - 7.436
     - 3.24
     - 616 to 617
   * - outer channel
     - 7.004
     - 349 (context RAM 139, outer wheel RAM 210)
     - 4.844
     - 3.24
     - 449 to 450
   * - wheel channel
     - 10.08
     - 420 (two inner wheel RAMs)
     - 7.92
     - 2 x 3.24
     - 647

The track counts are those of the routing grid strictly inside each
channel of run T30's floorplan. The wheel channel is wider than the outer
channels because two RAMs face it. The pin channels are wider because they
also carry the buses that climb from the SRAM columns to the bank logic over
partitions 1 and 2, such as the wheel and context RAM buses of banks 1 and 2.
At 7.004 um, in the global route of run T29, the pin channels beside
partitions 1 and 2 carried 393 and 381 nets on 84% and 88% of their vertical
tracks. Run T30's routed figures for these channels are still open. The
1.08 um between the two RAMs of a wheel pair holds no rows.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span
   * - ``rx_*N``, ``tx_*N``
     - south, M5
     - below partition N
   * - ``core_rst_n``, ``te_*``
     - north, M5
     - from the middle of partition 1 to the middle of partition 2
       (331.128 to 464.616 um in run T30)
   * - ``core_clk``
     - north, M5
     - within 1 um of the middle of the strip (389.178 um), above the root of
       the clock trunk; x = 390.156 um in run T30
   * - ``axi_*``, ``scan_*``
     - west, M4
     - whole edge; the top's own ``scan_out`` pins, which have no net until
       the chains are stitched, take the free M4 tracks nearest the top of
       the edge

Power grid
~~~~~~~~~~

The top grid has M1 and M2 rails under the cells and M5, M6 and M7 straps in
VDD and VSS pairs, with the supply pins on M7. Over the partitions only M6
and M7 run, and each partition's M5 straps join the M6 straps. The SRAMs' M4
supply stripes run east to west, so M5 straps cross each SRAM and join its
stripes to the top's M6 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5
     - top
     - 0.12
     - 5.4
   * - M5
     - bitmap and context RAMs
     - 0.12
     - 2.88
   * - M5
     - wheel RAMs
     - 0.312
     - 1.44
   * - M6
     - top
     - 0.288
     - 10.8
   * - M7
     - top, pins
     - 0.544
     - 7.2

The M7 pins are the supply's feed points. The drop builds up mostly where an
SRAM's current runs sideways along M6 to the nearest pin, so the pins stand
7.2 um apart and keep that run under 3.6 um. M6 is the only horizontal layer
over the partitions and the SRAMs and carries the crossbars there, so its
straps keep their 10.8 um pitch and take about 8% of the M6 tracks. The wheel RAMs draw
about three times the current of the other SRAMs per micron of width, which
their wider and closer M5 straps carry. Where a macro's halo cuts a top M5
strap, the rails beside it reach the next strap, which is why these stand
5.4 um apart. Every grid is placed by pitch from the core or by master name,
so it does not depend on where the macros stand.

Placement
~~~~~~~~~

Each bank's SRAMs are fixed in its own column and band, and their 826 signal
pins draw most of the bank's logic above its partition. The banks are placed
without fence regions. With them the placer either failed, or it held each
bank in its band and so stretched the request crossbar from port 0 to bank 3
beyond the cycle (run T28's placement trials). The crossbar's request slots
belong to no region; their loads draw them beside their banks. The
logic shared between banks, the send path and the retransmit arbiter go where
their connections take them. The register file's registers, the clock gate
of ``axi_clk`` and the register-port reset synchronizers are members of an
inclusive region over the register column and the bank band above partition
0 during global placement, because spread along the strip their ``axi_clk``
tree took 320 ps (run E2). The region is removed before the clock tree,
since the legalizer would keep the port buffers and the repair's buffers out
of it (run T29). Before the clock tree, every tie-cell
load gets a tie cell of its own beside it.
