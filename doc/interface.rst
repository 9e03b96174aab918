Nagano-REL interface
====================

Nagano-REL is the reliability engine of an 800G RDMA NIC. This document
specifies what is seen at its ports and registers, in enough detail to build
and verify a model of the block from it. The microarchitecture, clocking,
floorplan and budgets are in the Nagano-REL specification.

Conventions
-----------

Every bus is little-endian (bit 0 is the least significant). A field
``[h:l]`` of a word is read as an unsigned number. PSN arithmetic is modulo
2^24. For two PSNs ``a`` and ``b``, ``dist(a, b) = (a - b) mod 2^24``. A PSN
``a`` lies *behind* ``b`` when ``dist(a, b) >= 2^23`` and *at or ahead of*
``b`` otherwise.

A connection is a 10-bit number ``conn``. Its bank is ``conn[1:0]`` and its
entry within the bank is ``conn[9:2]``. Ports are numbered 0 to 3 from west to
east and banks 0 to 3.

Top-level ports
---------------

All data ports are synchronous to the clock named in the table and sampled or
launched on its rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - ---
     - core clock, 1.1 GHz; also the test clock in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``te_send_valid``, ``te_send_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - send-event handshake from the transport engine
   * - ``te_send_data``
     - in
     - 64
     - ``core_clk``
     - send event (format below)
   * - ``te_retx_valid``, ``te_retx_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - retransmit-request handshake to the transport engine
   * - ``te_retx_data``
     - out
     - 64
     - ``core_clk``
     - retransmit request (format below)
   * - ``axi_aclk``
     - out
     - 1
     - ---
     - register-port clock: ``core_clk`` passed on every other cycle, with
       a period of two ``core_clk`` cycles, high for the first half of
       the first (25% duty)
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ``axi_aclk``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_aclk``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ``axi_aclk``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ``axi_aclk``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_aclk``
     - AXI4-Lite read data
   * - ``rx_fclk0`` to ``rx_fclk3``
     - in
     - 1 each
     - ---
     - forwarded MAC clock of port N, 625 MHz
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1 each
     - async
     - MAC-side reset of port N, active low
   * - ``rx_event0`` to ``rx_event3``
     - in
     - 72 each
     - ``rx_fclkN``
     - packet-event word of port N
   * - ``tx_fclk0`` to ``tx_fclk3``
     - out
     - 1 each
     - ---
     - record clock of port N, forwarded from ``rx_fclkN``
   * - ``tx_record0`` to ``tx_record3``
     - out
     - 40 each
     - ``tx_fclkN``
     - ACK and NACK record word of port N
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - ---
     - scan shift enable and test mode; both 0 in functional use
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20, 20
     - ``core_clk``
     - scan chains (only in ``scan_mode``)

Scan chain ``4p + c`` (``c`` from 0 to 3) is chain ``c`` of port partition
``p``, with a ``core_clk`` register of the top at each end, so it is two flops
longer than the partition's chain. Chains 16 to 18 hold the top's
``core_clk`` registers and chain 19 the top's ``axi_clk`` registers.

MAC receive
-----------

The MAC launches ``rx_eventN`` on the rising edge of ``rx_fclkN`` and sends at
most one event in every two ``rx_fclkN`` cycles. A cycle whose word has bit 71
clear carries no event. The MAC has no back-pressure.

.. list-table:: ``rx_event`` word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 71
     - valid
     - the word carries an event
   * - 70
     - parity
     - even parity: the XOR of bits 70 to 0 is 0
   * - 69:68
     - type
     - 0 packet (data) event, 1 ACK event, 2 and 3 illegal
   * - 67:61
     - path
     - fabric path; must be below ``PATHS`` (63)
   * - 60:51
     - conn
     - connection
   * - 50:27
     - psn
     - data event: the received packet's PSN. ACK event: the peer's cumulative
       acknowledgement, the first PSN that the peer has not yet received
   * - 26:11
     - rtt
     - ACK event: round-trip-time sample in RTT units (1 ns); 0 means no sample.
       Data event: must be 0
   * - 10
     - ack_request
     - data event: the sender asks for an immediate ACK. ACK event: must be 0
   * - 9:0
     - reserved
     - must be 0

