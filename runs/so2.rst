Run so2: sign-off of the committed RTL
======================================

Commit 41f59aa with a clean ``rtl/`` (45,831 cells, 8,869 flops,
``CT_ENTRIES`` 20), on the outline re-derived for it (899,400 um2 of cells
with scan). The flow took two minutes from synthesis to the GDS, and the
whole sign-off twelve.

.. code-block:: text

   SIGNOFF FAIL clenc (not signed off): 28 passed; failed: record;
   open: mutants

Every check of the layout, the timing and the decks passed. Against the
first whole sign-off (so1), the failures that came from RTL read at two
moments are gone:

.. list-table::
   :header-rows: 1

   * - Check
     - so1
     - so2
   * - ``rtl``
     - 269 of 9,013 registers differ
     - passed, 6 of 6
   * - ``gatesim``
     - ``stalls`` and ``random_dense`` failed
     - passed, 24 of 24
   * - ``goals``
     - 2.223 cycles per segment (open)
     - 1.726 (at most 2.0)
   * - Setup slack, slow corner
     - +0.68 ns
     - +0.29 ns
   * - Hold slack, fast corner
     - +0.07 ns
     - +0.07 ns (shift mode)
   * - Power on the workload, typical
     - 49.6 mW
     - 47.5 mW
   * - Static drop, VDD / VSS
     - 0.046% / 0.040%
     - 0.033% / 0.032%
   * - DRC, LVS, router violations, antennas
     - 0
     - 0

The worst setup path lies in the labeler (``u_labeler.step_q[70]`` to
``u_labeler.half_tags_q[12]``, +0.29 ns), and the worst hold ends are the
segment inputs at the fast corner (``seg_data[11]`` to
``u_input.data_q[11]``, +0.07 ns in shift mode and +0.10 ns in the
functional mode). The flow's own extraction read +0.22 ns, 0.07 ns below
the sign-off.

``mutants`` (25 of 30 over all modules, 83% against 85%) stands on the open
list with its reason. ``record`` failed for want of ``runs/signoff.csv``, so
the run was repeated with ``--record`` on the same layout (so2r), which
wrote the file and ended open:

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Two lists of open items stand in the tree, the empty ``tb/pending`` and
``signoff/pending``, and the sign-off stops on that (``SIGNOFF ERROR: there
are two lists of open items, tb/pending and signoff/pending; keep one``).
This run and the recorded one were therefore made on a copy of the working
tree that differs from it only in lacking the empty ``tb/pending``. Once
``tb/pending`` was removed, the layout was rebuilt in the tree itself at
commit c8ff632 (a new setting of the floorplan check starts the flow from
synthesis, and the routed DEF came out identical) and signed off there
(so3), with the feed points checked against the routed straps first:

.. code-block:: text

   SIGNOFF OPEN clenc (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

Not checked: the kit's extra DRC rules (``[decks] extra_rules = false``).
A separate ``--only drc`` run with them on the same GDS finished the main
and well rules in twelve minutes, but the extra deck, which runs on one
core, had not ended after 57 minutes and was stopped. The raw reports of the
main decks hold 1,288 ``M2.b`` and 258 ``NW.b1`` markers in both runs, all
of them inside the kit's SRAM macros, which the sign-off takes as black
boxes and does not count. Metal density, dynamic
drop and the inside of the SRAM macros, which the decks take as black boxes,
are not checked either.
