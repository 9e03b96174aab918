Top closure: the window slide mapped on its own (run T50)
=========================================================

Run T50 lays the top out once more, from synthesis, on the RTL of commit
6151dda (no RTL has changed since) and E11's partition, with three changes:

* Synthesis: the window slide (``rel_window_slide``) is mapped on its own
  before the design is flattened (``SYNTH_SEPARATE_MODULES``, commit
  6fecd69; record "Top synthesis", section The window slide mapped on its
  own).
* ECO: a detoured net whose driver or a load is a detour buffer of an
  earlier pass is held, not split again.
* ECO: the top's setup repair takes a margin of 15 ps.

It is ``make`` from synthesis at 8 threads (commit 22a34c7), with the
partition rebuilt by ``make`` from the same commit beside it.

The fourth ECO pass tried as run T49 (the earlier repairs' repeaters taken
off the failing paths of the third pass's extraction, then the third pass's
steps again) was never committed or signed off, and its outputs are lost; it
is dropped.

Causes read on T45 and T48
--------------------------

The level's ABC script maps with ``&nf`` and sizes without a delay target,
so ABC maps the flat design for the best delay of its longest cone and
recovers area on every other cone up to that delay. The longest cone of
T45's netlist was the window slide's (1,130 ps in ABC's timing), and bank
1's loop between ``s2_window`` and ``s3_expected`` came out as chains of
three- to five-input ORs: 20 gates and 934.8 ps of data on T45's worst
path, beside bank 1's registers with no long wire on it. How deep that loop
came out depended on the rest of the netlist (T44, the same bank RTL, read
that endpoint at +27.2 ps), which is why the configuration's reset edge
copy, far from the bank, moved it.

Two causes named in the records of T45 and T48 lie in the ECO: each pass's
detour handling split again nets that an earlier pass had split (T48's worst
path, bank 1's ``s1_bypass`` to ``s2_distance[22]``, carried five detour
buffers, 118.7 ps), and the repair's estimate read 12.4 ps better than the
extraction after the third pass's route (-63.8 against -76.2 ps).

The partition
-------------

``make`` rebuilt E11 from the current commit (73 minutes to its views at
8 threads): its flow reports read setup +8.9 ps at SS and hold +8.8 ps at
FF, as E11's. Its whole sign-off (``signoff run signoff/rel_port.toml -j 4
--record``, 114 minutes beside the top's run) ends ``SIGNOFF PASS rel_port:
27 passed``; the figures that it wrote to ``runs/signoff.csv`` equal E11's
record there.

The top by stage
----------------

Slack at SS on ``core_clk``, hold at FF, as the flow reports them; T45's
figures are those of the same stages in its record.

.. list-table::
   :header-rows: 1

   * - stage
     - T50 setup WNS (ps)
     - T50 setup TNS (ps)
     - T50 hold WNS (ps)
     - T45 setup WNS, TNS (ps)
   * - synthesis (cells)
     - 61,887 cells, 8,834 flops
     - ---
     - ---
     - 57,489 cells
   * - placement and its repair (ideal clocks)
     - -6.0 (a wheel RAM's read into ``occupied[247]``)
     - -198.6
     - -11.4
     - -36.6, -391
   * - clock tree and its repair
     - +0.9
     - 0
     - -0.4
     - ---
   * - global route and its repair
     - -6.6
     - -17.2
     - +10.0
     - -75.5, -664
   * - detailed route's extraction, at the leaf balance (worst leaf's paths)
     - -63.8
     - ---
     - ---
     - -104.5, ---

At placement T50 has 76,056 cells (9,806 taps, 9,225 buffers; T45 72,066)
and the project's floorplan check reads the utilization at 53.3% (T45
52.8%; the check accepts 50 to 54% at this stage). The global route has no
overflow. Its repair started at -232.3 ps on 1,634 endpoints (bank 2's
``s0_psn``) on the route's parasitics and ended at -1.0 ps; the second
round met setup on the estimate, and the hold repair left -6.6 ps. The
global-route stage took about two hours, most of it in the first repair.

The detailed route took 77 minutes at 8 threads (33,009 violations after
its first iteration) and ended with 0 violations and 0 antenna violations.
On its extraction at SS the leaf balance read its worst leaf's paths at
-63.8 ps (T45 -104.5 ps at the same step), padded 75 leaves with 86 buffers
and took 29 out, and held 70 leaves back by their paths' slack.

Not finished
------------

The record ends at the stage above: the ECO's three passes, the final
database, the top's whole sign-off, flat timing with E11 and the scan
simulation of T50 have not run to an end, so nothing here says whether T50
meets setup at SS or keeps T48's other figures. T48 (the flow of commit
4c8a325) stays the last finished layout of the top, and the pending rows
keep its figures.