An event with bad parity, an illegal type, a path at or above ``PATHS``, or a
non-zero field that must be 0, is a bad event. It is dropped and counted in
``BAD_EVENT``. An event that finds the port's event FIFO full is dropped and
counted in ``FIFO_DROP`` alone, whether it is bad or not. Neither produces
any other effect.

Events of one port take effect in the order in which they arrived. Events of
different ports on one connection take effect in an order that the block
chooses, and each takes effect exactly once.

Event buffering
~~~~~~~~~~~~~~~

Each port holds up to 20 events between its MAC pins and its bank: 16 in its
event FIFO, 3 in its FIFO output, check and request registers, and 1 in its
request slot beside the bank. A bank takes one packet
event every two core cycles and shares these read slots among the ports whose
next event is for it, so that each of ``k`` waiting ports is granted at least
one slot in ``k``, and one in ``2k`` while an arm or an expiry of the bank
also waits. A port that sends at the MAC's full rate (one event every 3.2 ns)
to a bank that other ports also use can therefore build a backlog, and an
event that arrives while the port holds 20 events is dropped and counted in
``FIFO_DROP``.

The table gives bursts of one port that are never dropped. A burst starts
with the port's FIFO empty and lasts while the port sends at the full rate
to banks to which ``k`` ports, itself included, send events (packet or ACK)
at the full rate at the same time. The figures were derived for a port that
holds 19 events, so they are lower bounds on the longest such burst. A
longer burst can lose events, and which ones depends on the phase of the
clocks.

.. list-table:: burst without a drop, events per port
   :header-rows: 1

   * - ports on the bank (``k``)
     - no arm or expiry waiting
     - arms or expiries waiting
   * - 1
     - no limit
     - 103
   * - 2
     - 103
     - 28
   * - 3
     - 36
     - 24
   * - 4
     - 28
     - 23

Packet event
~~~~~~~~~~~~

Each connection has a receive state: the expected PSN ``E`` (the first PSN not
yet received in order) and a 128-bit receive window ``W``. Bit ``i`` of ``W``
stands for the PSN ``p`` with ``p[6:0] = i`` and ``dist(p, E) < 128``. After
reset and after a connection open, ``E`` is the open's PSN (0 after reset) and
``W`` is all zero.

A packet event with PSN ``p`` on connection ``c`` is processed as follows,
with ``d = dist(p, E)``:

1. ``d < 128``: if bit ``p[6:0]`` is set, the event is a duplicate. Otherwise
   it sets the bit and is new. Then ``E`` advances to the first PSN at or
   after ``E`` whose bit is clear, and the bits of the PSNs passed are cleared.
2. ``d >= 2^23`` (``p`` behind ``E``): a duplicate. Nothing changes.
3. Otherwise (``p`` beyond the window): dropped and counted in
   ``BEYOND_WINDOW`` of the connection's bank. Nothing changes and no record
   follows.

A duplicate is counted in ``DUPLICATE`` of the bank.

Records
~~~~~~~

The event's port builds records from the state after the event.

* NACK. When the event is new and ``REORDER`` is not 0, let
  ``m = p - REORDER``. If ``dist(m, E) < 128`` and bit ``m[6:0]`` of ``W`` is
  clear, the port sends ``NACK(c, m)``. So a PSN that is still missing when a
  packet ``REORDER`` above it arrives is reported once, and reordering by less
  than ``REORDER`` draws no NACK.
* ACK. Each port keeps a coalescing table of four entries, indexed by
  ``conn[3:2]``. An entry holds a connection, an expected PSN and a count of
  in-order advances. A new event that advanced ``E`` updates the entry of its
  connection: on a hit it stores ``E`` and adds 1 to the count; on a miss the
  entry's old contents, if valid, are sent as ``ACK(old conn, old E)``, and the
  entry is loaded with the event's connection, ``E`` and a count of 1. When the
  count reaches or passes ``COALESCE`` (0 acts as 1), or the event has
  ``ack_request``
  set, the entry is sent as ``ACK(c, E)`` and invalidated.
