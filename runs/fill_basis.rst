Run fill_basis: the capacitance of the metal fill, measured
===========================================================

The routed database holds no fill, which is drawn into the GDS after the
merge. Setup is therefore timed with every wire's capacitance at the slow
corner raised by an allowance of 10%, and the routed repair prices near
paths at the same 10%. We measured what the fill as drawn adds, on the
three layouts of release 1.3's clean run at commit dd1eff1 (the 133 MHz
base, its ECO revision and the 150 MHz grade), with ``make fill-basis``.

Method
------

- The fill boxes of each filled GDS on Metal1 to Metal5 and TopMetal1
  (592,998 on the base) are written into a copy of the routed DEF as the
  special net ``FILL`` with ``USE GROUND``, one ``RECT`` for each box.
- Both DEFs are extracted with the kit's rules and timed as the final stage
  is, with the slow corner at 1.12 times the nominal capacitance. Without
  the fill the extraction gives the release's SPEF to the last digit.
- The sample is every net on the 20 worst setup paths at the slow corner of
  the layout as routed, from the launching register's output to the
  endpoint. Clock nets are not in it, but the timing with the fill covers
  them. Pin capacitance is the slow Liberty's.
- ``flow/path_slack.tcl`` then times the routed database with
  ``PATH_FILL_ALLOWANCE`` at successive values, bisecting to a bracket under
  1%, once to zero slack and once to the slack with the fill. The second
  gives the allowance that the fill as drawn is worth on the worst path.
- As a cross-check, the six nets of each sample with the most added
  capacitance are measured on the filled GDS (``scripts/fill_basis_geometry.py``).
  Each 0.1 um of wire is priced with the kit's extraction tables for its
  nearest neighbour on each side and its nearest covering layers above and
  below, once without and once with the fill.

Grounded fill gives the most capacitance that the fill can add. The drawn
fill floats, which puts part of it in series and adds some coupling between
neighbours. The figures below are upper bounds in that sense.

Setup slack and allowance
-------------------------

Worst setup slack at the slow corner, in ns, and the allowances found by
bisection, with the last bracket in parentheses:

.. list-table::
   :header-rows: 1

   * - Layout
     - As routed
     - With the fill
     - With 10%
     - Allowance at zero slack
     - Allowance worth the fill
   * - 133 MHz base
     - +0.399
     - +0.212
     - +0.195
     - 18.3% (18.1 to 18.8)
     - 9.2% (8.8 to 9.4)
   * - 133 MHz ECO revision
     - +0.154
     - -0.044
     - -0.015
     - 9.1% (8.8 to 9.4)
     - 11.7% (11.3 to 11.9)
   * - 150 MHz grade
     - +0.174
     - +0.009
     - +0.020
     - 11.5% (11.3 to 11.9)
     - 10.7% (10.6 to 11.3)

The 10% covers the fill on the base alone. On the 150 MHz grade the fill
is worth 10.7%, and the grade still meets setup with it by 0.009 ns. The
ECO revision, which had not been timed with the allowance before, misses on
one endpoint, ``u_labeler.step_runs_q[20]`` from
``u_labeler.job_head_q[1]`` through the edit's nets
``u_labeler.eco_net_present_9`` and ``u_labeler.next_tag_present[9]``. It
misses by 0.015 ns at 10% and by 0.044 ns with the fill, and the next
endpoint keeps +0.006 ns with the fill. Hold slack did not fall with the
fill at either corner (flow figures, base +0.06 to +0.08 ns at the fast
corner).

Added capacitance on the sampled nets
-------------------------------------

Increase as a fraction of each net's wire capacitance and of its total
(wire and pins), and the sum over each path's nets:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets
     - Of wire, mean (worst)
     - Over 10%
     - Of total, mean (worst)
     - Per path, of wire, mean (worst)
     - All nets, of wire
   * - 133 MHz base
     - 338
     - 8.5% (48.5%)
     - 110
     - 3.4% (30.8%)
     - 9.0% (16.7%)
     - 12.8%
   * - 133 MHz ECO revision
     - 409
     - 7.3% (49.5%)
     - 94
     - 3.3% (30.8%)
     - 9.4% (14.9%)
     - 12.8%
   * - 150 MHz grade
     - 280
     - 7.2% (37.1%)
     - 68
     - 2.3% (21.0%)
     - 6.9% (8.8%)
     - 12.4%

