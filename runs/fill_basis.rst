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

Not measured
------------

- Floating fill. The extraction takes the fill as ground.
- The chip's TopMetal2 fill and straps over the block, which no layout here
  holds.
- The sign-off's own timing with the fill. Only the flow's timing was run.
- Setup at the fast corner and crosstalk with the fill.
