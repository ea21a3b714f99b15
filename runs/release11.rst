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
extra DRC rules were not run on this layout.
