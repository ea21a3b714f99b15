Run release12: release 1.2 from a clean checkout
================================================

Release 1.2 is release 1.1 with the spare cells in the base and the ECO
revision made on them in metal alone (run record spares). Each run below
is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder, on eight sign-off threads and four flow threads.

First clean run, commit 2da8ba8
-------------------------------

From 06:17 to 07:37 UTC (80 minutes, beside other runs). It built the base
from RTL to GDS, laid the ECO revision on the routed base, and ran both
sign-offs and every own check:

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   139 passed, 0 failed        (floorplan and scan check, placed)
   143 passed, 0 failed        (the same with the clock tree, routed, base)
   equiv_final: EQUIVALENT (exit 0)
   reset-sim: pass, reset-sim-fault: the fault was reported
   random-start-sim: pass, random-start-sim-fault: every seed failed
   reset-sim-eco: pass, random-start-sim-eco: pass
   edge-tag proof: all 4 variants ended as they must (RTL and patched copy)
   open-gates: pass
   equiv_synthesis: EQUIVALENT (exit 0)
   equiv_layout: EQUIVALENT (exit 0)
   14 passed, 0 failed         (ECO bench runs on the patched copy)
   6 passed, 0 failed          (ECO checks), and the three broken copies refused
   143 passed, 0 failed        (floorplan and scan check, routed, ECO)
   eco-check: all passed
   signoff: failed: handoff

The hand-off views stopped on ``STA-0106`` in their parasitics check: the
open outputs of the unused spares have no net, and the check asked each
unannotated driver for its net. The check now skips a driver with no net
(commit c82ee71), and ``make handoff`` then passed in the same clone (38
passed, 0 failed, 0 loaded drivers without parasitics).

Second clean run, commit c82ee71
--------------------------------

From 07:42 to 08:44 UTC (63 minutes, beside the extra DRC rules of the
first clone). Every step passed, and the figures and both DEFs are those
of the first run (base DEF sha256 af53158b..., ECO DEF 1c848980...). The
record that it wrote, committed as ``runs/signoff.csv``, equals the first
run's.

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   139 passed, 0 failed        (floorplan and scan check, placed)
   143 passed, 0 failed        (the same with the clock tree, routed, base)
   equiv_final, reset, random-start, edge-tag and open-gate checks: as in the first run
   equiv_synthesis: EQUIVALENT (exit 0)
   equiv_layout: EQUIVALENT (exit 0)
   eco-check: all passed
   38 passed, 0 failed         (hand-off views, base and ECO)
   signoff: every step passed

Both revisions are open on the mutant bar alone, 25 of 30 against 26, the
two rows of ``signoff/pending`` carried over from release 1.1 unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, b69fd7d (base / ECO)
     - Release 1.1, ea09d98 (base / ECO)
     - Release 1.2, c82ee71 (base / ECO)
   * - Verdict
     - PASS / PASS
     - OPEN / OPEN (mutants)
     - OPEN / OPEN (mutants)
   * - Setup, slow corner
     - +0.206 / +0.205 ns
     - +0.239 / +0.175 ns
     - +0.181 / +0.070 ns
   * - Hold, fast corner (func, shift)
     - +0.097, +0.081 ns
     - +0.090, +0.079 ns
     - +0.047, +0.047 ns
   * - Power, workload, typical corner
     - 48.0 / 48.1 mW
     - 26.9 / 26.9 mW
     - 27.2 / 27.2 mW
   * - Placed utilization
     - 55.1%
     - 55.4%
     - 56.0%
   * - Static IR drop
     - 0.045%
     - 0.035%
     - 0.034%
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 98.6%
     - 99.8%, 98.6%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - ECO: cells added, moved; nets rerouted
     - 63, 0
     - 64, 0
     - 0, 0 (70 spares in use); 203

CI (``.ci/run`` with an empty HOME, four sign-off threads) passed on a
fresh clone of commit 2da8ba8: 7 passed, 0 failed, 17 minutes.

In the same clone, ``signoff run --release`` on both configurations failed
on the mutant bar alone: the base with 29 checks passed and the ECO
revision with 30, the record check (16 of 16) and the goals
(``cells_added`` and ``cells_moved`` at 0 among them) passed (run record
release). The kit's extra DRC rules were started on a copy of the first
clone's layout (``make drc-extra``) and had not finished when this record
was written.
