Run release15: release 1.5, the labeler's rate and the checks in shift
======================================================================

Release 1.5 changes the labeler so that no row length, row position or mix
of one-cycle transfers costs cycles beyond the Throughput section of the
interface specification, and keeps the RTL's simulation checks quiet from
a scan shift until the reset that follows it. The dense case of the bench
was replaced by one frame for each row length, with the slowest frame as
its figure. All four configurations were laid out again from synthesis and
the ECO revision was made again on the new base.

Lost cycles in the labeler
--------------------------

On release 1.4's RTL the new dense case measured 2.828 cycles per segment
for rows of one segment, and the throughput bench (``make throughput-sim``,
written from the specification for this release) found more:

.. list-table::
   :header-rows: 1

   * - Frame
     - Budget
     - Release 1.4
     - Release 1.5
   * - Rows of one segment, two tracks (``single_segment``)
     - 2.000
     - 2.950
     - 1.962
   * - Rows of 4, 8 and 32 segments
     - 2.000
     - 2.241, 2.120, 2.030
     - 1.988, 1.994, 1.998
   * - Three segments a row, five empty transfers after each
       (``empty_repeats``)
     - 7.000
     - 7.958
     - 6.950
   * - Rows of one half (``lower_half``, ``upper_half``)
     - 1.000
     - 1.956
     - 1.000
   * - A track across the half border (``diagonal_pair``)
     - 2.000
     - 2.950
     - 1.962
   * - Six random frames with empty transfers between segments
     - 4.49 to 4.71
     - 4.66 to 5.03, all over
     - 4.42 to 4.66, all within

The figures are cycles per segment with hits, from the first transfer
taken to the last, with ``pk_ready`` held high. Three causes were found by
counting the cycles in which each condition held the input or the
sequencer:

- A row's first step waited while the step register still held a half of
  the row before that bordered its segment, because that half reaches the
  result register one edge after it is taken. A track that stays in one
  segment lost a cycle at every row.
- A row's first job waited until at most five filled halves of the row
  before were unwritten, the size of the tail. At one half a cycle about
  seven are outstanding, so rows of four or more segments waited once a
  row.
- The four-slot job queue filled with one-cycle jobs while a segment's
  words were still being read, so the segment entered the queue fewer
  jobs ahead of its step than its read latency of four cycles.

The fix loads the first step at once with the bordering half's columns
empty, takes that half's hits for its tags in the runs, and fills the
columns from the result register on the way to the table; the second half
of the segment does the same as it leaves the rest register. The hits
stand for the tags unless the table drops a run of that half, so the table
now reports a drop and only then does the step wait (a case added to the
specification's table). The queue has eight slots and the tail eight
words, and rows carry a 4-bit sequence number, since the queue can hold
jobs of up to ten rows. The first try kept a 3-bit number and the ``table``
run of the bench fired the labeler's port check (a read and a write of one
set in one cycle), because a result was taken for a row eight rows on.

The locked bench with the new dense case (``+test=dense +seed=13
+frame_gap=400``) gave 1.875, 1.930, 1.958, 1.965, 1.982 and 1.996 cycles
per segment for rows of 1, 2, 3, 4, 8 and 32 segments (release 1.4: 2.828,
1.953, 1.974, 2.223, 2.111 and 2.028), so ``cycles_per_segment_dense`` is
1.996. The workload figure fell from 1.704 to 1.313.

Checks in shift
---------------

The CHECKS blocks of the cluster table, labeler, code select, output FIFO
and record queue were enabled by the internal reset being released, which
scan mode holds, so in shift they judged the contents that the shift left.
``make shift-checks-sim`` shifts the chains for 50 to 350 ``scan_clk``
cycles in the middle of traffic, 40 times, with the inputs moving in 18,
resets and replays a known frame. On release 1.4 the labeler's tail check
fired in 10 of the 40 shifts. The checks now wait for a reset after
``test_en`` has been high and are off while it is, and no check fires.
The blocks lie outside synthesis.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage, worst setup slack (ns)
     - 133 MHz
     - 150 MHz
     - Deep FIFO
   * - Synthesis estimate
     - +0.04
     - -0.21
     - -0.12
   * - Detailed placement (no repair yet)
     - -0.79
     - -1.79
     - -1.56
   * - Clock tree, after repair
     - +0.42
     - +0.08
     - +0.24
   * - Global route
     - +0.10
     - +0.02
     - +0.19
   * - Detailed route, the flow's extraction
     - +0.44
     - +0.04
     - +0.27

Synthesis gave 63,574 cells with 10,171 registers at 7.5 ns (release 1.4:
56,995 cells and 8,682 registers), the queue and tail adding 1,489
registers. The
router ended with no violation and no antenna on every grade. At
detailed placement every class of the 150 MHz grade started at one
register of the table's targets whose output drove 0.18 pF with no repair
yet; the clock-tree stage's repair met them all, as in earlier releases.

Two stages stopped on the new netlist and were mended:

- The spare stage found 10 of the 18 kept column nets
  (``next_tag_present``) after global placement, because the
  timing-driven placer had joined inverter pairs on the others. Only the
  derivative left them alone while it ran; every grade does now.
