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
