Run release10: release 1.0 from a clean checkout
================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
b69fd7d, with an empty build folder, from 17:07 to 17:39 UTC (31 minutes on
eight sign-off threads and four flow threads). It built the base from RTL to
GDS, laid the ECO revision on the routed base, signed off both, and ran
every own check, the ECO's equivalence and checks and the hand-off views.
It ended with these lines:

.. code-block:: text

   SIGNOFF PASS clenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS clenc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   138 passed, 0 failed        (floorplan and scan check, placed)
   141 passed, 0 failed        (the same with the clock tree, routed, base)
   reset-sim: pass
   reset-sim-fault: the fault was reported
   random-start-sim: pass
   random-start-sim-fault: every seed failed
   equiv_synthesis: equivalent (exit 0)
   equiv_layout: equivalent (exit 0)
   14 passed, 0 failed         (ECO bench runs on the patched copy)
   141 passed, 0 failed        (the same check with the clock tree, routed, ECO)
   eco-check: all passed
   38 passed, 0 failed         (hand-off views, base and ECO)
   signoff: every step passed

The die area now passes its goal: the limit of the second RTL freeze is
3,142,000 um2, and the die is 3,141,390 um2. No item stands open, and
``signoff/pending`` is empty. The record that the run wrote,
``runs/signoff.csv``, is the same, byte for byte, as the one committed
before, and the routed DEF has the same SHA-256 (``fb46b52d...``) as the
layout of commit 0d94700, since neither the RTL's synthesis nor the flow
changed.

Figures
-------

The earlier run is the ``make signoff`` of commit aa0c575 (run record
release), which ended ``SIGNOFF OPEN`` on the die area alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - aa0c575 (base / ECO)
     - b69fd7d (base / ECO)
   * - Verdict
     - OPEN / OPEN (goals)
     - PASS / PASS
   * - Setup, slow corner
     - +0.206 / +0.205 ns
     - +0.206 / +0.205 ns
   * - Hold, fast corner (func, shift)
     - +0.097, +0.081 ns
     - +0.097, +0.081 ns (both revisions)
   * - Synthesized cells
     - 57,311 / 57,188
     - 57,311 / 57,188
   * - Die area
     - 3,141,390 um2 (goal 2,940,000)
     - 3,141,390 um2 (goal 3,142,000)
   * - Power, workload, typical corner
     - 48.0 / 48.1 mW
     - 48.0 / 48.1 mW
   * - Static IR drop
     - 0.045%
     - 0.045%
   * - Workload, dense (cycles per segment)
     - 1.704, 1.953
     - 1.704, 1.953
   * - ECO cells added, moved
     - 63, 0
     - 63, 0

Between the two runs the design's assertions came to wait for the first
internal reset (no change to the netlist, whose hash stayed ``0e98f925...``),
the random-start runs joined the own checks, the ECO checks gained the bench
on the patched copy, and the lock of the second freeze was taken. The extra
DRC rules were not run here (run record drc_extra has them on the same
layout).

Release 1.0 built again from its commit
---------------------------------------

On 2026-12-24, after release 1.1's third clean run, commit b69fd7d was
checked out in a fresh clone with an empty build folder and ``make
signoff`` (without ``--record``) ran there from 03:19 to 04:20 UTC
(62 minutes, with sign-off 1.6d). It built release 1.0 from RTL to GDS,
laid the ECO revision on it, and ended:

.. code-block:: text

   SIGNOFF PASS clenc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clenc_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: every step passed

The ``record`` check compared the figures with those that the commit
holds and passed on both revisions (16 of 16 items): setup +0.206 /
+0.205 ns, 57,311 / 57,188 cells synthesized, 48.05 / 48.07 mW. Release 1.0
therefore still builds from its commit and is still signed off.
