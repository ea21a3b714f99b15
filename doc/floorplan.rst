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
     - 801,362 um2 (46,927 cells, 9,446 flops)
     - synthesis cell report
   * - Scan growth
     - 137,111 um2
     - 9,446 x (63.50 - 48.99) um2, ``sg13g2_sdfrbpq_1`` over ``sg13g2_dfrbpq_1``
   * - Cells with scan (``outline_cell_area``)
     - 938,500 um2
     -
   * - Macros
     - 583,937 um2
     - 4 x 784.48 x 64.36, 3 x 702.83 x 136.97, 784.48 x 118.78
   * - Core
     - 2,967.36 x 986.58 um (2.928 mm2)
     - (cells + macros) / 0.52, then 261 rows and 6,182 sites
   * - Die
     - 2,987.52 x 1,009.26 um
     - core plus 10.08 um (21 sites) and 11.34 um (3 rows) on each side

The planning figures were 600,000 um2 of cells and a core of about
2,740 x 913 um. The RTL came in at 938,500 um2 with scan, so the core is
8% wider and taller than planned. An earlier synthesis, taken while the
cluster table was still being written, gave 1,577,100 um2 and a core of
3,535 x 1,176 um. The outline follows ``outline_cell_area`` alone, and the
macro positions and pins follow the core edges, so the figure must be set
once more, and then frozen, when the RTL is frozen.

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
leaves more than 630 um above them for logic. The north strip of 60 um is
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
     - 18%
     - 0.05 / 0.10, 0.06 / 0.16
   * - H (lb_a1 and lb_b1, pixels 8 to 15)
     - 48 um
     - 50%
     - 25%
     - 0.09 / 0.17, 0.10 / 0.26
   * - code (count and codes)
     - 42 um
     - 50%
     - 28%
     - 0.22 / 0.39, 0.10 / 0.28
   * - FIFO (fifo_lo and fifo_hi)
     - 42 um
     - 50%
     - 23%
     - 0.05 / 0.13, 0.11 / 0.33
   * - escape (code pair to FIFO pair)
     - 72 um
     - 25%
     - 6%
     - 0.04 / 0.09, 0.06 / 0.12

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
and the whole core under 0.85 (0.72 horizontal, 0.82 vertical), so the first
widths stand. The map is taken after detailed placement, because hold repair
does not exist yet. It must be taken again after hold repair, since the
delay cells at the macro inputs land in these channels.

Labeler region
--------------

A strip of 240 um beside the line-buffer column, from the south edge up to
the north strip, is capped at 45% density, against the global target of 62%.
A later change of the labeler's join adds up to 150 cells (about 1,500 um2).
The strip covers 222,400 um2, and at this cap at least 122,000 um2 of it
stays free, so the cells fit beside the join with few moves. Most of the
labeler's registers sit above the line-buffer column, west of the strip,
where its channels and the input stage pull them. Of the registers in the
strip, 80% are the labeler's, a share that the check reports. The strip was
placed at 18%.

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
limit on static drop is 3% on each rail. A first estimate on the placed
design, at an activity of 0.1 (74 mW) and with every strap fed at its top,
stays under 0.8% on both rails except at the clock mux, which still drives
the whole unbuffered clock net (1.2% on VDD and 9.5% on VSS). The next worst
cells are the clock gates, for the same reason. This is optimistic, because
the chip feeds the straps only where its TopMetal2 crosses them, and it must
be repeated after the clock tree.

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

``make check`` runs ``scripts/check_floorplan.py`` on the placed DEF and the
settings. It checks the starting and placed utilization, the outline's
aspect, the macros (orientation, fixed, manufacturing grid, inside the core,
clear of the north strip and of each other, halo, facing their channel),
the channel, escape and labeler densities, every cell clear of the macro
halos, the pin edges and order, the layers of pins and supply wires, and the
chains (each from its scan input to its scan output, balanced, covering
every scan flop, not ending on the reset's first stage, the labeler's chain
short, ``scan_en`` reaching every scan flop uninverted).

Each layout stage also stops when ``check_setup`` finds a gap in the
constraints, when a macro is illegal, or when a supply pin has no net or
``check_power_grid`` fails.

Results
-------

Timing is in the functional mode at the slow corner, with ideal clocks, the
scan flops and clock gates, 5% derates and 225 ps of setup uncertainty. The
reports stand in ``build/flow/reports/<stage>.timing.rpt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Worst setup slack
     - Total negative slack
     - Worst hold slack
   * - Global placement
     - 53.7%
     - +0.30 ns
     - 0
     - -0.70 ns
   * - Detailed placement
     - 54.2%
     - +0.21 ns
     - 0
     - -0.63 ns

The closest setup paths run from the labeler's step registers into the
cluster table's alias targets (``u_cluster_table.target_q``) and into the
count registers of the code select. The placer's repairs added 62,800 um2
(6.8%) and detailed placement 561 buffers. Hold is not repaired before the
clock tree. Its worst ends are the SRAM inputs, whose library hold is 0.9 ns
at this corner (``u_code_select/u_codes/u_sram`` ``A_DIN``).