* A duplicate sends ``ACK(c, E)`` at once, and leaves the coalescing table as
  it was.
* A new event that did not advance ``E`` but has ``ack_request`` set sends
  ``ACK(c, E)``.

When one event gives two records, the NACK (or the displaced ACK) goes first.
Records of one port leave in the order in which they were built. A record
that finds the port's record FIFO full is dropped and counted in
``RECORD_DROP``. ``NACK_SENT`` and ``ACK_SENT`` count every record built,
those dropped at a full record FIFO included.

MAC transmit
------------

``tx_recordN`` and ``tx_fclkN`` leave port N's partition on one
``rx_fclkN`` edge: the MAC captures ``tx_recordN`` with ``tx_fclkN`` as a
source-synchronous interface, with every bit within 60 ps of the clock edge
at the pins. At most one record leaves in each ``tx_fclkN`` cycle. A cycle
with bit 39 clear carries no record.

.. list-table:: ``tx_record`` word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 39
     - valid
     - the word carries a record
   * - 38
     - kind
     - 0 ACK, 1 NACK
   * - 37:28
     - conn
     - connection
   * - 27:4
     - psn
     - ACK: the expected PSN (every PSN behind it was received). NACK: the
       missing PSN
   * - 3:1
     - reserved
     - 0
   * - 0
     - parity
     - even parity: the XOR of bits 39 to 0 is 0

ACK event and path RTT
----------------------

An ACK event acknowledges, on connection ``c``, every PSN behind its ``psn``
field ``a``. If ``c`` has a live retransmit record with base ``b`` and mask
``M``, the bits of ``M`` that stand for PSNs ``b`` to ``a - 1`` are cleared in
one masked write (all 32 when ``dist(a, b) >= 32`` and ``dist(a, b) < 2^23``,
none when ``a`` is behind or equal to ``b``). An ACK event never moves the
record and never changes the context.

Each port keeps a path table of ``PATHS`` entries, each with a smoothed RTT
``S`` and a variance ``V`` (16 bits each, RTT units) and a valid bit, cleared
by ``core_rst_n``. An ACK event with a non-zero sample ``r`` on path ``k``
updates entry ``k`` in event order:

* first sample: ``S = r``, ``V = r / 2``;
* later samples: ``e = r - S``; ``S = S + e / 8``; ``V = V + (|e| - V) / 4``,
  with divisions rounding toward minus infinity and the results saturating to
  16 bits.

The timeout of path ``k`` in wheel ticks is
``T = min(255, max(RTO_MIN, (S + 4 V) >> RTO_SHIFT))`` for a valid entry and
``RESTART`` for an entry with no sample yet, and for a path number of
``PATHS`` (63) or more, which has no entry.

Transport send and retransmit
-----------------------------

A transfer takes place on a rising edge of ``core_clk`` with valid and ready
both high. ``te_send_ready`` may depend on the pending send path state only,
never on ``te_send_valid`` or ``te_send_data`` in the same cycle.
``te_retx_valid`` stays high, with ``te_retx_data`` unchanged, until the
transfer. ``te_send_ready`` can stay low while a retransmit request waits on
``te_retx``.

.. list-table:: ``te_send_data`` word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 0 arm (a packet was sent), 1 connection open, 2 and 3 illegal
   * - 61:52
     - conn
     - connection
   * - 51:28
     - psn
     - arm: the sent packet's PSN. Open: the peer's first PSN, loaded as the
       receive state's expected PSN
   * - 27:26
     - port
     - arm: the port whose path table gives the timeout
   * - 25:19
     - path
     - arm: the fabric path of the packet
   * - 18:0
     - reserved
     - ignored

An illegal kind is dropped and counted in ``SEND_BAD`` of the connection's
bank.

Requirements on the transport engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retransmit records rely on the transport engine for the following. A
transport that breaks them can leave a sent PSN without a timer, or be asked
to resend a PSN that it never sent.

* It keeps at most 32 PSNs of one connection outstanding (sent and not
  acknowledged), and arms every new PSN that it sends. Arming a resent PSN is
  allowed.
