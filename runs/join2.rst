Run join2: a whole half per cycle, with four banked update ports
================================================================

The second join of one 16-pixel half per cycle keeps the join of join1
(parallel look-up of the 18 previous-row tags, a two-cycle merge of the
leftmost set of two or more entries, allocation of the ``k``-th lowest free
or closed entry from registered state) and replaces the adders in every
entry with four update ports, one for each bank of five entries (entry
``e`` in bank ``e mod 4``). The pixel tags of a half are registered when it
is taken; each port issues the share of one entry a cycle and adds it in the
next. The entries hold their sums at the record widths and saturate as they
add. The plan's section Join of a half describes it, and the design review
lists its findings (BR-1 to BR-5).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Registers
     - Synthesis estimate
     - Workload
     - Dense
   * - Run-at-a-time join (frozen at 32d03b2)
     - 45,823
     - 8,869
     - met, 0.06 ns
     - 1.726
     - 7.648
   * - join1, adders in every entry
     - 73,961
     - 9,049
     - met, 0.02 ns
     - 1.713
     - 1.953
   * - Ports, shares formed from run figures
     - 56,507
     - 8,609
     - met, 0.09 ns
     - 1.752
     - 1.953
   * - Ports, shares from pixel tags, issue and add in one cycle
     - 58,465
     - 8,608
     - missed by 0.83 ns
     - 1.713
     - 1.953
   * - Ports, issue and add in two cycles, drain from the port's result
     - 57,407
     - 8,712
     - met, 0.006 ns
     - 1.704
     - 1.953
   * - Eight banks instead of four
     - 64,540
     - 8,802
     - met, 0.007 ns
     - 1.704
     - 1.953
   * - Adopted: new runs ranked in the table (commit 031118c)
     - 56,890
     - 8,664
     - met, 0.010 ns
     - 1.704
     - 1.953

Shares formed from run figures took a cycle more whenever two runs of a
half joined one entry, which cost the workload; shares formed from the pixel
tags add every run of an entry at once. Eight banks gain nothing on either
stream and break the ceiling.

Placement
---------

The first placement, with the outline sized again from the synthesis
(``outline_cell_area`` 1,003,000 um2, die 3,044.16 x 1,031.94 um), missed
setup by 0.71 ns after detailed placement (ideal clocks, slow corner),
against a bar of 5% of the period (0.375 ns):

.. code-block:: text

   worst slack max -0.71
   tns max -26.89
   u_labeler.step_runs_q[47]$_DFF_PP0_/D   6.93   7.64   -0.71 (VIOLATED)

Every failing end was a run register loaded with the step. The path ran
from the job queue's head pointer through the assembly of the previous-row
tags, the empty test of each run's window and then the rank of each new run
among them, an adder chain of 1.4 ns. The ranks depend only on registered
bits, so they moved into the table's join cycle, beside the look-ups. The
second placement:

.. code-block:: text

   worst slack max -0.21
   tns max -0.69
   u_labeler.result_word_q[47]$_DFFE_PP0P_/D   6.90   7.10   -0.21 (VIOLATED)

The eight failing ends are pixel tags of the join into the result and
update registers, which the tree stage's repair then met.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (slow)
     - Total negative slack
   * - Global placement
     - +0.25 ns
     - 0
   * - Detailed placement
     - -0.21 ns
     - -0.69 ns
   * - Clock tree and repair
     - +0.29 ns
     - 0
   * - Global route and repair
     - +0.32 ns
     - 0
   * - Detailed route, extracted
     - +0.17 ns
     - 0

Cells and flops by unit (``make unit-cells``, units kept apart):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 32d03b2
     - Cells, 031118c
     - Flops, 32d03b2
     - Flops, 031118c
   * - Input stage
     - 851
     - 851
     - 208
     - 208
   * - Labeler
     - 15,491
     - 15,453
     - 3,417
     - 3,438
   * - Open-cluster table
     - 14,892
     - 26,549
     - 3,112
     - 2,886
   * - Centroid and shape
     - 4,251
     - 4,183
     - 555
     - 555
   * - Code select (with configuration)
     - 7,777
     - 7,967
     - 1,066
     - 1,066
   * - Packer
     - 1,381
     - 1,359
     - 153
     - 153
   * - Output FIFO
     - 1,455
     - 1,462
     - 356
     - 356

Verdict: adopted. All three conditions hold: setup after detailed placement
-0.21 ns, within 5% of the period; 56,890 cells, under 62,000; every bench
run passes, with 1.953 cycles per segment on the dense run and 1.704 on the
workload. The outline grows to a die of 3.141 mm2, above the locked 2.94
mm2, which stands open in ``signoff/pending``. A half of five or more
clusters, or of two in one bank, takes more than one cycle, as the
interface specification states.