The medians are 6.1%, 4.9% and 5.4% of wire. The nets that gain the most
capacitance run mostly on Metal5, under TopMetal1's fill for a quarter to
two thirds of that length, and some with Metal5 fill at 0.45 to 0.6 um
beside them (cross-check below). Across the whole design the wire
capacitance rises by 12.4 to 12.8%, more than on the worst paths.

Cross-check on the GDS
----------------------

Added capacitance as a fraction of the wire's, by the kit's tables on the
GDS and by the extraction, for the six nets of the base:

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Tables
     - Extraction
   * - ``net21303``
     - 199
     - 51.5%
     - 48.5%
   * - ``net10527``
     - 375
     - 14.6%
     - 17.8%
   * - ``net19621``
     - 420
     - 10.9%
     - 14.1%
   * - ``net12207``
     - 162
     - 44.5%
     - 44.1%
   * - ``_048449_``
     - 212
     - 26.5%
     - 27.1%
   * - ``u_labeler.step_q[98]``
     - 157
     - 32.0%
     - 33.4%

On the ECO revision and the 150 MHz grade the tables came 0.5 to 3.9 points
under the extraction on all twelve nets. The tables leave out vias, pin
access and diagonal coupling, and give 90 to 96% of the extracted wire
capacitance without fill. The coverage behind the base net that gains the most::

  net       layer      um  side fill  0.45-0.6  0.6-1   >1  above  below  tables
  net21303  Metal3   38.0        26%       19%     1%   7%    82%    62%   33.2%
  net21303  Metal4   39.5        53%       21%    16%  16%    75%    16%   37.9%
  net21303  Metal5  119.2        70%       51%    10%   8%    50%    54%   66.7%

Side fill is the share of the sides' length whose nearest metal within the
tables' reach is fill, split by its spacing in um. Above and below give the
share of the length whose nearest covering layer is fill.

Check
-----

``make fill-basis-fault`` runs the base with its GDS before the fill. The
extraction then adds nothing and the check refuses the layout, as it must::

  unfilled: net increase of wire: mean 0.0%, median 0.0%, 90th percentile 0.0%, worst 0.0% (u_cluster_table.target_q[8][4])
  fill_basis: unfilled: mean wire increase 0.0% is under 1.0%: the layout holds no fill, or the extraction does not see it
  fill-basis-fault: the unfilled layout was refused

The whole ``make fill-basis`` took 7 minutes for the three layouts, on four
threads, with ``FILL_BASIS_FROM`` pointing at the release's build folder.

Release 1.4 layouts
-------------------

The allowance was raised to 12% from the figures above (the fill worth up
to 11.7% on a worst path), in the routed repair and in ``make
fill-allowance``, and the routed repair was given more area and rounds so
that the 150 MHz grade closes at it. ``make fill-basis`` was then run again
on the new layouts (commit e18c9ea's flow, the base, its ECO revision and
the 150 MHz grade, 9 minutes):

.. list-table::
   :header-rows: 1

   * - Layout
     - As routed
     - With the fill
     - At 12%
     - Allowance at zero slack
     - Allowance worth the fill
     - Wire increase, all nets
   * - 133 MHz base
     - +0.411 ns
     - +0.201 ns
     - +0.22 ns
     - 22.1%
     - 12.7%
     - 12.8%
   * - 133 MHz ECO revision
     - +0.247 ns
     - -0.029 ns
     - +0.04 ns
     - 14.2%
     - 15.7%
     - 12.7%
   * - 150 MHz
     - +0.166 ns
     - +0.015 ns
     - +0.02 ns
     - 13.5%
     - 12.5%
     - 12.5%

On these layouts the fill is worth more than on release 1.3's: 12.5 to
15.7% on the worst path, against 9.2 to 11.7%. Their worst paths run
longer wires beside fill (the ECO's on the spare gates of its decode), so
the basis follows the layout, and an allowance fixed ahead of routing does
not bound it. The base and the 150 MHz grade meet setup with the fill
extracted as ground, which bounds the floating fill from above. The ECO
revision misses by 0.029 ns on that bound, and meets at the 12% allowance
by 0.04 ns. This stays open: the next step is the ECO's own repair priced
with the fill as drawn, or an allowance of 16% for all layouts, which the
150 MHz grade (zero at 13.5%) does not meet with this flow.

Floating fill
-------------

The drawn fill floats, and the grounded figures above bound it from above.
``make fill-float`` (commit 11aa22b) measures it more closely, on the same
four layouts of release 1.4, rebuilt on a new machine from commit 8ecfe57:
their routed DEFs equal those of the release's clean run (SHA-256
7dc82532, c7f95f0b, e3d6bd98 and 29b51be8 for the base, the ECO revision,
the 150 MHz grade and the derivative). It took 15 minutes for the four,
three at a time on four threads each, on 2026-12-25.

