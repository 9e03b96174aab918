Top synthesis
=============

The top synthesizes flat, with ``rel_port`` as a black box, to 53,895 cells
and 8,125 flops (run S2). The plan's 18,000 cells cannot hold this function:
the flops alone are 8,125, and because the scan-capable flops of the library
have only an inverted output, a few thousand of them need an inverter of
their own. The locked limit allows 36,000 planned cells, so the synthesized
netlist may hold 54,000 logic cells with buffers and ties aside. S2 holds
49,681, and the sign-off command's size check passes on it
(``synth_cells=53875``, SRAMs and partitions aside). Its early run on the S2
netlist passes the constraint checks (SIGNOFF PARTIAL).

Cells by unit
-------------

Flat synthesis gives every combinational cell a generic name, so the counts
by unit come from an analysis run that keeps every unit's hierarchy, with the
settings of S2 (run S3). Keeping the boundaries costs cells, so its total is
above the flat netlist's.

.. list-table:: run S3, cells by unit (four banks together)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - bank pipeline (``rel_bank``)
     - 23,840
     - 3,468
     - 2,849
   * - wheel engine (``rel_wheel``)
     - 9,578
     - 1,344
     - 1,098
   * - window slide (``rel_window_slide``)
     - 6,433
     - 0
     - 641
   * - slot search (``rel_slot_search``)
     - 6,128
     - 320
     - 667
   * - arm queues (``rel_arm_queue``)
     - 3,548
     - 692
     - 465
   * - bank arbiters (``rel_bank_arbiter``)
     - 204
     - 16
     - 25
   * - return crossbar (``rel_return_xbar``)
     - 4,935
     - 764
     - 608
   * - counters (``rel_counters``)
     - 3,551
     - 717
     - 458
   * - send path (``rel_send_path``)
     - 2,372
     - 486
     - 311
   * - register file (``rel_regfile``)
     - 2,127
     - 265
     - 236
   * - retransmit arbiter (``rel_retx_arbiter``)
     - 490
     - 71
     - 62
   * - frame, request crossbar, reset and clock
     - 122
     - 25
     - 15
   * - total
     - 63,328
     - 8,168
     - 7,433

The four banks hold 49,731 cells (79%), 12,433 each. In the flat netlist the
placement regions attribute 11,358 to 11,402 cells to each bank, its SRAMs,
return bus registers and its port's return selection included (run T6).

Delay-oriented mapping
----------------------

With the synthesis script's default ABC sequence, the first placement of the
upright floorplan (T4) started timing repair at -1,254 ps with 6,681
failing endpoints, the worst at the banks' return bus registers. A diagnostic
placement of the same netlist (wirelength-driven, then ``repair_design``)
shows why: the paths run from the bank's stage-2 window through the window
slide's first-zero search, which ABC had mapped as a chain of 30 ``OR5x1``
gates, each taking the previous one's output and four new bits:

.. code-block:: text

   Startpoint: g_bank[3].u_bank.s2_window[1]$_DFF_P_
   Endpoint: bank_ret_expected[73]$_DFFE_PP_
      5   13.8  141.4  115.0  115.0 v g_bank[3].u_bank.s2_window[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      5    4.0   34.9   90.8  205.8 v _81153_/Y (AO222x2_ASAP7_75t_SL)
      4    2.8   35.7   55.9  261.7 v _81155_/Y (OR5x1_ASAP7_75t_SL)
      ...
      1    0.7   20.6   44.6 1987.2 v _81186_/Y (OR5x1_ASAP7_75t_SL)
   -1806.1   slack (VIOLATED)

The RTL builds that search from a four-bit ripple and a Sklansky tree, but
the run-length encoder after it is an OR over 127 terms written as a loop,
and the default sequence (``dc2``, ``&dch``, ``&nf``) kept its depth. ABC's
own timing of the default netlist reported 2,108 ps against the 909 ps
target, so the miss was seen and left. The level's own ABC script
(``flow/rel_top/abc.script``) adds two rounds of ``&syn2``, SOP balancing
(``&if -g``) and ``&synch2`` before mapping. On the window slide alone it
takes the mapped delay from 1,845 ps to 555 ps for 0.8% more cells. The
partition keeps the default sequence, since it meets timing with it.

.. list-table::
   :header-rows: 1

   * - run
     - ABC sequence
     - hierarchy
     - cells
     - buffers
     - cell area (um2)
     - ABC delay (ps)
   * - S1
     - default
     - flat
     - 55,168
     - 4,396
     - 6,740
     - 2,108
   * - S2
     - ``abc.script``
     - flat
     - 53,895
     - 4,212
     - 6,687
     - 1,041
   * - analysis
     - default
     - every unit kept
     - 61,305
     - 4,912
     - 7,125
     - ---
   * - S3
     - ``abc.script``
     - every unit kept
     - 63,328
     - 5,199
     - 7,433
     - ---

A tighter delay target alone (``abc -D 500`` with the default sequence) gave
the same netlist, cell for cell, as the 909 ps target.

The window slide mapped on its own
----------------------------------

The level's script maps with ``&nf`` and sizes with ``upsize`` and
``dnsize`` without a delay target (the flow's ``abc -D`` is used only where
a script names ``{D}``, and a target below the best delay is relaxed to it
anyway). ABC therefore maps the flat design for the best delay of its
longest cone and then recovers area on every other cone up to that delay.
In the flat netlist of run T45 (57,489 cells, the same netlist cell for cell
as S4 below) the longest cone was the window slide's, at 1,130 ps in ABC's
own timing, and the other cones were relaxed up to it: the path from a
bank's ``s2_below`` or ``s2_window`` through the slide to
``bank_ret_expected`` came out as 24 cells, mostly ``OR3`` to ``OR5``
chained, four of them buffers.

``SYNTH_SEPARATE_MODULES`` (level setting, ``flow/scripts/synth.tcl``) names
modules of pure logic that are mapped on their own, with the same script,
before the design is flattened; the flat mapping leaves their cells as they
are. The top names ``rel_window_slide``. Each slide maps at 582 ps in ABC's
timing, with 1,743 cells, and the flat remainder's longest cone falls to
789 ps, so every other cone is relaxed only that far.

The two netlists were timed at SS in OpenSTA with the functional
constraints, ideal clocks and no wires (a probe outside the flow):

.. list-table::
   :header-rows: 1

   * - run
     - window slide
     - cells
     - flops
     - SLVT
     - cell area (um2)
     - flat ABC delay (ps)
     - ``bank_ret_expected``, worst setup slack
     - bank registers under +150 ps (ideal clocks)
   * - S4 (T45's netlist)
     - in the flat mapping
     - 57,489
     - 8,834
     - 11.2%
     - 7,178
     - 1,130
     - -35.3 ps (912.1 ps of data, 24 cells)
     - 125 endpoints, worst bank 1's ``s2_distance`` at -84.1 ps, then
       ``s2_behind`` and the slot search's ``group_first_q`` and
       ``group_any_q``
   * - S5 (T50's netlist)
     - mapped on its own
     - 61,887
     - 8,834
     - 14.6%
     - 7,613
     - 789
     - +222.8 ps (652.8 ps of data, 19 cells)
     - none

In both, the wheel RAMs' ``wmask_in`` pins read -546 to -1,669 ps with ideal
clocks; they are not among the failing endpoints of any placed run, and were
not read further here. The separate mapping costs 4,398 cells (7.7%) and
435 um2 of cell area (6.1%), within the locked 100,000 cells.

Hierarchy
---------

Keeping the units' hierarchy would let placement regions be drawn by module
name, but it costs 11 to 18% of the cells (mostly inverters at the module
boundaries that the flat mapping absorbs) and would take the logic cells to
56,400 or more, above the limit's 54,000. Synthesis therefore stays flat,
and the placement set-up draws the regions from the names that the flat
netlist keeps: every register and SRAM of a bank carries its bank's instance
path, and the return bus registers carry the bus bit, from which the bank or
port follows.

Not done
--------

Mapping the flops with their stored value inverted, so that the inverter
moves to the input side, where the driving gate can absorb it, would save
part of the 5,110 inverters. It was not tried, because the register-by-
register equivalence check would then meet inverted registers. Nothing here
was simulated at gate level, and the ABC delays come from the typical-only
SRAM views and ABC's wire-free model.
