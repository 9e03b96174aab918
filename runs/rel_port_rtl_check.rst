Port partition RTL comparison
=============================

The rtl check of the partition's sign-off proves the final netlist equal to
the RTL register by register, pairing registers by name first. On the routed
database it failed on 3 outputs and on 398 of 5,863 next states. equiv
proves the final netlist equal to the synthesized one, so every difference
was already in the synthesized netlist.

Causes
------

Only the reserved record bits differed in function. ``tx_record[3:1]`` came
from launch flops without reset, loaded from record FIFO lanes that are only
ever written with 0. They read unknown until the first record leaves, but
synthesis took the unwritten start value as 0, removed the lanes and tied
the outputs to 0:

.. code-block:: text

   rel_port.u_record_fifo.memory: removing const-0 lane 1
   rel_port.u_record_fifo.memory: removing const-0 lane 2
   rel_port.u_record_fifo.memory: removing const-0 lane 3

The other failures were names. Without those lanes, ``memory_map`` built
36-bit words and numbered their flops 0 to 35, so the netlist's
``u_record_fifo.memory[w][k]`` held the RTL's bit k + 3 for every k above 0.
Paired by name, 280 FIFO flops had other next states, and so had the launch
flops ``tx_record[4]`` to ``tx_record[35]`` that read them. In the path
table, ``memory_share`` joined the 63 one-entry ports of ``smooth``,
``variance`` and ``rto_sum`` into wide ports, and ``memory_map`` built two
words of 32 entries each:

.. code-block:: text

   Mapping memory \u_path_table.rto_sum in module \rel_port:
     created 2 $dff cells and 0 static cells of width 608.

The netlist's ``rto_sum[1][b]`` was entry 32, not entry 1, and the entries
1 to 31 stood under names such as ``rto_sum[0][21]`` that the RTL does not
have. ``read_smooth``, ``read_variance`` and ``rto_timeout`` read the table
and could not be paired once their inputs were not.

The undecided bits of ``u_record_builder.entry_conn`` were not among the
failures. Bits 3:2 of a stored connection equal its slot number, so
synthesis writes the constant slot bit (``entry_conn[0][2]`` takes
``Q & !write``). The next state is the same, but it is equal only through
the slot decode, and the check settles these four points with its random
runs.

Fix
---

The partition's synthesis maps every memory to flops right after
flattening (the level setting ``SYNTH_EARLY_MEMORY_MAP``), before the memory
passes of ``synth`` can drop lanes or widen ports. Each word keeps its RTL
name and width, and a constant lane goes as single flops without
renumbering the rest. The mapping is exact, so the function is unchanged.
The top does not take the setting. Its memories (the arm queues and the
wheel slot queues) keep their words and lanes in the memory passes, and
mapped early its netlist grew from 55,250 to 55,375 cells, so it stays as
it was.

The record output ties the reserved bits to 0 in the RTL, as the interface
specification gives them. This does not change the synthesized netlist,
which had them tied already.

Both changes together give a new netlist, so the partition must be laid
out again.

Results
-------

The new netlist was placed and the rtl check was run on the placed
database (``signoff run --only rtl`` with a copy of the configuration that
names it):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 122 s
           note: not a full proof: 4 of 17570 compare points rest on 20000 random cycles
           (u_record_builder.entry_conn[0][2], u_record_builder.entry_conn[0][3], u_record_builder.entry_conn[1][3] and 1 more)

Run again on the old routed database with the new RTL, the check passes the
outputs and still fails 374 of 5,836 next states, all in the renumbered
words and the registers that read them, so the routed database cannot pass
until the partition is laid out from the new netlist.

A Yosys proof of its own (``equiv_simple`` and ``equiv_induct``, registers
paired by exact name, the RTL read with its memories mapped and not
optimised) agrees. On the new netlist it leaves 10 registers unproven, all
of them flops that synthesis merged (``smooth[k][1:0]`` into
``rto_sum[k][1:0]``, the top Gray bits into the binary counts) or the four
reset synchronizer flops, whose asynchronous clear the proof leaves out. On
the old netlist it leaves 415. With the old netlist's names translated back
(FIFO bit k to k + 3, wide word bit j to entry j / width) the old netlist
leaves the same 10 and ``tx_record[3:1]``, which shows that the memory and
path table failures were names only.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized netlist, sha256
     - ``5141a04a...``
     - ``add3c98c...``
   * - cells after synthesis
     - 25,235
     - 24,866
   * - flops
     - 5,693
     - 5,691
   * - cell area after synthesis
     - 3,593.1 um2
     - 3,552.4 um2
   * - cells and cell area after placement
     - 25,111, 4,006.0 um2
     - 24,937, 3,975.4 um2
   * - setup WNS after placement, ``core_clk``
     - +1.6 ps
     - +4.1 ps
   * - rtl check
     - 3 outputs, 398 registers differ (routed database)
     - pass (placed database)
   * - own proof, registers left unproven
     - 415
     - 10

The two flops that synthesis no longer builds were copies of
``return_conn[3:2]`` with automatic names, the address register that the
coalescing table's read ports had taken in and given back. The RTL change passes the
partition's design and bench checks (16 of 16 bench items), the partition's
own unit bench and the top's lint.

Not run
-------

The new netlist was not laid out past placement, so the full sign-off,
equiv, gatesim and every layout check still stand on the old routed
database. The rtl check was not repeated on a routed database.
