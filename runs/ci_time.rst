CI wall time
============

CI must finish within 1,200 s on the 15-core CI machine, with every step
kept. Its last whole run passed 11 of 11 steps in 1,407 s on commit 8412a04,
with one function run for each level (``signoff run --only
lock,design,bench,coverage,mutants -j 4``), both side by side and the flow's
steps beside them. Each level's function checks now go to three runs of
their own, and all six run side by side. The new arrangement has not been
timed in a whole CI run. The figures below were measured with ``nice`` on
three cores of the shared machine, and the CI time is estimated from them.

Cause
-----

A signoff run builds the bench, the coverage bench and the mutants bench one
after another, each with all of the run's ``-j`` slots. The simulations take
under a second each, but every build is Verilator's C++ at ``-O1``. The
tool's compile command, from the output folder::

   make -s -C obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

The three builds of the top in the 1,407 s run were linked at these times,
each about six minutes after the one before:

.. code-block:: text

   07:02:42  bench/compile.log.cmd
   07:08:37  bench/obj/bench
   07:14:33  coverage/line0/obj/bench
   07:19:59  mutants/bench0/obj/bench

The bench and coverage checks waited for all three builds, which is why the
report gave bench 1,076 s and coverage 1,081 s. The tool sets
``--output-groups`` to the run's ``-j``, so a build has one large unit for
each slot. The top's bench build at ``-j 3``:

.. list-table::
   :header-rows: 1

   * - unit
     - C++ source
     - time (s)
     - peak memory (GB)
   * - ``Vbench_vm_classes_1.cpp``
     - 25 files, 27.2 MB
     - 386
     - 2.3
   * - ``Vbench_rel_tb__7.cpp``
     - the bench's processes, 13.2 MB
     - 308
     - 1.4
   * - ``Vbench_vm_classes_0.cpp``
     - 10 files, 12.3 MB
     - 195
     - 1.3
   * - 9 others
     - runtime library, precompiled headers, slow classes
     - 0.6 to 7.6 each
     -

``Vbench_rel_tb__7.cpp`` is one source file, which stood alone at ``-j 3``
and ``-j 4``, so no ``-j`` brings a build below about 300 s on this machine.
The memory figures are from the partition's builds.

Compiler cache
--------------

ccache was tried and is not used. Because the tool passes an empty
``OBJCACHE`` on make's command line, the cache was put in through ``PATH``
(``/usr/lib/ccache`` ahead of ``/usr/bin``), and its log shows every unit
of the signoff runs' builds going through it. The top's run was made with
an empty cache, and the partition's run followed it with the cache that it
left:

.. list-table::
   :header-rows: 1

   * - run at ``-j 3``
     - cache hits
     - builds (s)
   * - top, empty cache
     - 6 of 38
     - 399, 376, 290
   * - partition, after the top
     - 10 of 38
     - 337, 353, 293

Every hit is a unit of Verilator's runtime library (``verilated.cpp``,
``verilated_threads.cpp``, ``verilated_timing.cpp`` and
``verilated_cov.cpp``), which takes 2 to 6 s to compile. The generated
units all include ``Vbench__pch.h``, which includes every class header of
the build. Those headers differ between the six builds. The top's
``Vbench_rel_tb.h`` has ``__Vcellinp__dut__rx_fclk0`` to ``3`` and the
partition's has the fields of sign-off's clock probe, while the coverage
counters and the mutant hooks change the headers within a level. No
generated unit therefore hits, and the partition's builds took as long as
the top's. In CI, which starts with an empty cache, it would cost an
install and gain nothing.

Fix
---

``scripts/ci.sh`` runs each level's checks as ``--only lock,design,bench``,
``--only coverage`` and ``--only mutants``, each with its own ``--out``
folder, so the six builds overlap. A split run builds only its own bench.
The coverage run has no ``design`` folder, and the mutants run builds only
``mutants/bench0``. A level's function step passes when all three runs end
in ``SIGNOFF PARTIAL``, ``OPEN`` or ``PASS``. The step was seen to fail
when one run's status was 1 or missing. The bench and coverage runs take
``-j 3`` and the mutants runs ``-j 6``, because the mutants' simulations
come after their build. Those are 24 slots beside the flow's four threads,
on 15 cores.

Each split run gave the same items, notes and figures as its check in the
single run: 19 of 19 bench items for the top and 16 of 16 for the
partition, lines 99.643% and branches 99.327% at the top, and 30 of 30
and 20 of 20 mutants caught at the top with the partition's survivor 92
noted as before. The partition's function step was also run by hand with
the script's own functions and ``-j`` settings, its three runs side by side
on the same three cores. It passed in 1,165 s with 3,398 CPU s, where its
single run had taken 1,178 s.

Results
-------

Every run was alone on three cores with ``-j 3``, under ``nice`` on the
shared machine:

.. list-table::
   :header-rows: 1

   * - level
     - arrangement
     - wall (s)
     - CPU (s)
   * - top
     - one run
     - 1,502
     - not measured
   * - top
     - bench run
     - 404
     - 921
   * - top
     - coverage run
     - 426
     - 936
   * - top
     - mutants run (build 344 s, then 407 s of simulation)
     - 796
     - 2,221
   * - partition
     - one run, after the top's cache
     - 1,178
     - not measured
   * - partition
     - bench run
     - 382
     - 866
   * - partition
     - coverage run
     - 397
     - 886
   * - partition
     - mutants run (build 293 s, then 182 s of simulation)
     - 500
     - 1,355

Estimate
--------

