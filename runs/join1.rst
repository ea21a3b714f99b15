Run join1: a whole half per cycle, with adders in every entry
=============================================================

The first attempt at a join of one 16-pixel half per cycle, whatever its
number of runs, as the plan's section Join of a half describes it, on the
tree of commit 4c0c265 (the dense run in place). The RTL was not committed;
this record keeps its figures.

The join resolves the half's 18 previous-row tags in parallel, forms each
run's set, merges the leftmost set of two or more entries in a second
cycle, and allocates the ``k``-th lowest free or closed entry to the
``k``-th new run. The figures of a half are added by each entry with its own
share logic and adders, from registered per-entry pixel masks (count,
column sum, half times count, lowest and highest column). The y sum was kept
as an offset, ``row x size - offset``, with one shared multiplier at the
record, to save a multiplier in each entry.

Every bench run passed on the RTL, in the simulator and in the sign-off's
bench group, with 99.84% of lines and 99.58% of branches covered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - join1
   * - ``FIGURE cycles_per_segment`` (workload)
     - 1.726
     - 1.713
   * - ``FIGURE cycles_per_segment_dense``
     - 7.648
     - 1.953
   * - Cells (flat synthesis)
     - 45,823
     - 73,961
   * - Registers
     - 8,869
     - 9,049
   * - Standard-cell area, um2
     - 770,604
     - 1,046,350
   * - Synthesis estimate at 7.5 ns
     - met, 0.06 ns to spare
     - met, 0.02 ns to spare

Cells and flops by unit (``make unit-cells``, units kept apart):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, frozen
     - Cells, join1
     - Flops, frozen
     - Flops, join1
   * - Input stage
     - 851
     - 856
     - 208
     - 208
   * - Labeler
     - 15,491
     - 15,957
     - 3,417
     - 3,486
   * - Open-cluster table
     - 14,892
     - 42,269
     - 3,112
     - 3,223
   * - Centroid and shape
     - 4,251
     - 4,168
     - 555
     - 555
   * - Code select (with configuration)
     - 7,777
     - 7,920
     - 1,066
     - 1,066
   * - Packer
     - 1,381
     - 1,333
     - 153
     - 153
   * - Output FIFO
     - 1,455
     - 1,460
     - 356
     - 356

The open-cluster table grew by 27,400 cells, of which the 20 entries took
22,500 (from 2,140 to about 24,600, 1,230 cells an entry) and the join
logic 4,000. Taking one function at a time out of an entry gave its cost:
move support 160 cells, the popcounts 128, half times count 106, the box
compares 78, the load of a new entry 70. Tables of ``row x k`` and
``16 x half x k`` shared by all entries cost more than the multipliers
(1,415 against 1,282 cells an entry).

Verdict: not adopted. The join meets the dense goal (1.953) and the
synthesis estimate, but at 73,961 cells it misses the ceiling of 62,000 by
about 12,000, so it was not placed. The cost lies in arithmetic repeated in
every entry, not in the join itself, so the next attempt keeps the join and
gives the entries shared update ports instead.
