Run release17: release 1.7, the ECO revision on a base that keeps its column nets
==================================================================================

Release 1.7 mends the ECO revision of release 1.6, whose netlist was not
equal to the patched RTL, and adds the own checks that would have caught
it. Only the 133 MHz base and its ECO revision were laid out again; the
150 MHz grade and the derivative keep release 1.6's layouts. A change of
the labeler's look-up for the 150 MHz grade's setup with the fill followed
the release and was laid out in the work tree only (last section).

The base keeps its column nets
------------------------------

Release 1.6's base freed the 18 kept column nets (``next_tag_present``)
after global placement, and the repairs after it rebuilt the untagged
logic of runs 0 and 1 from the tag registers past those nets, so the
metal-only mask missed them. The base now keeps the nets dont_touch from
global placement to the end (``flow/global_place.tcl``). The 150 MHz
grade and the derivative, which carry no ECO revision, free them after
global placement as before: kept to the end, the 150 MHz grade ended its
flow at -0.04 ns against +0.02 ns. Their routed DEFs are those of release
1.6 again (SHA-256 prefixes ec67da21 and 38f22cb0); their filled GDS
differ from release 1.6's only in the cells' time stamps.

The ECO stage no longer mends a copy of a column root but stops on one,
since a kept net leaves none to copy. Run on release 1.6's base, the stage
stops with::

   column 11: remap26190 copies the root remap26171
   column 14: remap26227 copies the root _105823_
   FAIL: 2 copies of column roots would miss the mask

The mend of 7cba52b stands in ``eco/root_copies.tcl``, outside the build.

The first ECO revision on the new base ended the flow at -0.02 ns: column
13's root had no free AND within 185 um, since the columns took their
spares in column order. They now take them in the order of their roots'
slack, least first, and column 13's mask stands 70 um from its root; the
flow's timing gives +0.07 ns.

Own checks
----------

``make column-cones`` joined ``own-checks`` on the base, and ``make
fill-timing`` joined the own steps of ``make signoff``: the fill allowance
and the floating fill on every delivered layout, failing on a negative
slack or a missing figure. On release 1.6's layouts it fails three of eight
figures, and ``make column-cones`` fails the base (runs 0 and 1):

.. list-table::
   :header-rows: 1

   * - Release 1.6 layout
     - 12% allowance
     - Fill floating
   * - 133 MHz base
     - +0.260 ns
     - +0.281 ns
   * - ECO revision
     - -0.080 ns (FAIL)
     - +0.039 ns
   * - 150 MHz grade
     - -0.230 ns (FAIL)
     - -0.283 ns (FAIL)
   * - Derivative
     - +0.200 ns
     - +0.217 ns

``make fill-allowance-eco`` times the ECO revision from its own folders.
The fill-timing step first ran ``make BUILD=build/eco fill-allowance``,
which let the flow's rules lay a base out into the ECO revision's folder;
that was stopped in the work tree before the release.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of e292f59
(``/var/cache/rel17``, build folder empty at the start) from 11:24 UTC: it
built the four layouts from synthesis, signed off each configuration with
eight threads, then ran the own steps. Its routed DEFs equal those of the
work tree's layouts of the same commit (SHA-256 prefixes f55c4317 base,
aed0190a ECO revision, ec67da21 150 MHz, 38f22cb0 derivative). The clone
lies where no locked limits stand beside it, so its lock step is not
applicable; in the work tree ``signoff run --only lock`` passes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold, func and shift (fast)
     - Power
     - IR drop
     - Mutants
     - Synthesized cells
   * - 133 MHz base (``clenc``)
     - OPEN, 27 passed; open: drc (TM2.c)
     - +0.394 ns
     - +0.064 ns, +0.064 ns
     - 30.1 mW
     - 0.050%
     - 26 of 30, 20 of 20
     - 63,635
   * - ECO revision (``clenc_eco``)
     - OPEN, 28 passed; open: drc (TM2.c)
     - +0.108 ns
     - +0.064 ns, +0.064 ns
     - 30.2 mW
     - 0.050%
     - 26 of 30, 19 of 20
     - 63,995
   * - 150 MHz grade (``clenc_150``)
     - OPEN, 27 passed; open: drc (TM2.c)
     - +0.016 ns at 6.666 ns
     - +0.078 ns, +0.066 ns
     - 34.1 mW
     - 0.048%
     - 26 of 30, 20 of 20
     - 65,553
   * - Derivative (``clenc_deep``)
     - OPEN, 26 passed; open: drc (TM2.c), goals (depth, ``tool:`` row)
     - +0.348 ns
     - +0.076 ns, +0.061 ns
     - 29.6 mW
     - 0.043%
     - 26 of 30, 20 of 20
     - 63,848

