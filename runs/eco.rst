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

Wrong copies of the patched RTL
-------------------------------

``make eco-check`` used to look only at the layout, so a wrong patched RTL
could not fail it. It now starts with ``eco-bench``, the copy's twelve runs
and two more. ``ECO_FAULT=eco/faults/NAME.patch`` applies one of the seven
wrong copies (verification plan, section Write timing) after
``eco/rtl.patch``. The copy, its synthesis, its bench runs and its
equivalence jobs then go to ``build/eco/faults/NAME``, and both targets
still read the ECO layout made by ``flow/eco.tcl`` on the routed base.

.. code-block:: text

   make eco-synth eco-layout
   make eco-equiv
   make eco-check
   make eco-equiv ECO_FAULT=eco/faults/NAME.patch
   make eco-check ECO_FAULT=eco/faults/NAME.patch

The copies ran one at a time. Without
``ECO_FAULT`` both targets passed, before the copies and again after them:

.. code-block:: text

   equiv_synthesis: equivalent (exit 0)
   equiv_layout: equivalent (exit 0)
   14 passed, 0 failed
   141 passed, 0 failed
   eco-check: all passed

For every copy the first proof, the copy's RTL against its own synthesis,
passed (exit 0). The second, that synthesis against the
netlist of the ECO layout, failed, and make stopped with the checker's exit
code. ``make eco-check`` failed on ``eco-bench`` alone
(``eco-check: failed: eco-bench``). Its layout checks passed as on the
ECO itself.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``eco-equiv``, last line of the layout proof
     - ``eco-check``, bench runs that fail (errors)
   * - ``no_bypass``
     - inconclusive (exit 2), a difference at ``u_labeler.step_runs_q[0]``
       under a pairing of registers that the names do not give
     - ``diagonal`` seed 11 (15), ``diagonal`` seed 13 (15)
   * - ``head_job``
     - inconclusive (exit 2), a difference at ``u_labeler.no_diagonal_q``
       under a guessed pairing
     - ``diagonal`` seed 11 (16), ``diagonal`` seed 13 (16)
   * - ``address_any``
     - the same as ``head_job``
     - ``random`` seed 9 (1,143), ``diagonal`` seed 11 (48),
       ``random_dense`` (2,566), ``random`` seed 11 (1,144), ``diagonal``
       seed 13 (49)
   * - ``address_bit13``
     - the same as ``head_job``
     - ``diagonal`` seed 11 (48), ``diagonal`` seed 13 (49)
   * - ``data_byte``
     - the same as ``head_job``
     - ``random`` seed 9 (1,301), ``diagonal`` seed 11 (71),
       ``random_dense`` (1,748), ``random`` seed 11 (1,299), ``diagonal``
       seed 13 (71)
   * - ``reset_one``
     - not equivalent (exit 1), with ``seg_ready`` named as the output
       that differs
     - 11 of 14, all but ``config``, ``table`` and ``shapes``, from 206
       errors (``frames``) to 2,513 (``random_dense``), 369 in each
       ``diagonal`` run
   * - ``table_unmasked``
     - the same as ``no_bypass``
     - ``config`` (4), ``random`` seed 9 (818), ``diagonal`` seed 11 (198),
       ``random_dense`` (1,459), ``random`` seed 11 (828), ``diagonal`` seed
       13 (198), each also stopped by an assertion of the cluster table
       (exit 1)

Only exit 0 passes the proof, so the inconclusive verdicts refuse the copy
as well. In each of them the checker named the points that differ (the data
of ``step_runs_q`` or of ``no_diagonal_q``) and the ECO's mask gates as
suspects, but found no input sequence that shows the difference. The layout
proof took 6.5 to 8 minutes on a wrong copy (under 2 for ``reset_one``),
against seconds on the ECO, and each ``eco-check`` took about a minute.

The two timing faults and ``address_bit13`` are caught by the two
``diagonal`` runs alone. That case is the one with corners right before and
after packets inside a frame, and with a write to 0x2000.

Not run on the wrong copies: ``eco-model`` (the fault patches leave the
model alone), ``eco-signoff-bench`` and the sign-off.
