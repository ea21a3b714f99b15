Run release13: release 1.3, both grades with fill
=================================================

Release 1.3 delivers the 133 MHz grade (``clenc`` and its metal-only ECO
revision ``clenc_eco``) and the 150 MHz grade (``clenc_150``), built from
the RTL frozen at commit 90caeb7, each with metal fill and the kit's
density rules (run record speed150 for the fast grade).

Metal fill and density
----------------------

``scripts/metal_fill.py`` draws the fill into the top cell of each merged
GDS, in tiles of at most 200 um that four processes fill at once, in
about 3.5 minutes and 0.5 GB a layout. On the 133 MHz base:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global before
     - Global after
     - 800 x 800 um windows after
   * - Metal1
     - 27.2%
     - 50.3%
     - 46.7 to 52.8%
   * - Metal2
     - 13.7%
     - 40.5%
     - 35.2 to 43.4%
   * - Metal3
     - 17.2%
     - 39.8%
     - 33.7 to 43.7%
   * - Metal4
     - 15.8%
     - 45.0%
     - 37.9 to 47.7%
   * - Metal5
     - 13.8%
     - 41.8%
     - 33.7 to 51.7%
   * - TopMetal1
     - 13.0%
     - 41.6%
     - 36.7 to 47.8%
   * - Activ
     - 34.5%
     - 36.2%
     - 35.1 to 37.2%
   * - GatPoly
     - 23.1%
     - 23.1%
     - 21.1 to 25.6%

Before fill, Metal2 to Metal5 were under the 25% window minimum and Activ
under the 35% global minimum (AFil.g, 34.3% on release 1.2's base, which
the first density run reported). The Activ fill goes only where no cell
lies, in the die's margin and the macros' halos, because no device layer
may lie over a cell. TopMetal2 stays empty (TM2.c, 0% against 25%), as the
specification leaves it to the chip; that row stands in
``signoff/pending`` with that reason, and the integration note says what
the chip must fill. A first version of the script put 139 pairs of
boxes on Metal2 to Metal5 closer than the 0.42 um filler space (MFil.b),
which the density and main decks do not check; the kit's filler rule
tables showed them, and boxes that come too close are now dropped.

Fill and timing
---------------

Timing is signed off on the routed database, which holds no fill. With
every wire's capacitance at the slow corner raised by 10% for the fill
(``make fill-allowance``), the first 150 MHz layout missed by 0.25 ns and
release 1.2's flow by 0.23 ns at 133 MHz, on gates of little drive on long
wires. Repair now keeps slews within 0.5 ns and the routed repair prices
near paths at 10% more wire capacitance (run record speed150, attempts B
and C). With the allowance the setup slack at the slow corner is
+0.19 ns at 133 MHz and +0.02 ns at 150 MHz (the flow's extraction, at
1.12 times the nominal capacitance, then 1.1 times that).

Hold of the 133 MHz grade
-------------------------

Release 1.2's hold slack fell from release 1.1's +0.090 ns (func) and
+0.079 ns (shift) to +0.047 ns in both modes. The worst path of release
1.2 runs from ``u_code_select.codes_entry[11]`` into ``A_DIN[59]`` of the
code macro; in release 1.1 the same path had +0.160 ns. The cause is the
code and count pair's clock feed. The 51 spare flops are new clock sinks
(8,682 to 8,733), so the tree was clustered anew (1,629 to 1,810 clock
buffers) and its mean register arrival moved from 1.803 to 1.868 ns. The
clock tree stage picks each macro pair's feed to lead the registers by
0.5 ns at the slow corner; in release 1.1 it fed the pair from a net
491 um away with one buffer, in release 1.2 from ``clknet_leaf_0``,
1,318 um to the west, with two ``sg13g2_buf_16`` stages. The last wire of
that branch (729 um, 59 vias against 17) extracts at 1.5 kOhm against
0.63 kOhm, so at the fast corner the macro's clock arrives later (0.890
against 0.842 ns) with a slower edge (0.142 against 0.052 ns), which
raises the SRAM's hold time from 0.373 to 0.420 ns, and the shorter
shared clock path lowers the common-path credit from 0.060 to 0.044 ns.
The hold repair added six buffers on the macro's inputs but judged them
on the flow's extraction, which still rated the path at +0.104 ns. Both
modes give the same figure because launch and capture share the clock
path up to the clock multiplexer, and the tree and data path below it are
the same in both modes. No spare cell lies on the data path or on the
feed.

