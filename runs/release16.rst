Run release16: release 1.6, dropped runs at row changes, the join's paths and the outline
=========================================================================================

Release 1.6 takes out the cycle that a dropped run cost at a row change,
shortens the join's paths that the labeler's repair of release 1.5 had
lengthened, and measures the outline against the synthesis that it holds.
All four configurations were laid out again from synthesis and the ECO
revision was made again on the new base.

A dropped run at a row change
-----------------------------

In release 1.5 a row's first step was built from the hits of the half of
the row before that still stood in the step register, and it waited a
cycle whenever the table dropped a run of that half, for want of a free
entry. The table now reports the hits of its dropped runs as it takes the
half (``step_untaken``), and the columns held for the next step are the
hits kept, so the step is loaded in the same cycle with the dropped
columns empty. The row that the interface specification's Throughput
table carried for this case is gone.

The throughput bench (``make throughput-sim``) has a frame for it: 80 rows,
segments 0 to 2 with four runs in each half on even rows and segment 2 on
odd rows, whose 24 runs an even row meet 20 entries, so the four runs of
segment 2's upper half are dropped beside each odd row's first half. It is
held to the same frame with hits only in segment 2's lower halves, which
has the same entries, closings and reuses, plus the 80 upper halves' own
cycles; the bench's drop allowance is gone from every other frame.

.. list-table::
   :header-rows: 1

   * - Frame
     - Release 1.5
     - Release 1.6
   * - Reference, segment 2 lower halves only (``drop_reference``)
     - 751 cycles
     - 751 cycles
   * - Four runs dropped at each row change (``drop_rows``), at most 831
     - 867 cycles (fails)
     - 829 cycles
   * - Rows of 32 segments, four runs a half (``segments_32_dense``)
     - 1.998, within a budget that allowed the drops
     - 1.998, with no allowance

The locked dense case keeps 1.996 and the workload run 1.313 (sign-off
bench, run below).

The join's paths
----------------

