Run release: the release bars, and make signoff from a clean checkout
=====================================================================

``signoff run --release`` allows nothing open, so the die-area goal, which
stands in ``signoff/pending``, fails both revisions there. Every other
check passed in both runs.

.. code-block:: text

   base (commit f6a612e, layout of so4), signoff/clenc.toml --release:
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 3.1414e+06 (at most 2.94e+06)
   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: goals

   ECO revision (commit 7db7242, GDS made again), signoff/clenc_eco.toml --release:
   PASS  lvs          ...
   PASS  drc          3 of 3 items passed, 732 s
   FAIL  goals        4 of 5 items passed
         fail die_area_um2: 3.1414e+06 (at most 2.94e+06)
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: goals

The base's release run is the first whole run with the table case's
occupancy and merge sections, and its mutants passed (26 of 30, 19 of 20).
The ECO revision's release run is the first to check its fresh GDS, after
the make rule that had kept a stale one was fixed (run record eco).

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, slow
     - Hold, fast
     - Cells added, moved
     - Open at release
   * - Base
     - +0.206 ns
     - +0.081 ns
     -
     - ``die_area_um2``
   * - ECO
     - +0.205 ns
     - +0.081 ns
     - 63, 0
     - ``die_area_um2``

make signoff from a clean checkout
----------------------------------

The first ``make signoff`` from a clean clone of commit a3da1e4 built the
base from RTL to GDS and ended the base's sign-off in ``SIGNOFF OPEN clenc:
29 passed; open: goals``. Its routed DEF was the same, byte for byte
(SHA-256 fb46b52d...), as the one built in the working tree, where the
``eco/`` folder existed too, so the ECO's patches leave the base's database
as it is. Three steps failed:

- The ECO revision's sign-off read no patched copy: ``make eco-layout`` no
  longer builds one since the ECO is made by hand, so ``design.json`` and
  the patched synthesis were missing. ``make signoff`` now builds them
  first.
- ``eco-equiv`` had the same cause.
- ``check-routed`` found no leaf near the line buffers with a free sink on
  a short chain. The leaf that the ECO took clocks flops of the two long
  chains, and the ECO stitches its flop into the labeler's short chain
  anyway, so the check now asks for the free sink alone.

The second run, in the same clone after these fixes (commit aa0c575, the
base's stages found up to date by their stamps, the patched copy, its
synthesis and the ECO stage built again), passed every step:

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN clenc_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   138 passed, 0 failed        (floorplan and scan check, placed)
   141 passed, 0 failed        (the same with the clock tree, routed, base)
   8 passed, 0 failed          (ECO: added and moved cells)
   141 passed, 0 failed        (the same with the clock tree, routed, ECO)
   eco-check: all passed
   38 passed, 0 failed         (hand-off views, base and ECO)
   signoff: every step passed

Both revisions are open only on the die-area goal.

Release 1.0
-----------

After the ``make signoff`` of release 1.0 (run record release10), both
configurations ran with ``--release`` in the same clone of commit b69fd7d,
one after the other, each into a folder of its own
(``build/signoff/release_clenc`` and ``build/signoff/release_clenc_eco``).
Both passed, the record check included, with nothing open:

.. code-block:: text

   signoff/clenc.toml --release:
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS clenc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff/clenc_eco.toml --release:
   PASS  goals        5 of 5 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS clenc_eco: 31 passed; not applicable: rebuilt, levels, faults


Release 1.1
-----------

After the ``make signoff`` of release 1.1 (run record release11), both
configurations ran with ``--release`` in the same clone of commit ea09d98.
A release allows nothing open, so the mutant bar, which stands in
``signoff/pending``, fails both. Every other check passed, the record and
the power goal included:

.. code-block:: text

   signoff/clenc.toml --release:
   FAIL  mutants      1 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   signoff/clenc_eco.toml --release:
   FAIL  mutants      1 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Release 1.1, second clean run (commit 7e48bf7)
----------------------------------------------

In the clone of the second clean run of release 1.1 (run record
release11), after its ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The same bar fails as in the first run: 25 of 30 mutants over all modules.
The ``tool:`` rows count as open, and a release run allows nothing open.

Release 1.1, third clean run (commit 30140e6)
---------------------------------------------

In the clone of the third clean run of release 1.1 (run record release11),
after its ``make signoff``, with sign-off 1.6d:

.. code-block:: text

   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The ``record`` check passed on both (16 of 16 items). The result is that of
the first two runs.

Release 1.2
-----------

After the second clean ``make signoff`` of release 1.2 (run record
release12), both configurations ran with ``--release`` in the same clone of
commit c82ee71, one after the other, each into a folder of its own. The
mutant bar, which stands in ``signoff/pending`` as for release 1.1, fails
both; every other check passed, the record and the power goal included:

.. code-block:: text

   signoff/clenc.toml --release:
   FAIL  mutants      1 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL clenc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   signoff/clenc_eco.toml --release:
   FAIL  mutants      1 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL clenc_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