- The sample is the nets of the 100 worst setup paths as routed and of the
  100 worst with the fill grounded, then, in a second round, also of the
  100 worst with the first round's floating fill.
- Every fill box within 5 um of a sampled wire, on any metal layer, is
  written into the DEF as a net of its own, with a pin that no cell reads
  (the extraction leaves out a net with no pin); the other boxes stay in
  the grounded net ``FILL``. On the base that is 99,280 boxes floating and
  the rest of the 629,626 grounded.
- The extraction keeps every coupling over 0.001 fF apart
  (``-coupling_threshold 0.001``); its usual threshold of 0.1 fF would
  lump most of a box's couplings into ground.
- ``scripts/fill_float.py`` then solves, for each net that couples to a
  floating box, the potentials of the boxes within two box-to-box
  couplings of it, with the net at 1 V and every other net quiet at 0 V,
  and writes each coupling ``c`` from the net to box ``i`` as ``c (1 -
  v_i)`` to ground at the same node. The layout is timed with that, as
  the final stage is.

Grounding a floating box can only raise the capacitance that a net sees
(the boxes settle where the field's energy is least), so the boxes left
grounded, beyond 5 um or beyond two couplings, keep this an upper bound,
below the grounded one. Couplings under 0.001 fF are lumped into ground,
which also errs upward. The other nets are taken as quiet.

.. list-table::
   :header-rows: 1

   * - Layout
     - As routed
     - Fill grounded
     - Fill floating
     - Worth, grounded
     - Worth, floating
     - At zero slack
     - Worst path's nets sampled
   * - 133 MHz base
     - +0.411 ns
     - +0.201 ns
     - +0.234 ns
     - 12.7%
     - 11.2% (10.6 to 11.3)
     - 22.1%
     - 39 of 39
   * - 133 MHz ECO revision
     - +0.247 ns
     - -0.029 ns
     - -0.002 ns
     - 15.7%
     - 14.3% (13.8 to 14.4)
     - 14.2%
     - 40 of 40
   * - 150 MHz
     - +0.166 ns
     - +0.015 ns
     - +0.028 ns
     - 12.5%
     - 11.6% (11.3 to 11.9)
     - 13.5%
     - 36 of 36
   * - Derivative
     - +0.258 ns
     - +0.135 ns
     - +0.154 ns
     - 13.2%
     - 12.4% (11.9 to 12.5)
     - 18.9%
     - 40 of 40

Worth is the allowance that gives the slack with the fill, bisected with
``flow/path_slack.tcl`` as above, with the last bracket in parentheses. At
zero slack is the allowance at which setup reaches zero. The last column
counts the nets of the worst path with the floating fill that lay in the
sample, so that all of its fill near the path floated. Each coupling from
a net to a floating box moves 85.4 to 85.8% of its charge (on the base,
12.26 pF of such coupling as ground, 10.48 pF floating), and summed over
the sampled nets' wire the fill adds 10.6% floating against 11.6% grounded
on the base, 11.4% against 12.6% on the ECO revision.

How the figure settles as the floating set grows, on the ECO revision:
boxes within 2 um and on the next layer only, with couplings under 0.1 fF
lumped, -0.008 ns; within 2 um and two layers, couplings kept, -0.003 ns;
within 5 um on every layer, one round, -0.002 ns; the same with the second
round, -0.0016 ns.

So with the fill as drawn, the 133 MHz base and the 150 MHz grade stay
within the 12% allowance (11.2% and 11.6%), the derivative is worth 12.4%
and meets setup by 0.154 ns with it, and the ECO revision is worth 14.3%
and misses setup by 0.002 ns on this bound. The ECO revision's item stays
open. Its worst path runs, as in release 1.3, from
``u_labeler.job_head_q[1]`` through the edit's nets
``u_labeler.eco_net_present_17`` and ``u_labeler.next_tag_present[17]`` to
``u_labeler.step_runs_q[24]``, on spare gates that the metal-only change
takes where the spare plan put them.

``make fill-float-fault`` runs the first step on the base's GDS before the
fill: no box lies near a sampled wire, and the step refuses the layout::

  fill_float: 957 sampled nets, 7423 wire boxes; floating boxes: Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 0, TopMetal1 0; grounded boxes: 0
  fill_float: no fill box lies near a sampled wire: the layout holds no fill
  fill-float-fault: the unfilled layout was refused

``tests/test_fill_float.py`` checks the reduction on small extractions (a
box alone gives the series capacitance, two boxes float together) and that
it refuses couplings that the two nets list differently, an extraction
with no floating box and an unparsed line.

Not measured
------------

- The fill with every box floating at once. ``make fill-float`` floats the
  boxes near the sampled paths and grounds the rest, an upper bound.
- The chip's TopMetal2 fill and straps over the block, which no layout here
  holds.
- The sign-off's own timing with the fill. Only the flow's timing was run.
- Setup at the fast corner and crosstalk with the fill.

Release 1.5 layouts
-------------------

``make fill-float`` ran again on the four layouts of release 1.5 (commit
731767e's flow, the layouts of that release's sign-off run), one at a
time on four threads, in about 75 minutes beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - As routed
     - Fill grounded
     - Fill floating
     - Allowance worth the floating fill
   * - 133 MHz base
     - +0.442 ns
     - +0.203 ns
     - +0.230 ns
     - 11.3%
   * - 133 MHz ECO revision
     - +0.215 ns
     - -0.438 ns
     - -0.357 ns
     - 16.2%
   * - 150 MHz
     - +0.037 ns
     - -0.230 ns
     - -0.201 ns
     - 12.3%
   * - Derivative
     - +0.274 ns
     - +0.228 ns
     - +0.240 ns
     - 10.1%

``make fill-allowance`` at 12% gave +0.214 ns on the base, +0.217 ns on
the derivative and -0.195 ns at 150 MHz, where 157 endpoints of the Take
class and 332 of the Tags class fail. The 150 MHz grade meets the clock
by only +0.037 ns as routed (+0.046 ns at sign-off), so its join loop has
no room for the fill. Its worst path runs from ``u_labeler.job_head_q[1]``
through the job queue's choice of the head, now one of eight slots, and
the assembly of the previous-row words into ``u_labeler.step_runs_q``;
the next ones start at the table's targets and end at the result
register. The ECO revision's worst path with the fill is the decode of
``CTRL.NO_DIAGONAL``: from ``u_labeler.step_q[12]`` through nine spare
gates (the taps, the address decode, the bypass, the enable and a keep
gate) to the column mask of ``next_tag_present[15]``, with 0.08 to 0.12 pF
on each of five wires driven by x1 and x2 spares. Both items are open: the
150 MHz grade needs the head of the job queue in a register of its own,
and the ECO stronger spares on the decode's long wires or spares placed
nearer the step register.

Release 1.6 layouts
-------------------

``make fill-float`` and ``make fill-allowance`` ran on the four layouts of
release 1.6 (commit 764f8d5's flow; the routed DEFs are those of the
release's clean sign-off run), each on four threads beside other runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - As routed
     - Fill grounded
     - Fill floating
     - Allowance worth the floating fill
     - At the 12% allowance
   * - 133 MHz base
     - +0.439 ns
     - +0.260 ns
     - +0.281 ns
     - 10.5%
     - +0.26 ns
   * - 133 MHz ECO revision
     - +0.114 ns
     - +0.033 ns
     - +0.039 ns
     - 4.5%
     - -0.08 ns (2 endpoints of the Take class)
   * - 150 MHz
     - +0.015 ns
     - -0.314 ns
     - -0.283 ns
     - 14.7%
     - -0.23 ns (339 endpoints: Take 37, Tags 168, Allocation 49, Add
       39, Merge 32, Issue 11, clock-gate enables 2, count and packer 1)
   * - Derivative
     - +0.308 ns
     - +0.184 ns
     - +0.217 ns
     - 11.2%
     - +0.20 ns

The ECO revision's decode of ``CTRL.NO_DIAGONAL`` no longer limits it: the
ECO stage now drives each decode net that crosses more than 150 um through
a spare ``buf_2`` (run record release16), and its worst paths with the
fill are the base's join paths through the column masks. It meets setup
with the fill as drawn but not at the allowance, which is worth nearly
three times the fill on its worst paths. The 150 MHz grade misses in
both measures, by more than in release 1.5 (-0.201 ns floating): its worst
path runs from the head register's segment bits (``u_labeler.head_q[32]``)
through the look-up of the previous row's words into
``u_labeler.step_runs_q``, as routed at +0.015 ns with no room for the
fill. Both are open.