The time of a whole CI run on an idle 15-core machine is estimated, not
measured. In the estimate the 15 cores are shared evenly among all runnable
compiler and simulator processes. Each build has its largest unit as one
process and the rest of its CPU time spread over the other slots, with the
times measured above, and the flow's steps take their times from the
1,407 s run. For the single runs at ``-j 4`` this gives 1,239 s, against
the 1,407 s measured, so it is about 12% optimistic.

.. list-table::
   :header-rows: 1

   * - ``-j`` of bench, coverage and mutants runs
     - estimated CI time (s)
   * - 3, 3, 6
     - 614
   * - 3, 3, 5
     - 654
   * - 4, 4, 6
     - 661
   * - 2, 2, 6
     - 694
   * - 4, 4, 4
     - 758

The top's mutants run is the last to finish, except at ``-j 2``, where the
coverage runs are. These figures
use the CPU times of builds at ``-j 3``. The partition's three runs side by
side took 291 CPU s more than one at a time, which is put down to the
mutants build's six groups. With that added to both mutants builds, 3, 3
and 6 gives 652 s, or about 740 s with the 12% added, against the limit of
1,200 s. The six builds would hold about 30 GB at their peak, which was not
measured.

Whole CI run
------------

A fresh clone of commit f7233a8, run with an empty HOME on the otherwise
idle machine (``env -i PATH=... HOME=<empty> FLOW_HOME=... .ci/run``),
passed 11 of 11 steps in 706 s, inside the 652 to 740 s estimated above:

.. code-block:: text

   PASS port_place (328 s)
   PASS top_synth (103 s)
   ci took 706 s
   ci: 11 passed, 0 failed

The peak memory of the six builds was not measured. ``.ci/run`` is
unchanged and installs nothing new.

A fresh clone of commit 24a86ca, run the same way with an empty HOME on an
otherwise idle machine, passed 11 of 11 steps in 596 s:

.. code-block:: text

   PASS top_floorplan_check (2 s)
   ci took 596 s
   ci: 11 passed, 0 failed

A fresh clone of commit edfea6b, run the same way with an empty HOME while
an 8-thread top ECO ran beside it, passed 11 of 11 steps in 882 s (the
wall time of the whole ``.ci/run``; the partition's placement took 441 s):

.. code-block:: text

   PASS port_place (441 s)
   PASS top_synth (128 s)
   ci: 11 passed, 0 failed

A fresh clone of commit 8f9fc69, run the same way with an empty HOME while
the top's whole sign-off ran beside it on 10 cores, passed 11 of 11 steps in
1,251 s (the wall time of the whole ``.ci/run``; the partition's placement
took 612 s). That is over the 20 minutes that CI is given; on an idle machine
the same steps took 596 to 706 s in the runs above, and this run did not
measure an idle one:

.. code-block:: text

   PASS port_place (612 s)
   PASS top_synth (178 s)
   ci took 1251 s
   ci: 11 passed, 0 failed

A fresh clone of commit 23715dc (the reset edge copies), run the same way
with an empty HOME while the partition's whole sign-off (4 jobs) and the
top's detailed route (8 threads) ran beside it, at a load average of about
28 on 15 cores, passed 11 of 11 steps in 1,704 s. That is over the 20
minutes that CI is given; no idle run was measured on that commit:

.. code-block:: text

   PASS port_place (807 s)
   PASS top_synth (313 s)
   ci took 1704 s
   ci: 11 passed, 0 failed

A fresh clone of commit 21f3a33, run the same way with an empty HOME and
nothing else running, passed 11 of 11 steps in 977 s (``time .ci/run``,
16 min 18 s):

.. code-block:: text

   PASS port_place (428 s)
   PASS top_synth (164 s)
   ci: 11 passed, 0 failed

A fresh clone of commit f926271 (the configuration reset term's check in the
register file), run the same way with an empty HOME while the top's whole
sign-off (8 jobs), the assertion cases (4 Verilator threads) and the
lane-skew report ran beside it, passed 11 of 11 steps in 1,753 s
(``time .ci/run``, 29 min 13 s). That is over the 20 minutes that CI is
given; no idle run was measured on that commit:

.. code-block:: text

   PASS port_place (907 s)
   PASS top_synth (273 s)
   ci took 1753 s
   ci: 11 passed, 0 failed

Commit c66d670 (the ECO's third pass), cloned afresh and run with an empty
HOME while the top's whole sign-off (8 jobs) ran beside it, passed 11 of 11
steps in 1,455 s (about 24 minutes), again over the 20 minutes that CI is given;
no idle run was measured on that commit:

.. code-block:: text

   PASS lock (0 s)
   PASS model_tests (1 s)
   PASS top_function (0 s)
   PASS port_function (0 s)
   PASS port_place (790 s)
   PASS port_early (156 s)
   PASS top_synth (192 s)
   PASS top_early (77 s)
   PASS port_floorplan_check (33 s)
   PASS top_floorplan (68 s)
   PASS top_floorplan_check (4 s)
   ci took 1455 s
   ci: 11 passed, 0 failed

Commit 22a34c7 (the window slide mapped on its own in the top's synthesis),
cloned afresh and run with an empty HOME while the top's global-route repair
(about four cores) ran beside it, passed 11 of 11 steps in 1,444 s (about
24 minutes), over the 20 minutes that CI is given; no idle run was measured
on that commit:

.. code-block:: text

   PASS lock (1 s)
   PASS model_tests (0 s)
   PASS top_function (0 s)
   PASS port_function (0 s)
   PASS port_place (732 s)
   PASS port_early (145 s)
   PASS top_synth (239 s)
   PASS top_early (162 s)
   PASS port_floorplan_check (70 s)
   PASS top_floorplan (84 s)
   PASS top_floorplan_check (5 s)
   ci took 1444 s
   ci: 11 passed, 0 failed