Release 1.5's repair (eight job slots, the columns of the bordering half
filled from the result register) lengthened the join's loops. Each change
below was made for a path that the flow's final timing named, and judged on
the next layout (flow's extraction, no fill):

.. list-table::
   :header-rows: 1

   * - Change
     - Worst path before
     - After
   * - The head job in a register of its own, loaded from the slot
       behind it (the queue's 8:1 multiplexer off the path into
       ``step_runs_q``)
     - 150 MHz: ``job_head_q`` through the multiplexer into
       ``step_runs_q`` (-0.201 ns with the fill floating, release 1.5)
     - 150 MHz: -0.05 ns, from ``step_fill_q[1]`` through its buffer
       tree into the table
   * - One fill register a column (``step_held_q``) instead of three
       that each drove 80 gates
     - as above
     - 150 MHz: -0.10 ns, in the table from the step's tags to the half's
       tags
   * - The table's run tags as the OR of the columns' looked-up tags,
       without the one-hot encoding (a new check asserts that they equal
       the sets' tags on every taken half)
     - as above
     - 150 MHz: -0.08 ns, from ``head_q``'s set bit into ``step_runs_q``
   * - Both row sets looked up and the head's set chosen last, so the
       set bit drives a few selects, not every tail word bit
     - as above
     - 150 MHz: -0.03 ns, spread over the table and the join; derivative
       +0.04 ns, from the table's targets through the release into
       ``head_q``
   * - The head register clocked through a gate of its own, so the late
       release drives one gate instead of 76 selects
     - as above
     - see the sign-off run below

A wider clock-tree skew bound (0.30 ns against 0.15) was tried on the
150 MHz grade at the fourth step: the tree builder spent no skew on
timing, the latency grew by 0.35 ns and the worst path ended at -0.20 ns,
so it was not kept.

The ECO revision's decode of ``CTRL.NO_DIAGONAL`` took 3.3 ns in release
1.5 (a ``nor4_1`` on a 440 um wire alone took 1.8 ns). The ECO stage now
groups the address bits that lie together, decodes bit 170 of the kind
with bit 171 in a ``nor2b_2`` beside their registers, and drives every
decode net that crosses more than 150 um through a spare ``buf_2`` beside
its driver. A column root that is a NAND2 taken as it stands, or a NOR2
taken through an inverter, now folds the mask into a spare ``a21oi_1`` or
``o21ai_1`` of its inputs, as AND2 and OR2 roots already did.

Metal fill
----------

The first new 150 MHz layout filled Metal3 to 34.9% global, under the
kit's 35%. The fill now draws 3 um boxes between its 4 um and 2 um passes
on Metal2 to Metal5 (Metal1 unchanged): the same GDS filled to 35.9% on
Metal3 and 37.4% on Metal2. A density out of the kit's limits now stops
the build.

The outline
-----------

The floorplan check took the starting utilization from the fixed setting
``outline_cell_area`` (release 1.0's synthesis); it now takes it from the
synthesized netlist that the layout holds, and holds the synthesized cells
to the limits' 62,000. On release 1.5's 133 MHz synthesis it fails: 63,566
cells, 56.5%. Its placed ceiling is 60% again. The three checks stand as
listed misses (floorplan note, section Outline).

The ECO revision fails
----------------------

The whole sign-off of 764f8d5 (below) found the ECO revision's netlist
unequal to the patched RTL: the ``equiv`` and ``rtl`` steps name
``u_labeler.step_runs_q[18]`` and ``[19]`` (the untagged bits of runs 0 and
1), and three gate-level bench runs fail (``random``, ``diagonal`` and
``random_dense``, 792, 196 and 1,373 errors). The work tree had not proved
the revision before the run; its timing and fill figures above were taken
on the same layout.

Two causes were found on the base layout:

- The layout's timing repairs had copied the root gates of columns 11 and
  14 (same gate, same input nets) to drive part of their loads, and those
  loads missed the mask. Commit 7cba52b moves each copy's loads onto the
  root's net before the mask goes in. Made again with it, the revision
  still fails the same three runs (781, 185 and 1,406 errors; sign-off
  ``--only gatesim`` in the work tree), so it is not the whole cause.
- The repairs after synthesis rebuild logic (2,487 cells named ``remap*``
  on the routed base, none in the synthesized netlist), and they rebuilt
  the untagged bits of runs 0 and 1 from the tags themselves, past the 18
  column nets that the metal-only change masks. ``make column-cones``
  (commit e72143d) walks back from each untagged bit to the column nets
  and fails where a register of previous-row tags is reached past them: on
  the routed base runs 0 and 1 fail, at 150 MHz three runs and on the
  derivative all eight; the synthesized netlist and release 1.5's routed
  base pass all eight.

A metal-only change cannot reach those rebuilt cones with the spares it
has. The mend is in the base's flow: the column nets must stay as they are
through every repair, not only global placement, and the base and its ECO
revision must be laid out again, with ``make column-cones`` in the own
checks. Release 1.6's ECO revision is therefore not to be used.

One layout of the base was made in the work tree from e72143d with the
column nets kept out of every repair after global placement (the
``unset_dont_touch`` of ``flow/global_place.tcl`` taken out), 07:38 to
07:45 UTC: ``make column-cones`` passes all eight runs on its routed
netlist, and the flow's final timing gives +0.43 ns at 7.5 ns. The change
is not committed, since it moves every layout of the release; it is the
first step of the mend.

On that base the ECO revision was made again by the same stage (commit
e72143d's) and ``signoff run signoff/clenc_eco.toml --only gatesim`` passed
all 24 gate-level runs (the three that fail on the release's layout
included), 08:00 to 08:05 UTC; the flow's final timing gives -0.02 ns on
it, so the mend also needs a little setup on the column masks.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 764f8d5
(``/var/cache/rel16``, build folder empty at the start) from 05:12 UTC: it
built the four layouts from synthesis, then signed off each configuration
with eight threads, then ran the own steps. Its routed DEFs equal those of
the work tree's last layouts (SHA-256 prefixes 8d636f19 base, 944bc2f6 ECO
revision, ec67da21 150 MHz, 38f22cb0 derivative), on which the fill,
pictures and extra DRC rules were taken. The clone lies where no locked
limits stand beside it, so its lock step is not applicable; in the work
tree ``signoff run --only lock`` passes for ``clenc`` and ``clenc_deep``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold, func and shift (fast)
     - Power
     - IR drop
     - Mutants
     - Coverage
     - Synthesized cells
   * - 133 MHz base (``clenc``)
     - OPEN, 27 passed; open: drc (TM2.c)
     - +0.421 ns
     - +0.066 ns, +0.066 ns
     - 30.6 mW
     - 0.042%
     - 26 of 30, 20 of 20 in control logic
     - 99.1% and 97.4%
     - 63,635
   * - ECO revision (``clenc_eco``)
     - FAIL, 25 passed; failed: gatesim, equiv, rtl; open: drc
     - +0.118 ns
     - +0.066 ns, +0.066 ns
     - 30.6 mW
     - 0.042%
     - 26 of 30, 19 of 20 in control logic
     - 99.1% and 97.5%
     - 63,995
   * - 150 MHz grade (``clenc_150``)
     - OPEN, 27 passed; open: drc (TM2.c)
     - +0.016 ns
     - +0.078 ns, +0.066 ns
     - 34.1 mW
     - 0.048%
     - 26 of 30, 20 of 20 in control logic
     - 99.1% and 97.4%
     - 65,553
   * - Derivative (``clenc_deep``)
     - OPEN, 26 passed; open: drc (TM2.c), goals (depth)
     - +0.348 ns
     - +0.076 ns, +0.061 ns
     - 29.6 mW
     - 0.043%
     - 26 of 30, 20 of 20 in control logic
     - 99.1% and 97.4%
     - 63,848

Each configuration took about 40 to 45 minutes, by the times at which
their verdicts appeared. Every step of the base, the
150 MHz grade and the derivative passed but the density rule TM2.c, which
``signoff/pending`` lists (the chip fills TopMetal2), and the derivative's
depth goal (``tool:`` row). The ECO revision failed ``gatesim`` (the
``random``, ``diagonal`` and ``random_dense`` runs: 792, 196 and 1,373
errors), ``equiv`` and ``rtl`` (``u_labeler.step_runs_q[18]`` and ``[19]``
differ from the synthesized netlist and from the RTL); section The ECO
revision fails above gives the cause. Its frozen check passed: 0 cells
added, removed, resized or moved, 193 nets rerouted, the base's outline,
pins, clock tree and grid kept. The mutant survivors are 4, 12, 23 and 31
on every configuration, and control mutant 111 on the ECO revision's copy
(verification plan, section Mutants).

The own steps ran after the four sign-offs and ended at 09:25 UTC with
``signoff: failed: clenc_eco eco-equiv integration-figures``:

- ``own-checks`` of the base, ``own-checks-150`` and ``own-checks-deep``
  passed: the floorplan and scan checks (139 to 143 passed, 0 failed, with
  their listed misses), the scan shift, reset and random-start runs, the
  edge-tag proof, the open-gates probe, the throughput and scan-shift
  benches, the depth bench (563 words held on the derivative, 307 and 309
  on the base's runs) and its faults, and the routed base proved equal to
  the RTL (EQUIVALENT).
- ``eco-equiv``: the patched RTL against the ECO's synthesis is
  EQUIVALENT, and against its routed netlist INCONCLUSIVE (the search for a
  relation ran out of its budget at 603 s), which counts as failed.
- ``eco-check`` passed, with its three broken copies refused.
- ``handoff``: the four folders, 38 passed each.
- ``integration-figures`` refused the ECO revision's failed report and
  wrote nothing. It was run again in the clone on the other three
  configurations, and ``doc/integration_figures.rst`` is that output.

Extra DRC rules and the release run
-----------------------------------

``make -j 4 drc-extra`` started at 05:17 UTC in the work tree on copies of
the four filled layouts, whose routed DEFs equal the clean run's. With the
clean sign-off beside them the machine came down to 2 GB free of 47 GB at
05:58, so the runs on the 150 MHz grade and the derivative were stopped
and have no verdict. Those on the base and the ECO revision ran to the end
at 09:51 UTC: 0 markers in the 292 extra rules each, TM2.c alone (run
record drc_extra, section Release 1.6 layouts).

``make release`` was not run: the clean sign-off ended at 09:25 UTC, and a
second whole run of the four configurations takes about three hours.
