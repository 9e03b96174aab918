Port partition to placement
===========================

The partition was taken through synthesis, floorplan, scan swap, placement,
scan stitching and timing repair with the project's flow, at PATHS 64 and
then at the two values nearest the planned size.

Scan enable in functional mode
------------------------------

The first placement (P1) missed by 698 ps. Every one of the worst paths
started at ``scan_en``, which reaches all 5,694 scan flops and is timed as a
``core_clk`` input in functional mode so that the shift paths keep their hold
check. ``repair_design`` had strung the enable through a chain of 25
buffers:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_event_fifo.memory[1][66]$_DFFE_PP_
   ...
   -700.3   slack (VIOLATED)

The stitch script now builds a three-level buffer tree for the enable by
location, before repair. The enable paths then had 143 ps of slack (P2).

Repair after placement
----------------------

P2 missed by 42 ps on register-to-output paths such as ``req_psn[3]``, where
a weak flop and an INVx1 drove the pin. A ``repair_timing`` step after
placement resized them (P3, +2.3 ps). The worst path left is ``core_rst_n``
into the event FIFO's pop decision through 11 cells after its 450 ps input
budget. The worst path between registers runs through the path table's
timeout adder (17 cells, +52 ps), which is thin for the clock tree and
routing stages.

Sizing parameter
----------------

.. list-table::
   :header-rows: 1

   * - PATHS
     - placed cells without taps
     - WNS (ps)
   * - 64
     - 24,417
     - +2.3
   * - 62
     - 23,652
     - +0.8
   * - 63
     - 24,229
     - +1.6

PATHS 63 is nearest the planned 24,000 placed cells and is the design's
value. The die is 134.352 x 55.080 um with a core inset of 1.08 um, at 57.3%
utilization after placement.

Open after these runs
---------------------

* ``tx_record`` against ``tx_fclk`` misses its 45 ps window by 70 ps with
  ideal clocks. The launch flops' clock-to-output is not matched yet; this
  is the clock-tree stage's work (balanced tree for the launch flops and a
  matched ``tx_fclk`` branch).
* The views written for the top (LEF and Liberty) come from the placed
  database with ideal clocks and are placeholders.
* The same-edge multicycle on ``tx_record`` is listed by the early sign-off
  run as needing the project's proof. It compares data with its own
  forwarded clock on one edge, as the interface's transmit window defines.
