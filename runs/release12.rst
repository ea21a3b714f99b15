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

Started at 07:42 UTC, not finished when this record was written.
