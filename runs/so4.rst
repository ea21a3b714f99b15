Run so4: sign-off of the whole-half join
========================================

The whole sign-off of commit 384f842, whose RTL and flow are those of
0d94700 (the whole-half join with its
ECO provision, outline sized again), run with ``--record`` on a clean
checkout of 384f842 with the layout that ``make gds`` built from it.
It renews ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical (commit 031118c, before the fix)
         capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_code_select.codes_address[0]$_DFFE_PP0P_/Q 303.7 fF (at most 300)
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught; control: 18 of 20
   OPEN  goals        die_area_um2: 3.1414e+06 (at most 2.94e+06)
   SIGNOFF OPEN clenc (not signed off): 27 passed; open: mutants, goals

A first whole run on commit 031118c failed only one capacitance item: the
address net to the code macro came out 1% over the limit once extracted,
where the global routes had estimated it under. The repair at global route
now keeps a 10% capacitance margin, and the net passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - so3 (run-at-a-time join)
     - so4 (whole-half join)
   * - Setup, slow corner
     - +0.290 ns
     - +0.206 ns (``u_cluster_table.drain_index_q`` to the record queue)
   * - Hold, fast corner
     - +0.096 ns (func), +0.072 ns (shift)
     - +0.097 ns (func), +0.081 ns (shift)
   * - Cells (synthesis)
     - 45,823
     - 57,311
   * - Die
     - 2,945.28 x 997.92 um
     - 3,044.16 x 1,031.94 um
   * - Workload, dense run (cycles per segment)
     - 1.726, 7.648
     - 1.704, 1.953
   * - IR drop VDD, VSS
     - 0.033%
     - 0.041%, 0.045%
   * - Power, workload, typical corner
     - 47.5 mW
     - 48.0 mW
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 24 of 30, 18 of 20
   * - DRC (main rules), LVS
     - 0, clean
     - 0, clean

The mutants and the die area stand in ``signoff/pending``. The survivors
are listed in the verification plan, section Mutants.
