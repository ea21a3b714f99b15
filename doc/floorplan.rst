Floorplan
=========

The block is one flat core with eight SRAM macros along its south half and
its wide ports on the north edge. The line buffers form a column on the west
edge, the count and code macros stand in the middle of the south edge, and
the FIFO pair takes the south-east corner under the packer and the packed
output. Logic fills the rest in the order of the data flow, from the input
stage in the north-west to the output registers in the north-east. The
settings below stand in ``flow/settings.tcl``, one section for each stage of
the flow.

Outline
-------

The core holds the cells of the synthesis, with every flop already counted
as its scan twin, and the macros at a starting utilization of 52%.
It is three times as wide as tall, in whole rows (3.78 um) and sites
(0.48 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells, synthesis
     - 876,455 um2 (57,407 cells, 8,712 flops)
     - synthesis cell report
   * - Scan growth
     - 126,411 um2
     - 8,712 x (63.50 - 48.99) um2, ``sg13g2_sdfrbpq_1`` over ``sg13g2_dfrbpq_1``
   * - Cells with scan (``outline_cell_area``)
     - 1,003,000 um2
     - rounded up to 100 um2
   * - Macros
     - 583,937 um2
     - 4 x 784.48 x 64.36, 3 x 702.83 x 136.97, 784.48 x 118.78
   * - Core
     - 3,024.00 x 1,009.26 um (3.052 mm2)
     - (cells + macros) / 0.52, then 267 rows and 6,300 sites
   * - Die
     - 3,044.16 x 1,031.94 um
     - core plus 10.08 um (21 sites) and 11.34 um (3 rows) on each side

The planning figures were 600,000 um2 of cells and a core of about
2,740 x 913 um. The run-at-a-time join came in at 899,400 um2 with scan and
was laid out on a core of 2,925.12 x 975.24 um. The whole-half join that
meets the dense rate adds about 100,000 um2, so the core is 3% wider and
taller and the die grows from 2.94 to 3.14 mm2. The figure above is from
the join's first full synthesis. Its last timing fix moved the ranking of
new runs from the labeler into the table and removed 517 cells, so the
frozen RTL takes 994,500 um2 with scan and starts at 51.7% instead of 52%.
We kept the outline. The outline follows ``outline_cell_area`` alone, and
the macro positions and pins follow the core edges.

The outline no longer holds the design at 52%. The labeler that meets the
rate behind one-cycle transfers and at every row change (eight job slots
with two words each, eight tail words for each row set, a head register and
a fill register for each column) takes the synthesis to 10,260 flops:

.. list-table::
   :header-rows: 1

   * - Synthesis of the current RTL
     - Cells
     - Cells with scan
     - Starting utilization
     - Placed, routed
   * - 133 MHz grade
     - 65,535
     - 1,169,818 um2
     - 57.5%
     - 61.0%, 63.5%
   * - 150 MHz grade
     - 66,679
     - 1,182,470 um2
     - 57.9%
     - 61.9%, 64.9%
   * - Derivative (its own outline, section Deep-FIFO derivative)
     - 65,015
     - 1,163,731 um2
     - 57.0%
     - 60.0%, 62.2%

All three miss the 52% starting utilization, and the placed utilization
passes the 60% that this note allows (section Checks) on the two grades
and reaches it on the derivative (figures of ``make check`` and ``make
check-routed`` on the work-tree layouts of commit 31da00c; release 1.7's
RTL, without the presence look-up, synthesizes to 63,635, 65,553 and
63,848 cells and starts at 56.7%, 57.4% and 56.8%). An outline at 52% for
the 133 MHz synthesis needs a core of about 3.37 mm2 (3.327 mm2 for release
1.7's), more than the die area fixed at the
RTL freeze (3,142,000 um2), and a job queue of four slots, which would
take back most of the flops, misses the rate behind empty transfers (7.958
cycles against 7, ``make throughput-sim-fault``). The outline is therefore
kept, and the starting utilization, the placed ceiling and the 62,000
planned cells stand as misses in the README.

Macros
------

Every macro is found by its instance name, placed on the manufacturing grid
and fixed. Each SRAM has all its signal pins on its long bottom edge, so an
``MX`` macro faces up and an ``R0`` macro faces down.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Position
   * - ``u_labeler/u_lb_a0/u_sram``
     - MX
     - south-west corner
   * - ``u_labeler/u_lb_b0/u_sram``
     - R0
     - above channel L
   * - ``u_labeler/u_lb_a1/u_sram``
     - MX
     - on top of lb_b0, back to back
   * - ``u_labeler/u_lb_b1/u_sram``
     - R0
     - above channel H
   * - ``u_code_select/u_count/u_sram``
     - MX
     - south edge, its east side on the escape channel
   * - ``u_code_select/u_codes/u_sram``
     - R0
     - above the code channel, its east side on the escape channel
   * - ``u_out_fifo/u_fifo_lo/u_sram``
     - MX
     - south-east corner
   * - ``u_out_fifo/u_fifo_hi/u_sram``
     - R0
     - above the FIFO channel, flush east

The line-buffer column is 353 um tall and the FIFO column 316 um, which
leaves more than 600 um above them for logic. The north strip of 60 um is
checked to hold no macro.

Channels and keep-outs
----------------------

Each macro has a halo of 6 um on every side, and the rows under the halos
are cut. The halo leaves room for the vias down to the Metal2 pins and keeps
cells off the macro edge, where the supply stripes end.

Each channel has a partial placement blockage that caps its cell density,
for the read registers, tie cells and the hold buffers that the macro inputs
will need (0.8 to 1.0 ns of hold at the slow corner before the macro clocks
are advanced). The global placer holds these caps. The legalizer and
``check_placement`` take a partial blockage for a full one, so the detailed
placement stage lifts the caps once global placement has honoured them.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Cap
     - Density placed
     - Demand / capacity, mean and worst bin (H, V)
   * - L (lb_a0 and lb_b0, pixels 0 to 7)
     - 48 um
     - 50%
     - 21%
     - 0.05 / 0.11, 0.06 / 0.15
   * - H (lb_a1 and lb_b1, pixels 8 to 15)
     - 48 um
     - 50%
     - 26%
     - 0.11 / 0.16, 0.10 / 0.25
   * - code (count and codes)
     - 42 um
     - 50%
     - 27%
     - 0.22 / 0.39, 0.10 / 0.26
   * - FIFO (fifo_lo and fifo_hi)
     - 42 um
     - 50%
     - 23%
     - 0.04 / 0.13, 0.11 / 0.31
   * - escape (code pair to FIFO pair)
     - 72 um
     - 25%
     - 7%
     - 0.04 / 0.05, 0.08 / 0.10

The first widths come from the channels' own needs:

- A line-buffer channel carries about 140 nets east to the labeler. With
  48 um there are 36 um of rows between the halos and 171 horizontal tracks
  on Metal3 and Metal5 (0.42 um pitch), and Metal5 over the macros is two
  thirds free between the supply stripes.
- The escape channel carries the FIFO channel's nets north (about 150).
  Metal2 and Metal4 give 4.2 vertical tracks per um (0.48 um pitch), so
  150 nets at half use need 72 um. This is more than the 60 um minimum.
- The code and FIFO channels carry the macro buses to logic north of the
  upper macro, and 42 um give 30 um of rows for their registers.

The routing-demand map (``make demand``) then sized them. It follows the
bounding-box estimates and pin-density features of "High-Definition Routing
Congestion Prediction for Large-Scale FPGAs" and "Painting on Placement:
Forecasting Routing Congestion using Conditional Generative Adversarial
Nets". It spreads each net's half-perimeter evenly over its bounding box
(RUDY), compares the horizontal and vertical demand in 20 um bins with the
tracks of Metal2 to Metal5 less macro obstructions and supply wires, and
counts pins. Every channel stays under 0.4 of its capacity in its worst bin,
and the whole core under 0.65 (0.56 horizontal, 0.61 vertical), so the first
widths stand. The map is taken after detailed placement, ahead of hold
repair. Global routing after hold repair confirms it: no gcell edge needs
more tracks than it has, and the only edges over the adjusted capacity lie
at the mouths of the escape and code channels, where the count macro's write
bus turns north.

Labeler region
--------------

A strip of 240 um beside the line-buffer column, from the south edge up to
the north strip, is capped at 45% density, against the global target of 62%.
A later change of the labeler's join adds up to 150 cells (about 1,500 um2).
The strip covers 219,700 um2, and at this cap at least 120,000 um2 of it
stays free, so the cells fit beside the join with few moves. Most of the
labeler's registers sit above the line-buffer column, west of the strip,
where its channels and the input stage pull them. Of the registers in the
strip, 95% are the labeler's, a share that the check reports. The strip was
placed at 21%.

Pins
----

The north edge carries the segment input in its west part and the packed
output in its east part, on Metal2 at a pitch of 4.8 um (ten tracks), in the
order of the pin-order file ``flow/pins_north.txt``:

- ``seg_data[0]`` to ``seg_data[31]`` (the hit map, in pixel column order),
  then ``seg_data[32]`` to ``seg_data[47]`` (segment, row and kind), then
  ``seg_valid`` and ``seg_ready``, from 40 um east of the core's west edge,
- ``pk_valid`` and ``pk_ready``, then ``pk_data[63]`` down to
  ``pk_data[0]`` (the first bit sent comes first), ending 40 um west of the
  core's east edge.

Each line of the pin-order file names the end of the edge that anchors its
group (``west`` or ``east``) and a port.

The south edge carries the scan inputs, ``scan_mode``, ``scan_en``,
``scan_clk``, ``clk``, ``rst_n``, ``frame_strobe`` and the scan outputs,
centred on the free stretch between the line-buffer column and the count
macro, so no pin lies under a macro that is flush with the edge.

Detailed placement puts a buffer on every port but ``clk``, so that the
chip sees one buffer at each pin. ``scan_clk`` is a plain input in the
functional constraints, which the placement stages read, so it gets one too. ``scan_mode`` and
``scan_en``, which every mode holds by case analysis, are buffered by name,
and the repair then builds the buffer tree of ``scan_en`` behind its port
buffer.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - vertical straps over the whole core, the block's supply pins
     - 4.0 um
     - 60 um, from 20 um
   * - Metal5
     - horizontal stripes over each macro, crossing its Metal4 pins
       (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - 2.0 um
     - 12 um, from 4 um

Signals use Metal2 to Metal5, and TopMetal2 stays empty for the chip. The
limit on static drop is 3% on each rail. The chip feeds the block only where
its TopMetal2 straps cross the TopMetal1 straps, so the sign-off takes its
feed points there, on the crossings that the integration notes assume (one
TopMetal2 strap of each net every 200 um). On the routed block, with the
workload's 47.5 mW at the typical corner, the worst drop is 0.40 mV (0.033%)
on VDD and 0.38 mV (0.032%) on VSS. The rails and straps are far from the
limit, which leaves room for a sparser chip grid.

Scan
----

After the power grid, every ``sg13g2_dfrbpq_1`` is rebuilt as
``sg13g2_sdfrbpq_1`` under its own name, with ``SCE`` on ``scan_en``. Until
stitching, each scan input reads its own flop's output, so no endpoint is
untimed. After global placement the flops are ordered in a serpentine
through 100 um bands from south to north and cut into eight chains from
``scan_in[i]`` to ``scan_out[i]``, balanced within one flop. The chain with
most of the labeler's flops is one of the short ones, so that a flop added
later keeps the chains balanced. A chain never ends on ``u_reset.sample_q``,
the first stage of the reset registers. The RTL ties each scan output low,
so the tie cell is removed and a buffer beside the last flop drives the
port. Repair builds the buffer tree of ``scan_en``.

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on the placed DEF, the
synthesized netlist, the settings and the limits. It checks the synthesized
cells against the limits' planned 62,000, the starting utilization of the
synthesis that the layout holds (its cells by the libraries' sizes, each
flop as its scan twin, with the macros, over the core; target 52% within
0.5 points), the placed utilization (at most 60%, cells after repair and
macros), the outline's
aspect, the macros (orientation, fixed, manufacturing grid, inside the core,
clear of the north strip and of each other, halo, facing their channel),
the channel, escape and labeler densities, every cell clear of the macro
halos, the pin edges and order, the layers of pins and supply wires, and the
chains (each from its scan input to its scan output, balanced, covering
every scan flop, not ending on the reset's first stage, the labeler's chain
short, ``scan_en`` reaching every scan flop uninverted).

``make check-routed`` runs the same script on the routed DEF, without the
fill cells, and adds the clock tree: every leaf drives at most 8 sinks, and
a leaf whose driver stands within 100 um of a line buffer keeps a free sink,
so that the flop of a later change of the join joins it without a new
buffer. That flop is stitched into the labeler's chain, which is a short
one, whatever chains the leaf's other sinks are on. With the reach set to
1 um the check fails, as it does on a layout without a tree. On the ECO
layout (``make eco-check-routed``) the check instead requires the new flop
on such a leaf and the labeler's chain one flop longer than the others.

Each layout stage also stops when ``check_setup`` finds a gap in the
constraints, when a macro is illegal, or when a supply pin has no net or
``check_power_grid`` fails.

Results
-------

Up to detailed placement, timing is in the functional mode at the slow
corner with ideal clocks. From the clock tree on, the clocks are propagated,
and both the slow and the fast corner are loaded. The figures are those of
the committed RTL, with the scan flops and clock gates, 5%
derates and 225 ps of setup uncertainty. Utilization counts cells and macros
over the core, as the legalizer does, and the sign-off counts them without
fill. The reports stand in
``build/flow/reports/<stage>.timing.rpt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Worst setup slack (slow)
     - Total negative slack
     - Worst hold slack
   * - Global placement
     -
     - -0.17 ns
     - -0.28 ns
     - (ideal clocks)
   * - Detailed placement
     - 55.1%
     - -0.30 ns
     - -10.49 ns
     - (ideal clocks)
   * - Clock tree and repair
     - 55.9%
     - +0.41 ns
     - 0
     - -0.18 ns before the repair at global route
   * - Global route and repair
     - 55.8%
     - +0.41 ns
     - 0
     - 0.00 ns and better
   * - Detailed route, extracted
     - 55.8%
     - +0.18 ns
     - 0
     - met at both corners

These are the figures of the layout of commit 0d94700, which the sign-off
so4 reads (run records). Before the clock tree the worst ends are
the pixel tags of the join and the runs loaded with the step, which the
repair at the clock tree meets.

Before the clock tree, the worst hold ends are the SRAM inputs, whose
library hold is 0.9 ns at the slow corner. The clock tree stage takes the
SRAM clocks 0.50 to 0.55 ns ahead of the registers (``cts.macro_clock.rpt``)
and repairs hold with a margin of 0.1 ns at both corners. Global routing
repairs the design rules with a 10% capacitance margin (323 buffers), since
one net to the code macro came out 1% over its limit once extracted without
it, and adds 24 hold buffers. The detailed router leaves no violation.

Deep-FIFO derivative
--------------------

The derivative (``GRADE=deep``, ``FLOW_VARIANT=deep``) takes the base's
floorplan with three changes: a taller core at the same width, the FIFO
pair in the north-east corner, and its read registers placed at the macro
pins. Its settings stand in the variant block of ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells, synthesis
     - 877,202 um2 (57,637 cells, 8,685 flops)
     - synthesis cell report with ``CLENC_DEEP_FIFO``
   * - Scan growth
     - 126,019 um2
     - 8,685 x (63.50 - 48.99) um2
   * - Cells with scan (``outline_cell_area``)
     - 1,003,300 um2
     - rounded up to 100 um2
   * - Macros
     - 692,704 um2
     - 4 x 784.48 x 64.36, 702.83 x 136.97, 784.48 x 118.78, 2 x 685.49 x 219.77
   * - Core
     - 3,024.00 x 1,077.30 um (3.258 mm2)
     - 6,300 sites as the base, (cells + macros) / 0.52 over that width gives 285.3 rows, rounded to 285
   * - Die
     - 3,044.16 x 1,099.98 um (3.349 mm2, 2.77 to 1)
     - core plus the base's margins

The starting utilization was 52.1% for the synthesis of release 1.4; the
current synthesis starts at 56.8% (section Outline). The line buffers, the count and code
pair (its east edge 774.83 um from the core's east edge, where the base's
FIFO and escape channel put it) and therefore the south pins stay where
the base has them, and the north pins follow the core edges, which the
width keeps. ``make GRADE=deep check`` compares every pin with the base's
placed DEF.

The FIFO pair stands back to back in the north-east corner, flush with the
east edge: ``u_fifo_hi`` (``MX``, pins up) from y = 808.87 to 1,028.64 um
under the north strip, and ``u_fifo_lo`` (``R0``, pins down) from 577.10 to
796.87 um, 12 um (two halos) below it. The upper macro's read pins face the
north strip, which holds the output register under the ``pk_*`` pins, and
the lower macro's face the packer. A facing pair with a shared channel was
tried first (run record deep). Its channel had to carry every skid output
to the output register out of its west end, 730 nets across 294 tracks, and
global routing failed there. Back to back, each macro's skid and read
registers have a whole edge of open rows. Each of the 256 skid registers
and the gate in front of it are placed beside their read data pin before
legalization, one row per skid slot out from the pin edge.

The two macros are no longer a pair for the clock tree (their clock pins
are 220 um apart), so each has its own clock buffer beside its pins. Every
macro's feed comes from a tree node within 1,000 um of its clock pins
(``macro_feed_reach``). The derivative's tree had no node early enough for
the lead within 600 um of the code pair, and the base then takes the same
reach. The spare groups keep out of the box that holds the FIFO pair, so
that no group lands between the two macros.

The TopMetal1 straps run over the whole height, and the chip's straps
cross them at y = 50 + 200k um for VDD (six rows, up to 1,050 um) and
150 + 200k um for VSS (five rows, up to 950 um). ``make GRADE=deep
feed-points`` writes the lists into the derivative's configuration.
