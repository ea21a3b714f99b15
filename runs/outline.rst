Runs wip1, wip2 and commit1: the outline follows the RTL
========================================================

The front end was raised to the specified rate while these runs were made,
so each synthesized a different RTL. wip1 and wip2 ran on commit 24c4fdc
with uncommitted changes to ``rtl/clenc_cluster_table.sv``,
``rtl/clenc_front_pkg.sv`` and ``rtl/clenc_labeler.sv``, as they stood at
05:58 and 06:03, and commit1 on commit 41f59aa with a clean ``rtl/``.

The outline is sized from ``outline_cell_area`` alone, which is the cell
area of the synthesis with every flop counted as its scan twin. It was set
again from each synthesis report:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Cell area
     - With scan
     - Core
   * - head
     - 46,927
     - 9,446
     - 801,362 um2
     - 938,500 um2
     - 2,967.36 x 986.58 um
   * - wip1
     - 52,396
     - 10,155
     - 882,298 um2
     - 1,029,700 um2
     - 3,051.84 x 1,016.82 um
   * - wip2
     - 46,764
     - 9,031
     - 789,637 um2
     - 920,800 um2
     - 2,944.32 x 982.80 um
   * - commit1, so2
     - 45,831
     - 8,869
     - 770,604 um2
     - 899,400 um2
     - 2,925.12 x 975.24 um

wip1 and wip2 reached the GDS with +0.13 and +0.44 ns of setup slack at the
slow corner, +0.09 and +0.10 ns of hold at the fast one, and no router or
antenna violation. commit1 was stopped in global routing once its synthesis
showed the outline 2.4% too large for the committed RTL (920,800 against
899,400 um2). That run had read -1.01 ns after detailed placement and
+0.72 ns after the repair that follows the clock tree. With the outline
re-derived, so2 read +0.40 ns after detailed placement on the same RTL, so
the miss at placement was a property of that placement, not of the RTL.

Each new outline moves the die, the TopMetal1 straps and the pins, so the
feed points in the sign-off configuration were rewritten from the routed
DEF before each sign-off run.