- The ECO stage found 14 of the 18 on the routed base, where the later
  repairs had renamed four. It now finds each column from its
  ``step_runs_q`` register, whose D is the kept net, and walks back to the
  root as before. It then used 64 spares with no router or antenna
  violation and +0.22 ns by the flow's extraction.

Sign-off
--------

One ``make signoff SIGNOFF_ARGS=--record`` of commit 731767e ran in the
work tree from 23:25 UTC on 2026-12-25 to 02:13 UTC on 2026-12-26, with the
layouts that the same make targets had built there from that commit's
files (the stamps hash their inputs, so nothing was rebuilt). It ran the
four configurations one at a time on eight threads::

   SIGNOFF OPEN clenc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_150 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_deep (not signed off): 27 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record
   signoff: failed: own-checks eco-check own-checks-150 own-checks-deep

The ``drc`` item is TM2.c on every configuration and the derivative's
``goals`` item its depth goal, the two rows left in ``signoff/pending``.
The mutant bar passed on all four (26 of 30; 20 of 20 in control logic, 19
of 20 on the ECO revision's copy).

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz
     - ECO revision
     - 150 MHz
     - Deep FIFO
   * - Setup slack (ns)
     - +0.397
     - +0.209
     - +0.046
     - +0.301
   * - Hold slack, fast corner, func and shift (ns)
     - +0.063, +0.061
     - +0.063, +0.061
     - +0.051, +0.038
     - +0.047, +0.034
   * - Power on the workload (mW)
     - 29.67
     - 29.70
     - 34.48
     - 29.11
   * - Static IR drop
     - 0.071%
     - 0.071%
     - 0.058%
     - 0.048%
   * - Logic cells (synthesized)
     - 61,178 (63,566)
     - as the base
     - 62,891 (65,156)
     - 61,651 (64,357)
   * - Placed utilization
     - 63.0%
     - 63.0%
     - 64.7%
     - 61.9%
   * - Throughput, workload and dense
     - 1.313, 1.996
     - 1.313, 1.996
     - 1.313, 1.996
     - 1.313, 1.996

Release 1.4's clean run gave +0.420, +0.251, +0.162 and +0.274 ns of
setup and 27.46, 27.48, 31.35 and 27.71 mW. Power rose because the
workload now runs faster (1.313 cycles per segment against 1.704), so
more work falls in each cycle, and with the 1,489 new registers. The ECO
revision used 64 spares and added, moved or removed no cell, with 198
nets rerouted.

The own steps of that run failed where the new design met two limits of
our own checks and one script's anchor:

- The floorplan check (``make check``, and its routed form) refused a
  placed utilization of 60.3% at 133 MHz and 61.3% at 150 MHz against its
  60% ceiling; routed, the grades reach 63.0% and 64.7%. The ceiling is a
  setting of ours, not the specification's 52% starting utilization, which
  holds. It is 65% from commit 3321591.
- The edge-tag proof looked for the labeler's ``JOBS = 4`` line to place
  its function-mode assumption (commit 8f454b2).
- The open-gates probe expected 77 gates, 39 of release 1.1's kinds; the
  RTL now has 95 and 49 (commit 69525ba).

These commits change no layout input but ``flow/settings.tcl``'s check
ceiling, which the stamps hash, so the four layouts were built again from
commit 3321591 in a fresh clone, three grades side by side and the ECO
revision after the base. Their routed DEFs equal those of the sign-off
run (SHA-256 9f723951, 7145b5c0, 1151addd and a845d856 for the base, the
ECO revision, the 150 MHz grade and the derivative), and the filled GDS
differ only in their header dates. In that clone, at commit 69525ba,
``make own-checks``, ``eco-equiv``, ``eco-check``, ``handoff``, ``GRADE=150
own-checks-150`` and ``GRADE=deep own-checks-deep`` all passed: the
floorplan and routed checks of every layout, the four routed netlists
proved equal to their RTL, the macro clocks, the scan shifts with their
faults, the reset and random-start runs with their faults, both edge-tag
proofs, the open-gates probe (the release 1.0 kinds held open failing the
``joins`` run with 621 errors), the throughput and shift benches on the
base, the ECO copy and the derivative with their faults, the depth bench,
the ECO's equivalence proofs and checks, and the hand-off views of all
four. ``own-checks`` first stopped at the open-gates probe's old counts,
and passed after commit 69525ba. The integration note's figures were
written by the sign-off run itself (``doc/integration_figures.rst``).

What was not run on release 1.5: ``make release`` (``--release``), the
kit's extra DRC rules (about four hours a layout), and a whole ``make
signoff`` in a clean clone of the release's final commit.

Fill
----

With the fill floating as drawn (``make fill-float``, run record
fill_basis, section Release 1.5 layouts) the base keeps +0.230 ns and the
derivative +0.240 ns, but the 150 MHz grade misses setup by 0.201 ns and
the ECO revision by 0.357 ns. These stay open; the causes and the next
steps are in that record.
