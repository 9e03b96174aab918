Partition at RTL freeze
=======================

The partition was laid out again from the frozen RTL (run E3). Two changes
reached the netlist since run E1: the reserved ``tx_record[3:1]`` bits are
driven as constant 0, as the interface specification states, and the record
FIFO and path table are mapped to flops before synthesis's memory passes, so
that every memory flop keeps its RTL name. The partition has 24,866 cells
after synthesis (25,235 in E1).

Clock gates tried at PATHS 96
-----------------------------

With one ``ICGx1`` for each ``core_clk`` enable of 16 flops or more, the
partition synthesized to 15,538 cells at PATHS 63, 17,083 at 80 and 18,667 at
96, so PATHS had to go to the top of its range to come near the planned
24,000 (18,858 placed without taps). That layout failed on two counts:

* Global routing overflowed 3,651 times (2,970 with the placer's routability
  mode), all of it between x = 40 and 60 um on M2 and M4, the partition's
  only horizontal layers. The placer had put 97 of the 118 gates there, in
  the middle of the path table, and each entry's gated clock net crossed the
  bit-sliced table on M4.
* The tree spread ``core_clk`` from 169.8 to 282.3 ps at SS (112.5 ps of
  skew), against 41.9 ps for the tree without gates. The tool's
  ``-balance_levels`` option is obsolete in this version and changed nothing.

The partition is therefore built without clock gates and with PATHS 63, as
in E1. The ``rx_clk`` side never had gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - E3
   * - cells placed, taps aside
     - 24,229
     - 24,053
   * - die (um)
     - 134.352 x 55.080
     - 133.488 x 55.080
   * - utilization at placement
     - 57.3%
     - 57.2%
   * - cells after the ECO (taps included)
     - 26,645
     - 26,609 (3,354 buffers, 7.0% SLVT)
   * - global-route overflow
     - 0
     - 0
   * - ``core_clk`` setup, final (ps)
     - +4.0
     - +5.5
   * - ``core_clk`` hold, final, FF (ps)
     - not recorded
     - +9.2
   * - ``rx_fclk`` insertion, SS / FF (ps)
     - 142.1 / 84.9
     - 142.5 / 85.5
   * - lane skew, SS / FF (ps)
     - 12.4 / 11.0
     - 9.6 / 9.6
   * - ``tx_record`` slack in the 45 ps window at the pins, SS (ps)
     - 5.7
     - 8.6 (setup), 12.9 (hold)
   * - router and antenna violations
     - 0
     - 0

The first ECO added 62 hold buffers and one repair buffer. Its detailed
route stopped on a scan flop's SE pin without access (DRT-1231,
``u_record_builder.late_psn[11]``) beside the old wiring, so the partition's
ECO now routes every signal net again from the guides, as the top's does.
That ECO ended with no router violation, but its sign-off run found 11 pins
up to 2.8 ps over the 320 ps slew limit at FF (``_31811_/B``, 322.8 ps) and
one shift hold path at -0.1 ps (``cfg_rto_min[4]``). The ECO's electrical
repair now keeps a 5% slew and capacitance margin and the shift pass a 5 ps
hold margin, and the second ECO (70 changed cells, the figures above) left
no slew miss.

The partition's ``core_clk`` latency report of this run mixes the corners
(87.1 ps at FF to 211.4 ps at SS), so the skew inside the partition is taken
from flat timing.

Timing view
-----------

The view had tied ``tx_fclk`` to itself: with the generated clock on the
port, ``write_timing_model`` wrote ``tx_fclk`` as a clock pin whose only arcs
start from ``tx_fclk``, so the top could give the forwarded clock no latency
and sign-off found four partition pins without a clock. The partition's
constraints now leave out the ``tx_fclk`` clock and the records' budgets when
they are read for the view, which then gives ``tx_fclk`` (231 ps at SS) and
every ``tx_record`` bit as arcs from ``rx_fclk``. The top generates
``tx_fclk`` at its port from ``rx_fclk`` through that arc, and a positive
clock sense on the partition's pin keeps out the view's falling-edge arc,
which would put the clock's early edge 800 ps ahead. On a small wrapper
around the E1 view written this way, the window at the pins held with
36.5 ps of setup and 81.8 ps of hold slack.

Sign-off
--------

``signoff run signoff/rel_port.toml --record`` on E3 after its second ECO
ended in SIGNOFF PASS, with 26 checks passed and none on the pending list:
worst setup +0.9 ps and worst hold +2.8 ps over both modes and the three
corners, 10.79 mW at the typical corner, and the rtl check, which had failed
on E1, passing. Its figures are in ``runs/signoff.csv``. The scan shift of
the final database passes (4 chains, 5,641 flops), and the four-state
simulation passes with none of the 36 control outputs unknown.
