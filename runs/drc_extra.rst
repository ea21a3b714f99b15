Run drc_extra: the kit's extra DRC rules, to the end
=====================================================

The kit's extra rules (its maximal rule deck, on one core and in flat mode)
had never finished on this die: an earlier attempt was stopped by the
sign-off's time-out after 57 minutes. They were run once, to the end, with
``make drc-extra``, which copies the routed layout and runs the sign-off's
``drc`` check alone from a copy of the sign-off configuration with
``extra_rules = true`` and ``patience = 8``, into ``build/signoff/drc_extra``.

The layout is the routed base of commit 07b0943 (RTL of 32d03b2, the layout
of the so3 sign-off), with the outline of 2,945.28 x 997.92 um.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4871 s
   KLayout DRC run for maximum ruleSet completed in 4716.65 seconds
   Number of DRC errors for maximum rule set: 0

All 292 rules of the extra deck reported 0 markers, among them the
latch-up (LU), filler (AFil, GFil, M1Fil to TM2Fil), seal ring, pad and
device rules, which have nothing to check in a block without devices of
their kinds. The main rules, run in the same check in tiles, also gave 0
markers (front end 243 s, back end 268 s, wells 200 s).

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
   * - Extra deck, 292 rules
     - 0
   * - Main rules (front end, back end, wells)
     - 0

The extra rules stay off in ``make signoff`` (``[decks] extra_rules =
false``), as at a release of over 10,000 cells, because they add 80 minutes
on one core. The macros are black boxes to the deck, and density was not
checked, as in every sign-off run.

Second run: the layout of the whole-half join
---------------------------------------------

The same target was run again on the routed base of commit 0d94700 (the
layout of so4 and of release 1.0; its DEF has SHA-256 fb46b52d...), die
3,044.16 x 1,031.94 um:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5508 s
   KLayout DRC run for maximum ruleSet completed in 5305.41 seconds
   Number of DRC errors for maximum rule set: 0

Again all 292 rules of the extra deck gave 0 markers. The run took 88
minutes on one core, beside other runs.


Third run: the clock-gated layout of release 1.1
------------------------------------------------

The same target on the routed base of release 1.1 (RTL of 90caeb7, built
from commit c73f7fd; its DEF is the one of both clean runs of release 1.1,
run record release11), die 3,044.16 x 1,031.94 um:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7969 s
   KLayout DRC run for maximum ruleSet completed in 7713.47 seconds
   Number of DRC errors for maximum rule set: 0

All 292 rules of the extra deck gave 0 markers again. The run took 133
minutes, beside a whole ``make signoff``, two release runs and CI; the main
rules in the same check took 253 s (wells), 415 s (front end) and 428 s
(back end), with 0 markers. The check notes that the SRAM macros are black
boxes, not checked inside, and that density was not checked.


Release 1.3: the three filled layouts
-------------------------------------

A first ``make -j 3 drc-extra``, started at 14:56 UTC on 2026-12-24 on the
filled layouts, had run for over two and a half hours on each when it was
stopped at the end of the working day, with no result.

A second ``make -j 3 drc-extra`` ran from 19:17 UTC on copies of the three
filled GDS of release 1.3: the 133 MHz base, its ECO revision and the
150 MHz base. Their DEFs are those of both clean runs of release 1.3 (run
record release13, SHA-256 5bc2891a, 8b283425 and c6cb4c64), and each copy
equals, record for record, the filled GDS that the second clean run
rebuilt, but for the dates in its library and cell headers. The three ran
side by side, beside that clean run and the release runs, and each ran to
the end:

.. code-block:: text

   clenc       FAIL  drc  3 of 4 items passed, 15018 s
               KLayout DRC run for maximum ruleSet completed in 14490.15 seconds
               Number of DRC errors for maximum rule set: 0
   clenc_eco   FAIL  drc  3 of 4 items passed, 15584 s
               KLayout DRC run for maximum ruleSet completed in 14565.22 seconds
               Number of DRC errors for maximum rule set: 0
   clenc_150   FAIL  drc  3 of 4 items passed, 15644 s
               KLayout DRC run for maximum ruleSet completed in 15083.78 seconds
               Number of DRC errors for maximum rule set: 0
   each:       fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - Layout
     - Extra deck, 292 rules
     - Extra deck, run time
     - Main and density rules
   * - 133 MHz base
     - 0 markers
     - 4 h 2 min
     - TM2.c alone
   * - 133 MHz ECO revision
     - 0 markers
     - 4 h 3 min
     - TM2.c alone
   * - 150 MHz base
     - 0 markers
     - 4 h 11 min
     - TM2.c alone

Every rule of the extra deck logged 0 errors on each layout, the filler
rules (AFil, GFil, M1Fil to TM1Fil) among them, which now have fill to
check. The only marker of each check is the global TopMetal2 density,
TM2.c, which the block leaves to the chip (``signoff/pending``); the
check's verdict is ``FAIL`` and not ``OPEN`` because its configuration is
a copy named ``extra``, which the pending rows do not name. The GDS held to
the database in every run (``gds/wires`` and ``gds/cells`` passed). The
fill made the extra deck about three times slower than on the unfilled
layouts above (88 to 133 minutes). The macros are black boxes to the deck.

Release 1.4: the four filled layouts
------------------------------------