* It answers every retransmit request by sending the named PSN again with the
  packet's ACK request set, also when it has already seen that PSN
  acknowledged. The bank can have missed that ACK (an ACK event dropped at a
  full event FIFO, for example), and only the peer's new ACK for the
  duplicate then clears the record.
* It opens a connection number again only at or ahead of the next PSN of the
  number's previous use. It ignores retransmit requests for PSNs behind the
  PSN with which it last opened the connection, and records for PSNs behind
  its own oldest unacknowledged PSN. A request that waits on ``te_retx``
  while the connection is opened again still names a PSN of the previous
  use.
* It takes retransmit requests without waiting for ``te_send_ready``. A bank
  whose request waits serves no further expiry, so its expiry queue fills
  and ``now`` stops, and an arm that can only use a slot waiting in that
  queue then fills the bank's arm queue and holds every send.

Retransmit records
~~~~~~~~~~~~~~~~~~

Each bank keeps a timer wheel of 256 slots, one tick apart, with a current
slot ``now`` that advances by one every ``TICK`` core cycles. A connection has
at most one live record: a base PSN ``b``, a 32-bit live mask ``M`` (bit
``i`` stands for PSN ``b + i``), a slot (its deadline) and a retry count.

An arm of PSN ``p`` with path timeout ``T`` on connection ``c``:

1. No live record: a record is created with ``b = p``, ``M = 1`` and retry
   count 0, at a new deadline.
2. A live record with an empty mask: the record is re-based as in 1, and its
   old slot is freed.
3. ``dist(p, b) < 32``: bit ``dist(p, b)`` of ``M`` is set. The deadline stays.
4. ``p`` behind ``b``: the PSN was already acknowledged. The arm is refused
   and counted in ``ARM_REFUSED``.
5. Otherwise ``p`` is 32 or more ahead of ``b``. Because the transport keeps
   at most 32 PSNs outstanding, every PSN behind ``p - 31`` has been
   acknowledged to it, so the bits of ``M`` that stand for those PSNs are
   cleared first, even when the bank has not seen their ACK. If ``M`` is then
   empty, the record is re-based as in 2. Otherwise it is re-based to its
   lowest live PSN ``l``: ``b = l``, ``M`` shifted down by ``dist(l, old b)``
   and bit ``dist(p, l)`` set. The retry count is kept, and the record moves
   to a new deadline.

A new deadline is the first free slot from ``now + T`` onwards, searching at
most to ``now - 1``, where a timeout of 0 acts as 1. A slot whose record waits
in the expiry queue counts as occupied. An arm that re-bases or moves a live
record (cases 2 and 5) counts the record's own slot as free, unless that
slot waits in the expiry queue, so the record stays where it is when no
other slot in its range is free. A record is never placed in a slot before
its deadline. When no slot in the range is free, the arm waits in its bank's
arm queue until one is. The time from an arm's transfer to its placement is
not bounded, even while its range has a free slot: the arm waits behind
every earlier arm of its bank, also one whose range has none, and is
granted at least one read slot in eight once it is at the head of the
queue.

When ``now`` moves past a slot that holds a record, the slot joins the bank's
expiry queue, unless it already waits there. ``now`` does not advance while
the bank's expiry queue is full, and the ticks that fall meanwhile are lost.
An arm that moves the record, or an open that ends it, cancels the waiting
expiry and frees the slot. Otherwise the expiry acts when it is served,
provided that the connection's record is still live in that slot:

* an empty mask frees the slot and ends the record;
* when bit 0 (the base PSN) is live, the bank requests a retransmit of ``b``
  on ``te_retx``, adds 1 to the retry count (saturating at 7) and restarts the
  record at ``now + RESTART``;
* otherwise the record is re-based to its lowest live PSN and restarted at
  ``now + RESTART`` with no retransmit and no retry counted, and the retry
  count is kept.

A restart searches from ``now + RESTART`` to ``now - 1``, and counts the
expiring record's own slot as free, so the record stays where it is when no
other slot is free. The greatest delay in ticks between a record's deadline
and its expiry being served is kept in ``LATENESS_MAX`` of the bank. An
expiry served in the tick after its slot is 0 ticks late, and each lateness
is taken modulo 256.

