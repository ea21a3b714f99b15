Run spares: spare cells in the base and the metal-only ECO
==========================================================

Release 1.2 adds 51 groups of spare cells to the base (plan, section Spare
cells) and makes the ``CTRL.NO_DIAGONAL`` revision on them by a change of
Metal1 to Metal5 and Via1 to Via4 alone. The RTL stays at commit 90caeb7.
The spares are placed by ``flow/spares.tcl`` after global placement and
stitched into the chains with every other flop. The ECO is made by three
sessions on the routed base: ``flow/eco.tcl`` takes spares and rewires
them, ``flow/eco_route.tcl`` routes the changed nets with the wiring of
every other net held as fixed shapes, and ``flow/eco_final.tcl`` reads the
edited DEF with the new wiring spliced in (``scripts/eco_splice.py``),
checks it and times it.

Spares against the plan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Result (spare stage)
   * - Groups
     - 46 (10 column, 6 step, 12 labeler grid, 18 core grid)
     - 51 (11 column, 6 step, 16 labeler grid, 18 core grid)
   * - Cells
     - 1,472
     - 1,632
   * - Area
     - 16,690 um2, 1.5% of 1,105,560 um2
     - 18,507 um2, 1.75% of the 1,058,314 um2 of other cells at global
       placement
   * - Farthest cell from a group
     - under 350 um
     - 337.8 um (Manhattan, to the group's place)
   * - Spare flops
     - 46, on ungated leaves, in the chains
     - 51, each on an ungated leaf and in a chain (floorplan check)

The column roots fall into three clusters, two of them a single root far
from the rest (x 288 um and x 834 um), so the pairing of the plan became
one group for every two roots of a cluster and one at the centre of all
18. Three rows of the labeler grid fell on the line buffers, and the
fourth row that we added puts two groups into each line-buffer channel.
The bottom row of the core grid moved into the channels of the code and
FIFO pairs. With the grid of the plan the farthest cell lay 499 um from a
group (a read-mux buffer in channel L); the added row brought it to
337.8 um.

Every group holds the plan's 26 gates and flop, 6 ``tielo`` and one
``tiehi``. The diode's pin first stayed open, which the router's session
refused (``STA-9701``, an input on no net), so it now sits on a tie like
every other input, and each ``tielo`` carries exactly 8 loads.

.. image:: ../doc/spares.png
   :width: 800
   :alt: Spare groups (red) over the floorplan of the base, the macros
         (blue) and the labeler's region (green)

``make spare-image`` draws the picture from the routed base's DEF and the
labeler's region that the ECO stage reports.

ECO attempts
------------

Every attempt used the same spare plan. The first ran on the base before
the diodes were tied (flow setup +0.14 ns), the others on the base as
released (+0.17 ns). The slack is the final session's own, on its
extraction with the capacitance 12% up at the slow corner.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares used
     - Setup, slow
     - Hold, fast
     - Cause
   * - Masks at the column roots, as in release 1.1's ECO
     - 64
     - -0.10 ns
     - +0.09 ns
     - the ``or2_2`` at the root of column 17 took 0.257 ns on the join's
       critical path; 37 nets crossed spare outputs, 3 of them clock
       leaves
   * - Column 17's mask as a NOR in place of the root's one inverter, no
       spare under a clock wire, on the base with the diodes tied
     - 65
     - -0.09 ns
     - +0.08 ns
     - the ``nor2b_2`` drove the 60 fF that an ``inv_4`` drove, 0.366 ns
   * - Roots with under 0.3 ns folded into spare NANDs and NORs
     - 71
     - -0.65 ns
     - +0.08 ns
     - the second NAND of column 17 came from a group 160 um away, since
       a group has one ``nand2_1``
   * - Adopted: the same, with column 17's mask on a ``nand2b_2``
     - 70
     - +0.04 ns
     - +0.08 ns
     -

The first router session stopped on ``DRT-0073``: the base had routed
Metal2 over the open outputs of six spares. Metal2 kept clear above every
spare output while the base was routed left 1,611 spacing markers against
those keep-outs and was dropped. The edit now reads which spare outputs a
wire crosses on Metal1 or Metal2 in the base (587 of 759 in the labeler's
region, 17 of them by clock nets). It never takes a spare under a clock
wire, and takes one under a signal wire only where no clear spare lies
within 40 um more. The router's session releases each signal net that
crosses an output in use and reroutes it with the changed nets.

In the adopted change six roots (columns 1, 4, 6, 12 and 16, each an
``or2_1``, and column 17, an ``and2_1``) had under 0.3 ns of slack. Each
gave way to a spare ``nor2_1`` or ``nand2_1`` of the same inputs, and the
mask became a ``nor2b_2`` or ``nand2b_2`` with that complement on its fast
input, so the column pays one inverting gate instead of an AND or OR. The
old root stays in place with its inputs on a spare tie and its output
open. The other twelve columns take an ``and2_2``, ``nand2b_2`` or
``nor2b_2`` at the root, as in release 1.1.

Spares in use
-------------

.. list-table::
   :header-rows: 1

   * - Part of the change
     - Spares (groups)
     - New nets, routed length
   * - Taps of ``step_q`` bits 0 to 14 and 169 to 171 and of
       ``step_valid_q``
     - 19 ``buf_1`` (step groups 11 to 16, and 31 of the labeler grid)
     - 19 nets, 4,134 um, the longest 577 um (bit 170, from the
       eastern cluster to the decode)
   * - Address and kind decode
     - 4 ``nor4_1``, 2 ``and4_1`` (12, 13, 14, 31)
     - 6 nets, 277 um
   * - Bypass, synchronous reset, register
     - ``mux2_2``, ``and2_2``, ``sdfrbpq_1`` (31, 12)
     - ``no_diagonal_now`` 1,124 um to the enables and both edge masks,
       the longest new net; the others 92 um
   * - Enables of the two halves
     - 2 ``inv_1`` (10)
     - 2 nets, 796 um, 8 loads each
   * - Keep terms, masks and folded roots of the 18 columns
     - 16 ``or2_1``, 12 ``and2_2``, 6 ``nor2b_2``, 1 ``nand2b_2``,
       5 ``nor2_1``, 1 ``nand2_1`` (0 to 10)
     - 51 nets, 2,246 um, the longest 191 um

No delay cell, diode or fanout buffer was needed. The router's session
and the final session found 0 markers and 0 antenna violations. Of the 51
spare flops, the one in group 31 holds the bit: its leaf
(``clknet_leaf_42__000566_``) has no clock gate above it, and it stays in
its chain.

Base and ECO at sign-off
------------------------

From the clean runs of commits 2da8ba8 and c82ee71, which gave the same figures (run record release12), against
release 1.1 (commit ea09d98, run record release11):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - Release 1.2 base
     - Release 1.2 ECO
   * - Setup, slow corner, func
     - +0.239 ns
     - +0.181 ns
     - +0.070 ns
   * - Hold, fast corner, func and shift
     - +0.090, +0.079 ns
     - +0.047, +0.047 ns
     - +0.047, +0.047 ns
   * - ``scan_clk`` setup, shift
     - +26.5 ns
     - +26.4 ns
     - +26.4 ns
   * - Power, workload, typical corner
     - 26.86 mW
     - 27.21 mW
     - 27.23 mW
   * - Cell area (placed, without fill)
     - 1,105,560 um2
     - 1,126,180 um2
     - 1,126,180 um2
   * - Placed utilization
     - 55.4%
     - 56.0%
     - 56.0%
   * - Static IR drop
     - 0.035%
     - 0.034%
     - 0.034%
   * - Cells added, moved, removed, resized
     -
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     -
     - 203
   * - Verdict
     - OPEN (mutants)
     - OPEN (mutants)
     - OPEN (mutants)

The spares cost the base 0.058 ns of setup and 0.35 mW, 0.28 mW of which
we expect in the 51 spare flops on free-running leaves (5.5 uW each) and
the rest in their share of the leaves. Hold at the fast corner fell to
+0.047 ns in both modes, on a path into the code macro in shift mode, and
is met against the 50 ps uncertainty. The cell area rose by 20,620 um2:
the 18,507 um2 of spares and the repair around them. The spares are 1.64%
of the placed cell area.

The ECO's worst setup path is column 17's, through the folded root and
the ``nand2b_2`` mask (+0.070 ns). The frozen check passed its 8 items:
ports, pins, pin order, outline, clock tree, base layers, and the TopMetal1
and TopVia1 layers.

Equivalence and wrong copies
----------------------------

``make eco-equiv`` proves the patched RTL equal to its synthesis, and that
synthesis equal to the ECO netlist, both with exit 0. In the checker's copy
of the ECO netlist the spare flop takes the name of its register in the
patched synthesis. The seven wrong copies of the patched RTL (verification
plan, section Write timing) ran again on the metal-only layout of the tree
of commit b552afa, whose DEF the clean run reproduced:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``eco-equiv``, layout proof
     - ``eco-check``, bench runs that fail (errors)
   * - ``no_bypass``
     - inconclusive (exit 2), no relation found in 655 s
     - ``diagonal`` seeds 11 and 13 (15 each)
   * - ``head_job``
     - inconclusive (exit 2), no relation found in 622 s
     - ``diagonal`` seeds 11 and 13 (16 each)
   * - ``address_any``
     - inconclusive (exit 2), the search ran out at 1,302 s
     - ``random`` seed 9 (1,143), ``diagonal`` seed 11 (48),
       ``random_dense`` (2,566), ``random`` seed 11 (1,144), ``diagonal``
       seed 13 (49)
   * - ``address_bit13``
     - inconclusive (exit 2), no relation between the registers
     - ``diagonal`` seeds 11 (48) and 13 (49)
   * - ``data_byte``
     - inconclusive (exit 2), no relation between the registers
     - ``random`` seed 9 (1,301), ``diagonal`` seed 11 (71),
       ``random_dense`` (1,748), ``random`` seed 11 (1,299), ``diagonal``
       seed 13 (71)
   * - ``reset_one``
     - not equivalent (exit 1)
     - 11 of 14, from 206 errors (``frames``) to 2,513 (``random_dense``)
   * - ``table_unmasked``
     - inconclusive (exit 2), the search ran out at 1,047 s
     - ``config`` (4), ``random`` seed 9 (818), ``diagonal`` seed 11 (198),
       ``random_dense`` (1,459), ``random`` seed 11 (828), ``diagonal`` seed
       13 (198), each run also ending with exit 1

Only exit 0 passes the proof, so every copy is refused by it, and every
copy fails ``eco-check`` on ``eco-bench``. The proof of the patched RTL
against its own synthesis passed on each copy (exit 0). The layout checks
of ``eco-check`` passed on each copy as on the ECO itself, since the
layout is the same, and ``eco-check-fault`` refused its three broken
layouts each time: a core-grid spare in use (``every spare in use lies in
the labeler region``), the register on a leaf of the step gate (``sits on
an ungated leaf``) and a Metal5 strap moved by 0.42 um (``Metal5 supply
straps unchanged``).

Not checked
-----------

Metal density (the flow draws no metal fill, and the sign-off runs without
the density rules). The kit's extra DRC rules on release 1.2's layout:
not finished.