Release 1.3's 133 MHz base keeps the same feed (``clknet_leaf_0``, 1,318
um, two stages, lead 0.485 ns) and ends at +0.033 ns, on the same class of
path (``codes_entry[4]`` into the code macro). The fast grade, whose tree
came out differently, has +0.069 and +0.058 ns. Hold is met in every case,
but the feed choice, which weighs only the arrival and not the wire's
length, is the next change for the hold margin of the code pair.

Clean run
---------

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
ceb5a1a, from 14:41 to 17:19 UTC beside the extra DRC rules and CI, built
both grades and the ECO revision, filled the three layouts and ran the
three configurations, the own checks of both grades, the ECO's
equivalence and checks and the hand-off views. The rebuilt 133 MHz base
and ECO revision have the DEFs of the working build (5bc2891a and
8b283425). The runs ended in::

   SIGNOFF OPEN clenc (not signed off): 27 passed; open: mutants, drc; ...
   SIGNOFF OPEN clenc_eco (not signed off): 28 passed; open: mutants, drc; ...
   SIGNOFF FAIL clenc_150 (not signed off): 24 passed; failed: power, ir, goals; open: mutants, drc; ...
   signoff: failed: clenc_150

Both ``drc`` items left open are TM2.c, and both ``mutants`` items the
rows of ``signoff/pending``, where the mutant analysis drew the same five
survivors (3, 4, 8, 27, 28) and caught 19 of 20 in control logic, as in
release 1.2. The fast grade failed power, IR drop and the power goal
because its configuration ran the power workload at the bench's 7.5 ns::

   fail period/clk: the workload test=workload,seed=1,stall=3,frame_gap=400
   runs clk at 7.5 ns, and the mode func signs it off at 6.666 ns

Commit 6cf5906 sets ``power.workload`` with ``+period_ns=6.666``. In the
same clone, ``signoff run signoff/clenc_150.toml --only power,ir,goals
--record`` then passed power (31.34 mW) and IR drop (0.053%), and the
power goal; its other goals need figures of checks that this run left out.
A whole run of ``clenc_150`` at 6cf5906 was started after it and had not
finished when these records were written. Every own step passed: the
floorplan and scan checks, the equivalence of both routed netlists with
the RTL, the scan shift of both grades with their faults, the reset and
random-start runs, the edge-tag proofs, the bench with the gates held
open, both ECO proofs (exit 0), the ECO checks and the three hand-off
folders (38 checks each). ``make release`` was not run in that clone;
the second clean run below has the whole run of ``clenc_150`` and the
release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz
     - 133 MHz ECO
     - 150 MHz
   * - Setup slack
     - +0.297 ns
     - +0.160 ns
     - +0.187 ns
   * - Hold slack, func and shift
     - +0.033, +0.033 ns
     - +0.034, +0.034 ns
     - +0.069, +0.058 ns
   * - Workload power, typical corner
     - 27.38 mW
     - 27.40 mW
     - 31.34 mW
   * - Static IR drop
     - 0.036%
     - 0.035%
     - 0.053%
   * - Synthesized cells
     - 56,987
     - 57,556
     - 59,566
   * - Placed cells, utilization
     - 71,485, 56.7%
     - 71,485, 56.7%
     - 77,443, 58.6%
   * - ECO
     -
     - 64 spares, 0 cells added or moved, 176 nets rerouted
     -