A connection open (kind 1) sets the receive state (``E = psn``, ``W = 0``),
ends any live record of the connection and frees its slot, and clears the
retry count.

.. list-table:: ``te_retx_data`` word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:54
     - conn
     - connection
   * - 53:30
     - psn
     - the PSN to send again
   * - 29:27
     - retry
     - the retry count after this expiry
   * - 26:0
     - reserved
     - 0

Requests from the four banks are served round-robin. A bank whose request is
waiting on ``te_retx`` serves no further expiry until the transport engine
has taken it, so an ACK event that lands while an expiry waits behind it is
seen by that expiry.

Ordering on one connection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Work on one connection (packet events, ACK events, arms, opens and expiries)
takes effect one at a time, in the order in which the bank grants it, and no
update is lost. In particular:

* two packet events on one connection from one port take effect in arrival
  order, back to back, with no stall;
* an ACK event granted after an arm sees the arm's record, and an arm granted
  after an ACK event sees the cleared mask;
* an expiry sees every ACK and arm granted before it, and an arm or ACK
  granted after an expiry sees the moved record;
* an open granted after a packet event discards that event's effect on the
  receive state, and a packet event granted after an open sees the new state;
* send events of one connection take effect in the order of their transfers.

Which of two requests from different sources (ports, the send path, the
wheel) is granted first is free, except that a waiting arm or expiry is
granted at least one read slot in eight.

Register port
-------------

The register port is AXI4-Lite on ``axi_aclk`` with 16-bit byte addresses
and 32-bit data. The low two address bits are ignored. ``axi_awready`` and
``axi_wready`` rise together, for one cycle, in the cycle after the first
cycle in which both a write address and write data are valid and no write
response waits. The response
follows on the next cycle and is held until ``axi_bready``. A read address is
taken when no read is in progress, that is neither in the cycle after another
read address was taken nor while a read response waits. The register port
samples the registers in the cycle after the address is taken, and the data
follows one cycle after that, two cycles after the address, held until
``axi_rready``. Every response is OKAY (0). Writes honour ``axi_wstrb``. A
read of an address that holds no register returns 0, and a write there is
ignored. Writes to read-only registers are ignored. A read returns the value
after a write to the same register taken in the same cycle as the read
address, and the value before a write taken in any later cycle.

.. list-table:: registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E52_0001
     - block identifier and revision
   * - 0x0004
     - ``REORDER``
     - RW
     - 8
     - [6:0] reorder distance in PSNs; 0 sends no NACK
   * - 0x0008
     - ``COALESCE``
     - RW
     - 4
     - [3:0] in-order advances per coalesced ACK
   * - 0x000C
     - ``TICK``
     - RW
     - 1024
     - [15:0] core cycles per wheel tick; values below 32 act as 32
   * - 0x0010
     - ``RTO``
     - RW
     - 0x0040_0406
     - [3:0] ``RTO_SHIFT``, [15:8] ``RTO_MIN`` in ticks, [23:16]
       ``RESTART`` in ticks (0 acts as 1)
   * - 0x0014
     - ``STATUS``
     - RO
     - ---
     - [0] banks ready (RAM clear done), [8+N] port N's event FIFO open
   * - 0x0100 + 0x20 N
     - ``FIFO_DROP``
     - RO
     - 0
     - port N: events dropped at a full FIFO
   * - 0x0104 + 0x20 N
     - ``BAD_EVENT``
     - RO
     - 0
     - port N: bad events
   * - 0x0108 + 0x20 N
     - ``NACK_SENT``
     - RO
     - 0
     - port N: NACK records built
   * - 0x010C + 0x20 N
     - ``ACK_SENT``
     - RO
     - 0
     - port N: ACK records built
   * - 0x0110 + 0x20 N
     - ``RECORD_DROP``
     - RO
     - 0
     - port N: records dropped at a full record FIFO
   * - 0x0200 + 0x20 B
     - ``DUPLICATE``
     - RO
     - 0
     - bank B: duplicate packet events
   * - 0x0204 + 0x20 B
     - ``BEYOND_WINDOW``
     - RO
     - 0
     - bank B: packet events beyond the window
   * - 0x0208 + 0x20 B
     - ``ARM_REFUSED``
     - RO
     - 0
     - bank B: arms refused
   * - 0x020C + 0x20 B
     - ``RETX_SENT``
     - RO
     - 0
     - bank B: retransmit requests, counted when the bank passes the request
       to the ``te_retx`` output register
   * - 0x0210 + 0x20 B
     - ``LATENESS_MAX``
     - RO
     - 0
     - bank B: [7:0] greatest expiry lateness in ticks
   * - 0x0214 + 0x20 B
     - ``SEND_BAD``
     - RO
     - 0
     - bank B: send events of an illegal kind