Coverage is 99.1% of lines and 97.4% of branches on each. The ECO
revision now passes ``equiv``, ``rtl`` and all 24 gate-level runs, which
release 1.6's failed. The 150 MHz grade and the derivative give release
1.6's figures again, as their layouts are the same.

After the release: the presence look-up
---------------------------------------

Release 1.7's 150 MHz grade misses setup with the fill (-0.23 ns at the
allowance, -0.283 ns floating), on 339 endpoints of the Take and Tags
classes. Its worst paths ran from the head register's segment bits through
the look-up of the previous row's words, then through the OR of each
selected tag, into the runs. Commit 31da00c reduces every source word to
one presence bit a column straight from its register (the result
register, every tail word, the stored word after its early slot select,
and the edge tags after their segment select), and the look-up's late
selects pick those bits beside the tags. ``next_tag_present`` stays the one
kept net that the runs and the table read. The edge tag selects cover only
the segments that have that neighbour, or synthesis keeps 20 registers that
no select reads.

It is proved equal to release 1.7's RTL at the ports from reset (``make
rtl-equiv-13 RELEASE_13=e292f59``, both proofs exit 0, with registers free;
with registers paired the proof ends undecided, exit 2, on this RTL and on
release 1.7's alike, since synthesis leaves 309 registers without a
partner). The sign-off's bench passes all 16 runs (1.313 and 1.996), and
``make throughput-sim`` and ``make random-start-sim`` pass. ``make
rtl-equiv-13`` against release 1.3 fails, on this RTL as since release 1.5
changed the labeler's cycles. Layouts of its commit in the work tree:

.. list-table::
   :header-rows: 1

   * - Work-tree layout of 31da00c
     - Routed DEF
     - Flow's timing
     - 12% allowance
     - Fill floating
     - Synthesized cells
   * - 133 MHz base
     - 33da3582
     - +0.43 ns
     - +0.22 ns
     - +0.243 ns
     - 65,535 (release 1.7: 63,635)
   * - ECO revision
     - b4cf79c3
     - +0.03 ns
     - -0.21 ns, four Take endpoints
     - -0.022 ns
     - 
   * - 150 MHz grade
     - b6fe3ad8
     - +0.20 ns
     - +0.03 ns
     - +0.015 ns
     - 66,679 (65,553)
   * - Derivative
     - 66f6d270
     - +0.19 ns
     - -0.035 ns, two clock-gate enables
     - +0.025 ns
     - 65,015 (63,848)

The 150 MHz grade now meets setup with the fill both ways, and release
1.4's figures (+0.028 and +0.02 ns) are nearly reached. Its worst path at
the allowance runs from ``result_word_q`` into ``edge_first_valid_q``, and
the worst path of the head register through the ``word_valid_q`` select
into ``next_tag_present[3]`` (+0.04 ns). The ECO revision on the new base
passes all 24 gate-level runs and the sign-off's equivalence, but the
change does not help it at the allowance. The derivative's new layout
misses the allowance on two paths from the table's targets into the
labeler's step and head clock gates, whose clock arrives 0.8 ns before the
registers'. The column-cone check passes on the base (8 of 8) and fails
one run at 150 MHz, which frees the column nets. Starting utilization is
57.5%, 57.9% and 57.0%, placed 61.0%, 61.9% and 60.0%, routed 63.5%,
64.9% and 62.2% (``make check`` and ``make check-routed``).

