Run eco: the diagonal-join disable on the routed base
=====================================================

The functional ECO of ``CTRL.NO_DIAGONAL`` on the routed base of the
whole-half join (commit 0d94700 and later, layout of run so4), made by
``flow/eco.tcl`` (``make eco-layout``, under a minute) and signed off by
``signoff/clenc_eco.toml`` at commit 7db7242. The patched RTL is
``eco/rtl.patch``; its synthesis serves only the equivalence proof.

Change
------

The change adds the register ``u_labeler.no_diagonal_q`` and masks the 18
columns of the kept net ``u_labeler.next_tag_present`` before they reach the
run stage, so that the runs' untagged bits and the registered tag columns of
the table both see the masked columns. A column keeps its tag while the bit
is clear or the current half has a hit below it. While the configuration
step waits in ``step_q``, the bit is taken from that step through a bypass,
and the register holds it from the next edge on. Every object is found by
its RTL name.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - Setup, slow (stage report)
     - Cause
   * - Netlist update, window masked in the run stage
     - 234
     - not laid out
     - every run's registered window rebuilt
   * - Netlist update, kept column net masked
     - 148
     - -0.67 ns
     - untagged cones rebuilt behind new gates
   * - By hand, write decoded at the released step
     - 50
     - -0.52 ns
     - release known late; gates held in the strip 120 um from their
       drivers
   * - By hand, bypass from the waiting step, taps of ``step_q`` buffered
     - 44 then 63
     - -0.12 then -0.04 ns
     - step bits on the join's critical paths loaded by the new wires
   * - Adopted: the same, cells placed where the labeler's own cells lie
     - 63
     - +0.18 ns
     -

The ECO's cells at first had to stay in the sparse strip east of the
line-buffer column. Most of the labeler's logic lies over the line-buffer
column and east of the strip, among them the drivers of the kept columns
(x 683 um) and the step registers (x 1,322 um), so every gate near them
detoured to the strip. The stage and ``scripts/check_eco.py`` now take the
labeler's region as the line-buffer column, the strip and the box of the
labeler's own cells in the base, and the gates start at their drivers.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        die_area_um2: 3.1414e+06 (at most 2.94e+06)
   FAIL  lvs, drc     the GDS was older than the database (see below)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (so4)
     - ECO
   * - Cells added, removed, resized, moved
     -
     - 63, 0, 0, 0 (limits 150 added and 300 moved)
   * - Nets rerouted
     -
     - 144
   * - Setup, slow corner
     - +0.206 ns
     - +0.205 ns
   * - Hold, fast corner (func, shift)
     - +0.097 ns, +0.081 ns
     - +0.097 ns, +0.081 ns
   * - Synthesized cells (patched copy)
     - 57,311
     - 57,188
   * - Scan chain 3
     - 1,085 flops
     - 1,086 flops, the others unchanged
   * - Spare leaf ``clknet_leaf_70__000566_``
     - 3 of 8 sinks
     - 4 of 8 sinks
   * - Power, workload
     - 48.0 mW
     - 48.1 mW

The whole run failed ``lvs`` and ``drc`` on ``gds/wires`` and ``gds/cells``:
the GDS was that of the stage's previous run. Make had read the DEF's date
before the stage rewrote it, so it kept the old GDS. The GDS rule now
depends on the database as well (commit 7db7242), and the release run of the
same layout checked the fresh GDS (run record release).

``make eco-equiv`` proves the patched RTL equal to its synthesis, and that
synthesis equal to the ECO's netlist (both exit 0). ``make eco-check``
passes: every added cell is named into ``u_labeler`` and lies in the
labeler's region, no cell moved, the macros and supply wires are unchanged,
each of two broken copies is refused, the floorplan and scan check with the
ECO register passes 141 items, and the scan shift runs through all eight
chains with its two broken copies caught.