Counters are 16 bits wide in bits [15:0], wrap at 2^16, count in the core
clock domain and are cleared by ``core_rst_n`` alone. Configuration registers
are cleared by ``axi_rst_n`` alone. A register write takes effect in the core
within four core cycles of the write response; traffic that meets a change
sees either value. ``STATUS`` bit 8+N reads 0 in every read that samples it
from the fourth ``core_clk`` edge after the assertion of ``rx_rst_nN`` or
``core_rst_n`` on, one edge later when the assertion falls within a flop's
setup window.

Resets
------

Every reset is active low and asserted asynchronously. The minimum lengths
below count rising edges while the reset is low. ``rx_fclkN`` edges count
only for a clock that runs. A port whose clock is stopped at the release
keeps its FIFOs closed and opens once its clock runs.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - ports closed
   * - ``core_rst_n``
     - 16 ``core_clk`` and 8 ``rx_fclkN`` edges of every port
     - banks, send path, every partition's core side and both halves of
       every event and record FIFO, counters, path tables
     - ``te_send_ready`` low and ``te_retx_valid`` low from assertion until
       the RAM clear ends: ``te_send_ready`` rises, and ``STATUS`` bit 0
       reads 1, from the 262nd ``core_clk`` edge after the release at the
       pin (263rd when the release falls within the synchronizer's setup
       window); every event FIFO closed until both of its halves are out of
       reset; ``tx_recordN`` valid low
   * - ``axi_rst_n``
     - 16 ``core_clk`` edges (8 ``axi_aclk``)
     - the register file: configuration back to its reset values, no
       response pending
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` low until 4 ``axi_aclk`` edges after release
   * - ``rx_rst_nN``
     - 8 ``rx_fclkN`` edges and 16 ``core_clk`` edges
     - port N's capture register and both halves of its event and record
       FIFOs
     - port N's events dropped and ``tx_recordN`` valid low until both halves
       of its FIFOs are out of reset

A reset alone affects nothing outside its row. Events and records in a FIFO
that is cleared are lost without being counted. Receive state, records and
path tables live in the core, so ``rx_rst_nN`` and ``axi_rst_n`` keep them.
A FIFO half that leaves reset stays closed, empty to its reader and full to
its writer, until it sees that the other half has been cleared in its own
clock, so a port whose ``rx_fclkN`` is stopped keeps its FIFOs closed.
Events that arrive while a FIFO is closed are dropped and not counted, and
records built while a port's record FIFO is closed are lost and not
counted.

After the releases, port N writes every event that it captures from the
later of the edges that the table gives for the two releases, each counted
from its own release, and events before then may be dropped without being
counted. Each synchronizer adds one edge when the release
falls within its flop's setup window.

.. list-table::
   :header-rows: 1

   * - release
     - first capturing ``rx_fclkN`` edge whose event is written
   * - ``rx_rst_nN``
     - the third ``rx_fclkN`` edge after the release, and no earlier than
       the second ``rx_fclkN`` edge after the third ``core_clk`` edge after
       the release
   * - ``core_rst_n``
     - the third ``rx_fclkN`` edge after the fourth ``core_clk`` edge after
       the release

Ports outside scan
------------------

``scan_mode`` and ``scan_en`` must be 0 in functional operation. With
``scan_mode`` at 1, every register is clocked by ``core_clk``, the reset
synchronizers are bypassed, and ``axi_aclk`` follows ``core_clk``.