The ECO revision at the allowance
---------------------------------

Release 1.7's ECO revision meets setup as routed (+0.108 ns at sign-off)
but misses the allowance by 0.15 ns: each column mask adds a gate stage
and a detour of 10 to 60 um on the join's paths into ``step_runs_q``,
where the base keeps 0.45 to 0.55 ns at its column roots. Three changes
of the ECO stage were tried in the work tree on the new base, and none was
kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's timing
     - 12% allowance
   * - ECO stage of e292f59 (committed)
     - +0.07 ns
     - -0.15 ns
   * - NAND roots within 0.6 ns replaced by a spare ``a21oi_1`` of their
       inputs and the keep's complement
     - -0.13 ns (the AOI took 0.46 ns on column 5)
     - not timed
   * - The mask takes the place of a root's one inverter, as a NAND2B of
       the root and the keep
     - +0.08 ns
     - -0.17 ns
   * - AND and OR roots within 0.7 ns folded (on 31da00c's base)
     - +0.04 ns
     - -0.23 ns (31da00c's stage: -0.21 ns)

A routed repair margin of 0.8 ns for the base instead of 0.4 ns ended the
base at +0.27 ns instead of +0.43 ns, so it was not kept either. The mend
has to give the base's column cones more slack, in the RTL or with spares
placed at the roots' final places.

The own steps and the disk
~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks of the base (``make column-cones``: 8 passed, 0 failed;
143 floorplan and scan items passed with 3 listed misses), the ECO's own
proof of its routed netlist (equivalent, exit 0), the ECO's checks and the
hand-off views (38 passed for each configuration) passed. During ``make
fill-timing`` the disk filled at about 15:30 UTC (``No space left on
device``): the allowance figures had been taken, but the floating runs,
the integration figures and the own checks of the 150 MHz grade and the
derivative stopped, every other run on the machine with them, and the run
wrote no closing line. After old build folders were deleted, the failed
steps were run again in the same clone and build, 15:46 to 16:05 UTC. The
two synthesis stamps that the full disk had left empty made synthesis run
again; the routed DEFs stayed the same. ``make GRADE=150 own-checks-150``
and ``make GRADE=deep own-checks-deep`` passed, ``make integration-figures``
wrote the integration note's tables, and the fill check gave::

   PASS  base  allowance worst setup slack +0.220 ns (wires x1.12)
   FAIL  eco   allowance worst setup slack -0.150 ns (wires x1.12)
   FAIL  150   allowance worst setup slack -0.230 ns (wires x1.12)
   PASS  deep  allowance worst setup slack +0.200 ns (wires x1.12)
   PASS  base  floating  worst setup slack +0.227 ns (fill floating)
   FAIL  eco   floating  worst setup slack -0.089 ns (fill floating)
   FAIL  150   floating  worst setup slack -0.283 ns (fill floating)
   PASS  deep  floating  worst setup slack +0.217 ns (fill floating)
   check_fill_timing: 4 of 8 passed

The ECO revision is worse with the fill than release 1.6's (+0.039 ns
floating, -0.08 ns at the allowance) and than release 1.4's (-0.002 ns,
+0.04 ns), as its base no longer lets the repairs rebuild the column
cones that the masks lengthen. The extra DRC rules ran to the end on the
derivative only (run record drc_extra, section Release 1.7 layouts).
``make release`` was not run. CI (``.ci/run`` with an empty HOME and
``CI_JOBS=4``) passed on a fresh clone of e8faa1c, 15 passed and 0
failed, in 24 minutes.
