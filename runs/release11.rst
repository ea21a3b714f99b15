Run release11: release 1.1 from a clean checkout
================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
ea09d98, with an empty build folder, from 20:20 to 20:51 UTC (30 minutes on
eight sign-off threads and four flow threads). It built the clock-gated
base from RTL to GDS, laid the ECO revision on the routed base, ran the
sign-off of both, and ran every own check, the ECO's equivalence and
checks and the hand-off views:

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   139 passed, 0 failed        (floorplan and scan check, placed)
   142 passed, 0 failed        (the same with the clock tree, routed, base)
   reset-sim: pass
   random-start-sim: pass
   random-start-sim-fault: every seed failed
   equiv_synthesis: equivalent (exit 0)
   equiv_layout: equivalent (exit 0)
   14 passed, 0 failed         (ECO bench runs on the patched copy)
   143 passed, 0 failed        (the same check with the clock tree, routed, ECO)
   eco-check: all passed
   38 passed, 0 failed         (hand-off views, base and ECO)
   signoff: every step passed

Both revisions pass every check but the mutant bar: 25 of 30 caught over
all modules against 26, which ``signoff/pending`` lists (run record gating,
section Mutants). The power goal of 36.0 mW passed on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, b69fd7d (base / ECO)
     - Release 1.1, ea09d98 (base / ECO)
   * - Verdict
     - PASS / PASS
     - OPEN / OPEN (mutants)
   * - Power, workload, typical corner
     - 48.0 / 48.1 mW
     - 26.9 / 26.9 mW
   * - Setup, slow corner
     - +0.206 / +0.205 ns
     - +0.239 / +0.175 ns
   * - Hold, fast corner (func, shift)
     - +0.097, +0.081 ns
     - +0.090, +0.079 ns
   * - Synthesized cells
     - 57,311
     - 56,987
   * - Placed utilization
     - 55.1%
     - 55.4%
   * - Static IR drop
     - 0.045%
     - 0.035%
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 98.6%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Workload, dense (cycles per segment)
     - 1.704, 1.953
     - 1.704, 1.953
   * - ECO cells added, moved
     - 63, 0
     - 64, 0

The record that the run wrote is committed as ``runs/signoff.csv``. The
extra DRC rules were not run in this run; they were run to the end on the
same layout later (run record drc_extra, third run: 0 markers).

Second clean run, commit 7e48bf7
--------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
7e48bf7, with an empty build folder, from 22:37 to 23:18 UTC (41 minutes;
the extra DRC rules ran beside it on two cores). The RTL, constraints and
flow are those of ea09d98; the commit adds the edge-tag proof, the reset and
random-start runs on the ECO's patched copy, and the ``tool:`` mark on both
mutant rows (run record edge_tag).

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   139 passed, 0 failed        (floorplan and scan check, placed)
   142 passed, 0 failed        (the same with the clock tree, routed, base)
   reset-sim: pass
   random-start-sim: pass
   random-start-sim-fault: every seed failed
   reset-sim-eco: pass
   random-start-sim-eco: pass
   edge-tag proof: all 4 variants ended as they must (rtl)
   edge-tag proof: all 4 variants ended as they must (build/eco/src/rtl)
   equiv_synthesis: equivalent (exit 0)
   equiv_layout: equivalent (exit 0)
   14 passed, 0 failed         (ECO bench runs on the patched copy)
   143 passed, 0 failed        (the same check with the clock tree, routed, ECO)
   eco-check: all passed
   38 passed, 0 failed         (hand-off views, base and ECO)
   signoff: every step passed

The routed DEF and the synthesized netlist are byte for byte those built
in the working tree, and every figure equals the first run's (table
above): setup +0.239 / +0.175 ns, hold +0.079 ns, 26.86 / 26.88 mW,
utilization 55.4%, IR drop 0.035%, 25 of 30 and 19 of 20 mutants.
``runs/signoff.csv`` came out unchanged.

The sign-off's ``rtl`` check passed with the note that 8 of 28,406
compare points of the base (9 of 28,409 on the ECO) rest on 20,000 random
cycles, not on a proof: bits of ``u_cluster_table.dropped_q`` and a few
more. Whether the first run gave the same note was not recorded.
``make equiv-final`` (commit df3ed46), run afterwards on the working tree,
whose routed DEF has the same hash, proves the whole routed netlist of the
base equal to the RTL with scan held off and from a reset, in under a
minute. The ECO's routed netlist is proved by the two steps of
``make eco-equiv`` above.

``signoff run --release`` on both configurations, in the same clone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 808 s
   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 848 s
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Release 1.1 stays not signed off, on the mutant bar alone.

Third clean run, commit 30140e6
-------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
30140e6, with an empty build folder, from 01:19 to 02:34 UTC on 2026-12-24
(75 minutes, with nothing else running; the base's sign-off took 31 minutes
of it and the ECO's 26). The RTL, constraints and flow are those of
ea09d98. The commit adds, since the second run, ``make equiv-final`` and
``make open-gates-sim`` to the own checks, and the pending rows' mention of
sign-off 1.6d (run record edge_tag, section Tried again). The sign-off
command was version 1.6d.

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   139 passed, 0 failed        (floorplan and scan check, placed)
   142 passed, 0 failed        (the same with the clock tree, routed, base)
   equiv_final: equivalent (exit 0)
   scan shift: PASS            (and the swap fault in chain 3 was reported)
   reset-sim: pass
   reset-sim-fault: the fault was reported
   random-start-sim: pass
   random-start-sim-fault: every seed failed
   reset-sim-eco: pass
   random-start-sim-eco: pass
   edge-tag proof: all 4 variants ended as they must (rtl)
   edge-tag proof: all 4 variants ended as they must (build/eco/src/rtl)
   open-gates: release 1.0 gates open (must fail), +test=joins +seed=2 +stall=10: BENCH FAIL: 573 errors (exit 1)
   open-gates: pass            (all 12 runs with release 1.1's gates open)
   equiv_synthesis: equivalent (exit 0)
   equiv_layout: equivalent (exit 0)
   14 passed, 0 failed         (ECO bench runs on the patched copy)
   143 passed, 0 failed        (the same check with the clock tree, routed, ECO)
   eco-check: all passed
   38 passed, 0 failed         (hand-off views, base and ECO)
   signoff: every step passed

The routed DEF and the synthesized netlist have the same hashes as those
built in the working tree (7ee1db49... and ddda0037...), and every figure
equals the first run's (table above): setup +0.239 / +0.175 ns, hold
+0.079 ns, 26.86 / 26.88 mW, 56,987 cells synthesized (57,881 on the ECO, as
``runs/signoff.csv`` holds), 25 of 30 and 19 of 20 mutants, with the same
five survivors. ``runs/signoff.csv`` came
out unchanged. The ``rtl`` check gave the same note as in the second run
(8 of 28,406 compare points of the base and 9 of 28,409 of the ECO on
20,000 random cycles), and ``make equiv-final`` in the same run proved the
routed netlist of the base equal to the RTL.

``signoff run --release`` on both configurations, one after the other in
the same clone (02:35 to 03:17 UTC):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1094 s
   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 811 s
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

``.ci/run`` in a fresh clone of the same commit, with an empty home folder
and beside the first of these, passed: 7 passed, 0 failed, in 9 minutes
38 seconds. Release 1.1 stays not signed off, on the mutant bar alone.