The figures moved against release 1.2 because the repair now keeps slews
within 0.5 ns and prices near paths for the fill: setup +0.181 to
+0.297 ns, power 27.21 to 27.38 mW, placed utilization 56.0 to 56.7%, and
the ECO's setup +0.070 to +0.160 ns with 64 spares in use against 70.
Hold fell from +0.047 to +0.033 ns (section Hold of the 133 MHz grade).
CI (``.ci/run`` with an empty HOME and ``CI_JOBS=4``) passed on a fresh
clone of commit 46f34de: 9 passed, 0 failed, in 18 minutes.

Second clean run
----------------

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
dd1eff1 (the flow of ceb5a1a with the fast grade's workload period of
6cf5906; the commits between change records only), from 19:27 to
22:06 UTC on 2026-12-24, beside the extra DRC rules. It rebuilt both
grades and the ECO revision, filled the three layouts, ran the three
configurations and then every own step::

   SIGNOFF OPEN clenc (not signed off): 27 passed; open: mutants, drc; ...
   SIGNOFF OPEN clenc_eco (not signed off): 28 passed; open: mutants, drc; ...
   SIGNOFF OPEN clenc_150 (not signed off): 27 passed; open: mutants, drc; ...
   signoff: every step passed

Each configuration is open on the rows of ``signoff/pending`` alone: the
``drc`` item is TM2.c, and the ``mutants`` item the bar of all modules,
with the same draw and the same five survivors (3, 4, 8, 27, 28; 25 of 30
caught, 19 of 20 in control logic). That run was also the retry of the
``tool:`` rows: the sign-off (still version 1.6d) set aside one mutant by
rule (18, ``codes_lanes`` never reset), as before, and its analysis of
survivor 4 again did not finish, so the rows stand. The three routed DEFs
are those of the working build and of the first clean run (SHA-256
5bc2891a, 8b283425 and c6cb4c64 for the 133 MHz base, the ECO revision and
the 150 MHz base), and ``runs/signoff.csv`` came out byte for byte as
recorded from the first clean run and the power rerun; every figure of the
table above stands, and the fast grade's, which the first clean run had
only in parts, come from this whole run. The three filled GDS equal, record
for record, the copies on which the extra rules ran (run record
drc_extra), but for the dates in their library and cell headers.

The own steps that passed: the floorplan and scan checks, both routed
netlists proved equal to the RTL, the scan shift of both grades with the
cut-chain faults reported, the reset and random-start runs with their
faults, on the base and the ECO's patched copy, both edge-tag proofs, the
twelve bench runs with release 1.1's gates held open, the ECO's
equivalence proofs (both ``EQUIVALENT``, exit 0), the ECO checks with
their three refused faults, and the hand-off folders of the base, the ECO
revision and the fast grade (38 passed, 0 failed, each). Each hand-off
timing model is written in a session that loads its corner alone; the
hand-off check compares the fast model's clock-to-output with the slow
one's (``pk_valid`` rises 1.03 ns after ``clk`` in the fast model and
2.60 ns in the slow one of the base, at the first point of their
tables).

Release runs
------------

``make release`` in the same clone (``signoff run --release`` on the three
configurations, one at a time, from 21:47 to 23:39 UTC, beside the end of
the own steps and the extra rules) ended::

   SIGNOFF FAIL clenc (not signed off): 28 passed; failed: mutants, drc; ...
   SIGNOFF FAIL clenc_eco (not signed off): 29 passed; failed: mutants, drc; ...
   SIGNOFF FAIL clenc_150 (not signed off): 28 passed; failed: mutants, drc; ...
   release: failed: clenc clenc_eco clenc_150

A release run allows nothing open, so the two rows of ``signoff/pending``
fail there: in each run the only failed items are the mutant bar of all
modules (25 of 30, the same five survivors) and TM2.c. Every other check
passed, and each run noted that it leaves the extra rules out, as for a
release of over 10,000 cells; those ran to the end apart (run record
drc_extra). Release 1.3 is therefore **not signed off**.