``make drc-extra-NAME`` ran on copies of the four filled GDS of release
1.4 (commit 87d1924): the 133 MHz base, its ECO revision, the 150 MHz base
and the deep-FIFO derivative. They were built in a first fresh clone of
that commit, whose sign-off was stopped for want of memory (run record
release14, section Clean run); their DEFs are those of the clean run
(SHA-256 7dc82532, c7f95f0b, e3d6bd98 and 29b51be8), and each filled GDS
equals, record for record, the one that the clean run rebuilt, but for
the dates in its library and cell headers. The four were started between
06:54 and 06:59 UTC on 2026-12-25. The same shortage of memory ended the
extra deck of the 150 MHz base and the derivative at 07:20 UTC
(``klayout exited with -9``, no result); those two were started again at
09:01 UTC. All ran beside the clean run and the release runs.

.. code-block:: text

   clenc       FAIL  drc  3 of 4 items passed, 14195 s
               KLayout DRC run for maximum ruleSet completed in 13284.91 seconds
               Number of DRC errors for maximum rule set: 0
   clenc_eco   FAIL  drc  3 of 4 items passed, 13419 s
               KLayout DRC run for maximum ruleSet completed in 12928.03 seconds
               Number of DRC errors for maximum rule set: 0
   clenc_150   FAIL  drc  3 of 4 items passed, 15163 s
               KLayout DRC run for maximum ruleSet completed in 14638.42 seconds
               Number of DRC errors for maximum rule set: 0
   clenc_deep  FAIL  drc  3 of 4 items passed, 13688 s
               KLayout DRC run for maximum ruleSet completed in 13129.87 seconds
               Number of DRC errors for maximum rule set: 0
   each:       fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - Layout
     - Extra deck, 292 rules
     - Extra deck, run time
     - Main and density rules
   * - 133 MHz base
     - 0 markers
     - 3 h 41 min
     - TM2.c alone
   * - 133 MHz ECO revision
     - 0 markers
     - 3 h 35 min
     - TM2.c alone
   * - 150 MHz base
     - 0 markers
     - 4 h 4 min
     - TM2.c alone
   * - Deep-FIFO derivative
     - 0 markers
     - 3 h 39 min
     - TM2.c alone

Each of the 292 rules of the extra deck logged 0 errors on each of the
four layouts, the filler rules among them; the runs of the 150 MHz base
and the derivative ended at 13:14 and 12:50 UTC. As in release 1.3, the
only marker of each check is TM2.c (``signoff/pending``), and the verdict
is ``FAIL`` and not ``OPEN`` because the configuration is a copy named
``extra``. The GDS held to the database in every run (``gds/wires`` and
``gds/cells`` passed). The derivative's two 2P 512x32 macros are black
boxes to the deck, as are the other macros.

Release 1.6 layouts
-------------------

``make -j 4 drc-extra`` started at 05:17 UTC on copies of the four filled
layouts of release 1.6 in the work tree, whose routed DEFs equal those of
the release's clean sign-off run (8d636f19 base, 944bc2f6 ECO revision,
ec67da21 150 MHz, 38f22cb0 derivative). At 05:58 the four runs beside the
clean sign-off left 2 GB of the machine's 47 GB free, and the runs of the
150 MHz grade and the derivative were stopped; they have no verdict.

.. list-table::
   :header-rows: 1

   * - Layout
     - Extra deck, 292 rules
     - Check time
     - Main and density rules
   * - 133 MHz base
     - 0 markers
     - 4 h 36 min
     - TM2.c alone
   * - 133 MHz ECO revision
     - 0 markers
     - 4 h 34 min
     - TM2.c alone
   * - 150 MHz grade
     - stopped after 41 minutes
     - 
     - 
   * - Deep-FIFO derivative
     - stopped after 41 minutes
     - 
     - 

Both finished runs ran 862 KLayout rules with the density deck, logged 0
errors for each of the 292 extra rules, and ended ``SIGNOFF FAIL extra``
on TM2.c alone (``signoff/pending``), the copy's name being ``extra``; the
GDS held to the database (``gds/wires`` and ``gds/cells`` passed). The run
times are the check's own (16,547 s and 16,415 s), beside the clean
sign-off.

Release 1.7 layouts
-------------------

Release 1.7 keeps release 1.6's layouts of the 150 MHz grade and the
derivative (same routed DEFs, ec67da21 and 38f22cb0), so their extra rules
were run again at 10:45 UTC from the clean clone of release 1.6, on its
filled GDS, side by side and beside release 1.7's clean sign-off. The base's run was started at 11:58 on a copy of release 1.7's
filled base (f55c4317) and stopped at 12:39, when memory fell to 5 GB
beside the sign-off's checks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Extra deck, 292 rules
     - Check time
     - Main and density rules
   * - 133 MHz base (f55c4317)
     - stopped after 41 minutes
     - 
     - 
   * - 133 MHz ECO revision (aed0190a)
     - not run
     - 
     - 
   * - 150 MHz grade (ec67da21)
     - no verdict: the disk filled at about 15:30, before the extra deck
       ended, and every run on the machine stopped
     - 
     - both finished, no report written
   * - Deep-FIFO derivative (38f22cb0)
     - 0 markers
     - 4 h 23 min
     - TM2.c alone

The derivative's run logged 0 errors for the maximum rule set after
15,074 s of KLayout time and ended ``SIGNOFF FAIL extra`` on TM2.c alone
(``signoff/pending``), as the base and ECO revision of release 1.6 did.
