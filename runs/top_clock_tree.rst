Top: clock tree
===============

All runs below start from placement T24 and use ``flow/scripts/cts.tcl`` with
the top's ``cts_setup.tcl`` and ``cts_post.tcl``, eight threads, clock wires
estimated on M5. Arrivals are rising edges at the slow corner.

TC1, the tool's tree for everything. The tree builder put the four
partitions' clock pins on a macro tree of their own and balanced it against
the register tree without the partitions' internal latency: it strung 17
delay buffers (``delaybuf_0`` to ``delaybuf_16``) behind the root, so the
partition pins saw the clock at 636 to 696 ps while the top's registers saw
it at about 400 ps. With the partitions' own 138 to 175 ps inside, setup at
the start of repair read -569 ps. The run also hung bank 0's context RAM on an
``axi_clk`` leaf, because the nearest leaf was taken without regard to its
clock.

TC2, own trunks. The partitions' clock pins, the divider's register and its
scan input leave the net before the tree is built. After it, a chain of
buffers runs from the ``core_clk`` pin down into the channel above the
partitions and along it to each pin, and BUFx2 padding at the pin brings it to
the top registers' mean arrival less 156 ps (the midpoint of the partition's
Liberty clock tree path at SS). With BUFx12 every 60 um, partition 0 (360 um
away) arrived at 324 ps against a target of 217 ps. BUFx16f every 120 um gave
248 to 264 ps against 253 ps.

The divider cannot be balanced that way. Behind its register come the
register's clock-to-output, an inverter, the clock mux and the ``axi_clk``
tree, about 320 ps, so with the earliest trunk that reaches the west end
(261 ps at the register) the register file is clocked at 581 ps against
409 ps for the core registers. Before the trunk it was 735 ps.

TC3 hung each SRAM's clock pins on the tree net one level above the nearest
leaf. An SRAM clock pin takes 25 fF, so six of them on one net took 221 ps to
reach the wheel RAM's pin and 339 ps through the leaf buffer below, and setup
fell to -279 ps (the wheel's slot search) with 3,162 hold misses.

TC4 gives each SRAM a BUFx12 of its own beside its pins, fed from two levels
above the nearest leaf, so that the RAM is clocked one buffer ahead of the
bank's registers. This is the committed tree.

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` setup before repair (ps)
     - after repair WNS / TNS (ps)
     - hold misses before repair
     - note
   * - TC1
     - -569.5
     - not run
     - not run
     - partitions 17 delay buffers late
   * - TC3
     - -278.9
     - not run
     - 3,162
     - SRAM pins on tree nets
   * - TC4
     - -96.5
     - -64.5 / -7,463
     - 1,077
     - 206 hold buffers, hold -12.3 ps left on ``core_clk``

After TC4 the ``core_clk`` latency runs from 151.6 ps (the divider's register
on its trunk) to 450.9 ps. Its worst setup paths go from the partitions'
request registers into the banks' arbitration (``s0_psn``, ``s0_entry``).
``axi_clk`` misses setup by 195.7 ps and hold by 240.4 ps: the register
file is clocked about 170 ps after the core registers that it reads and
writes, and the AXI inputs, timed from ``axi_aclk`` at its pin, reach it
through hold buffers that repair added for the same skew. This stays open.
