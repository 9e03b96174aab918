Partition gate-level simulation
===============================

``signoff run signoff/rel_port.toml --only gatesim`` runs the twelve bench
runs on the partition's synthesized and final netlists, each from three
random starts and from all ones, with the rest of the top simulated as RTL.
Every run used to stop at the top's arm queue. It now passes.

Cause
-----

The banks take their reset from the leaf registers of ``rel_frame``, which
have no reset of their own and start at random. Until the core reset has
passed the trunk and leaf stages, a bank can see ``rst_n`` high with every
register at random, and its arm queue popped while its random count read
empty:

.. code-block:: text

   %Error: rel_arm_queue.sv:48: Assertion failed in rel_tb.dut.g_bank[2].u_bank.u_arm_queue

Every other assertion in the RTL judged under the same ``if (rst_n)`` and
had the same flaw: the wheel, the bank's invariants, both FIFOs, the event
check, the path table, the record builder, the return crossbar, the
retransmit arbiter and the send path.

Fix
---

Each assertion now judges only after its own instance has seen its reset
asserted. Inside ``ifndef SYNTHESIS`` the flag is a ``logic`` with an initial
value of 0, set in the reset branch. Elsewhere a ``logic`` flag does not do:
synthesis removed it, but its flop and the undriven declaration took
identifiers in Yosys before they were removed, and ABC then mapped the rest
differently. The flag is therefore a string, which synthesis does not build,
declared as ``"random"`` and set to ``"reset"`` in the action of an assertion
in an existing reset branch. The new latency assertions are concurrent
assertions, because every added procedure also took an identifier.

Verilator keeps both initial values under ``+verilator+rand+reset+2`` (three
seeds) and ``+verilator+rand+reset+1``, while a flag without one starts at 1
about half the time.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - gatesim, synthesized netlist (12 runs, 4 starts each)
     - every run stops at ``rel_arm_queue.sv`` line 48
     - pass
   * - gatesim, final netlist (12 runs, 4 starts each)
     - every run stops at ``rel_arm_queue.sv`` line 48
     - pass
   * - ``rel_port`` synthesis, sha256 of ``1_synth.v``
     - ``5141a04a...``
     - ``5141a04a...``
   * - ``rel_top`` synthesis, cells (sha256 of ``1_synth.v``)
     - 55,250 (``c3832615...``)
     - 55,250 (``c3832615...``)
   * - ``rel_port`` synthesis with a ``logic`` flag in the event check
     - 25,235 cells
     - 25,245 cells, rejected

The first run after the fix failed only on its pending row, which was then
removed. The run on the final RTL took 1,108 s with three jobs:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 1097 s
           fail pending/*: nothing fails under the pending row rel_port:gatesim:*: remove the row
   PASS  gatesim      24 of 24 items passed, 1108 s

Both runs used the netlists and database of the routed partition build,
whose synthesized netlist is the one above. The top's own gate-level
simulation and the mutant check were not run.
