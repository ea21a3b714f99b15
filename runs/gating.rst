Run gating: release 1.1, workload power by clock gating
========================================================

Release 1.0 drew 48.0 mW on the workload, 30.9 mW of it in about 5,100
flops on a free-running clock. The RTL of commit 90caeb7 puts eleven banks
behind 39 new gates at their roots (plan, section Clock gating; review
CG-1 to CG-15 in the design review), on the outline, macros, pins and grid
of release 1.0. The first attempt reached the target, so no second was
made. Figures are from whole sign-off runs of both revisions in the working
tree, the base at commit 90caeb7 and the ECO at commit c5a00a2, against the
``make signoff`` of release 1.0 (run record release10).

Before routing
--------------

``make power-estimate`` on the clock tree stage, with the workload run on
that stage's netlist, gave 35.2 mW for release 1.0 and 21.2 mW for the
gated RTL. Flops fell from 17.1 to 8.1 mW and the clock from 13.2 to
8.1 mW. The estimate reads the flops' internal power at about 55% of the
sign-off's, so we scaled the flop and clock groups apart and expected about
27 mW before routing.

Power
-----

.. list-table::
   :header-rows: 1

   * - Class (base revision)
     - Release 1.0
     - Release 1.1
   * - Flops
     - 30.89 mW (8,682)
     - 14.36 mW (8,682)
   * - Clock tree buffers
     - 12.38 mW (1,654)
     - 7.53 mW (1,633)
   * - Combinational
     - 3.44 mW
     - 3.51 mW
   * - Macros
     - 1.24 mW
     - 1.25 mW
   * - Clock gates
     - 0.09 mW (38)
     - 0.20 mW (77)
   * - Total
     - 48.05 mW
     - 26.84 mW
   * - Flops behind a gate
     - 3,580, 3.18 mW
     - 7,088, 5.33 mW
   * - Flops on a free clock
     - 5,102, 27.71 mW
     - 1,594, 9.03 mW

.. list-table::
   :header-rows: 1

   * - Unit (cells named into it)
     - Release 1.0
     - Release 1.1
   * - Labeler
     - 15.57 mW
     - 5.26 mW
   * - Code select
     - 6.94 mW
     - 4.03 mW
   * - Open-cluster table
     - 6.45 mW
     - 4.43 mW
   * - Output FIFO
     - 1.87 mW
     - 0.60 mW
   * - Input stage
     - 1.29 mW
     - 1.27 mW
   * - Centroid, packer, reset and clock mux
     - 0.38 mW
     - 0.38 mW
   * - Tree, repair and other unnamed cells
     - 15.55 mW
     - 10.87 mW

The tables come from ``scripts/power_table.py``, which reads the
sign-off's per-instance power and the routed DEF. Synthesis and the layout
name few combinational cells by unit, so most of them, and the whole clock
tree, fall into the last row. The ECO revision drew 26.86 mW (48.07 mW at
release 1.0).

Timing, cells and area
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (base / ECO)
     - Release 1.1 (base / ECO)
   * - Setup, slow corner
     - +0.206 / +0.205 ns
     - +0.215 / +0.141 ns
   * - Hold, fast corner, func
     - +0.097 / +0.097 ns
     - +0.094 / +0.093 ns
   * - Hold, fast corner, shift
     - +0.081 / +0.081 ns
     - +0.081 / +0.082 ns
   * - Clock skew, latency
     - 0.235, 2.476 ns
     - 0.176, 2.531 ns
   * - Synthesized cells
     - 57,311
     - 56,987
   * - Cell area, utilization
     - 1,098,937 um2, 55.14%
     - 1,104,986 um2, 55.34%
   * - ECO cells added, moved
     - 63, 0
     - 64, 0
   * - Static IR drop
     - 0.045%
     - 0.037%

Synthesis lost 324 cells, since a gated bank needs no hold mux, but the
placed cell area rose by 0.55%: 39 gates, the tree branches below them
(1,633 tree buffers against 1,654, in more and shorter leaves) and hold
buffers on the gated leaves. Utilization therefore rose by 0.2 points
instead of falling. Func hold at the fast corner fell by 3 ps, on the
gated leaves, which run later than their free neighbours.

The ECO's setup fell from +0.215 to +0.141 ns. In the gated base the
layout's repairs hang the step_runs load of kept column 17 on an inverter
ahead of the kept net, so the first ECO stage on the new base masked the
kept net alone. Its netlist failed the ``diagonal`` run (220 errors) and
the layout proof was inconclusive at ``step_runs_q[17]``. The stage now
masks each column at the root of its buffer and inverter tree, and the
mask gates sit on the join's late side there. ``make eco-equiv`` then
proved both steps (exit 0), and ``make eco-check`` passed (14 bench runs,
143 floorplan and scan checks, both broken copies caught).

Checks of the change
--------------------

- All twelve bench runs pass on the gated RTL, with a simulation check for
  each gate that its exact load or clear condition implies its enable. A
  copy with two enables narrowed failed those checks.
- ``make random-start-sim`` and ``reset-sim`` pass, and their broken copies
  are caught.
- The floorplan and scan check now asks that ``scan_en`` reach every clock
  gate's test enable (77 of 77) and that the ECO's leaf have no gate above
  it. A DEF with one gate's test enable cut fails the first (76 of 77), and
  the ECO check with a flop of a gated bank named as the ECO flop fails the
  second.

Mutants
-------

Both revisions catch 25 of 30 mutants over all modules, against a bar of
26, and 19 of 20 in control logic. Survivors 3, 8 and 27 are those of
release 1.0. Two are new:

- 4, ``result_address_q[5]`` stuck at 1 in the load condition of an
  upper-range edge tag. The gate of that range opens on address bit 5
  alone, so the mutant differs only while the gate's test enable holds it
  open, which the bench never does. The sign-off sets such a mutant aside
  when its analysis finishes, and here it did not.
- 28, ``job_q`` never reset. A job slot is always written before it is
  read, also after a reset in mid-stream.

A proof of our own for either, the mutated RTL's synthesis against the
RTL, ended inconclusive (no relation between the registers found), with
and without the synthesis hints. With ``patience = 4`` the sign-off gave the
same verdicts. The bench is locked and takes no further run, so no test
can be added to the sign-off's runs. Both revisions list the shortfall in
``signoff/pending``.

Hand-off views
--------------

The first ``make signoff`` from a clean clone of this layout (commit
8930afb) ended ``SIGNOFF OPEN`` on ``mutants`` for both revisions and
passed every own check but the hand-off views. Their session stopped on one
pin over its capacitance limit at the slow corner, the output of repair
buffer ``rebuffer2849`` at 0.30 pF against 0.30 pF, which the sign-off's
electrical check had let pass. Release 1.0's layout had no such pin. The
global-route repair now keeps a 15% capacitance margin instead of 10%. The
layout built again in the working tree had no pin over a limit, the hand-off
views passed (38 of 38), and ``--only slack,electrical,power,clocks,routing``
passed with setup +0.239 ns, hold +0.079 ns and 26.86 mW. The ECO stage on
it added 64 cells and moved none, and ``make eco-equiv`` proved both steps.
Run record release11 has the figures of the clean run of that layout.
