Integration
===========

The block ``clenc`` is delivered as one hard macro on IHP SG13G2. It uses
Metal1 to Metal5 for signals and TopMetal1 for its supply straps, which are
also its supply pins. TopMetal2 carries nothing of the block and belongs to
the chip, which routes over the block freely on that layer.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,044.16 x 1,031.94 um (3.141 mm2)
   * - Core
     - 3,024.00 x 1,009.26 um, 10.08 um inside the die on the west and east
       edges and 11.34 um on the south and north edges
   * - Signal pins
     - Metal2, 0.2 x 0.72 um, on the north and south die edges
   * - Supply pins
     - TopMetal1 straps, 4 um wide, over the full core height

The outline follows the cell area of the synthesis (Floorplan, section
Outline). A change of the RTL that moves the cell area by more than a few
percent changes the die, the strap positions and the pin positions below, so
the chip must take the outline from the abstract of each delivery
(``final.lef``) and never from this table alone.

Pins
----

The wide buses sit on the north edge at a pitch of 4.8 um, in the order of
the pin-order file ``flow/pins_north.txt``. The chip's matrix readout should
abut the west half of that edge and its frame builder the east half. Control,
clock and scan pins sit on the south edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Order
     - Position (pin centre)
   * - Segment input
     - north
     - ``seg_data[0]`` to ``seg_data[47]``, ``seg_valid``, ``seg_ready``
     - x = 49.92 to 285.12 um
   * - Packed output
     - north
     - ``pk_valid``, ``pk_ready``, ``pk_data[63]`` down to ``pk_data[0]``
     - x = 2,583.36 to 2,895.36 um
   * - Control and scan
     - south
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_mode``, ``scan_en``,
       ``scan_clk``, ``clk``, ``rst_n``, ``frame_strobe``, ``scan_out[0]``
       to ``scan_out[7]``
     - x = 1,075.68 to 1,176.48 um

Every signal port but ``clk`` has a buffer of its own, so the chip sees one
buffer input or output on each port. ``clk`` enters the clock multiplexer of
the block directly.

Timing budgets
--------------

``clk`` runs at 133 MHz (7.5 ns) and ``scan_clk`` at 25 MHz (40 ns), shift
only. A second speed grade of the same RTL runs ``clk`` at 150 MHz
(6.666 ns), with the same outline, macros, pins, pin order and power grid,
so it takes the 133 MHz grade's place on the chip. The port budgets below
are the same in ns for both grades. Only the scan ports in functional mode
follow the period (1.667 ns at 150 MHz). The budgets below are the time that the chip may use outside the
block. They count from the mean arrival of ``clk`` at the block's registers,
so the chip must balance its own registers on these ports against that
arrival, not against the ``clk`` pin. The block's clock latency is given
under Figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, max
     - Outside the block, min
     - Driver assumed
     - Load assumed
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - 3.0 ns
     - 0.0 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``pk_ready``, ``pk_valid``, ``pk_data``
     - 3.4 ns
     - 0.0 ns
     - ``sg13g2_buf_4``
     - 25 fF
   * - ``rst_n``, ``frame_strobe``
     - 3.8 ns
     - 0.0 ns
     - ``sg13g2_buf_4``
     -
   * - Scan ports in functional mode
     - 1.875 ns (25%)
     - 0.0 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - Every port in shift mode
     - 10 ns (25% of ``scan_clk``)
     - 0.0 ns
     - ``sg13g2_buf_4``
     - 10 fF

Both clocks are driven by an ``sg13g2_buf_8`` or stronger. Functional mode
holds ``scan_mode`` and ``scan_en`` at 0, and shift mode holds both at 1.
Neither may change while ``clk`` runs in functional mode.

Supply
------

The block has one supply, VDD (1.2 V nominal, 1.08 V to 1.32 V over the
signed-off corners), and VSS. The TopMetal1 straps run north to south, from
y = 11.1 um to y = 1,021.2 um, alternating between the nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres
     - Straps
   * - VDD
     - x = 60.08 + 60 k um, up to 3,000.08 um
     - 50
   * - VSS
     - x = 30.08 + 60 k um, up to 3,030.08 um
     - 51

The chip must feed the block from TopMetal2 straps that cross these straps,
with TopVia2 at every crossing of its own net. The static drop was signed off
with horizontal TopMetal2 straps crossing every strap of the block at these
heights:

- VDD at y = 50, 250, 450, 650 and 850 um,
- VSS at y = 150, 350, 550, 750 and 950 um.

That is one strap of each net every 200 um, which we take as the chip's
grid. A chip whose straps are sparser, or lie more than about 50 um from
these heights, must repeat the drop analysis with its own crossings. The
pitch and the two heights are settings of the flow (``chip_strap_pitch``,
``chip_vdd_offset`` and ``chip_vss_offset``), and ``make feed-points``
writes the feed points of the sign-off from them and the routed straps. The
limit on static drop is 3% of the supply on each net, inside the block.

Operation
---------

The rules below come from the interface specification and bind the chip's
control logic:

- ``rst_n`` is synchronous to ``clk`` and must be held low for at least two
  cycles. From power-up the outputs are undefined until the second edge at
  which ``rst_n`` is sampled low. After its release ``seg_ready`` rises
  within 270 cycles, once the code tables are initialised.
- The readout must leave a frame gap of at least 400 cycles of ``clk``
  between the last transfer of one frame and the first transfer of the next,
  or the next frame is accepted more slowly (Throughput).
- ``frame_strobe`` for frame ``n + 1`` must not come before the first
  transfer of frame ``n`` has been accepted (Frame number).
- Scan shift runs with ``scan_mode`` and ``scan_en`` at 1 and ``scan_clk``
  toggling, through eight chains from ``scan_in[i]`` to ``scan_out[i]``. A
  functional reset must follow a shift before traffic.

Frame gap
~~~~~~~~~

The frame gap is idle time of the segment bus, so it adds to the readout time
of every frame. At the specified input rate a frame takes two cycles for each
segment with hits. The chip's frame length is not fixed here, so the table
uses the seven heavy-ion frames of the testbench's workload, and a frame with
hits in every segment as the limit.

.. list-table::
   :header-rows: 1

   * - Frame
     - Segments with hits
     - Readout
     - Readout and gap
     - Share of the gap
   * - Lightest workload frame
     - 312 (1.9%)
     - 624 cycles, 4.7 us
     - 1,024 cycles, 7.7 us
     - 39%
   * - Workload mean
     - 406 (2.5%)
     - 812 cycles, 6.1 us
     - 1,212 cycles, 9.1 us
     - 33%
   * - Heaviest workload frame
     - 575 (3.5%)
     - 1,150 cycles, 8.6 us
     - 1,550 cycles, 11.6 us
     - 26%
   * - Every segment
     - 16,384 (100%)
     - 32,768 cycles, 245.8 us
     - 33,168 cycles, 248.8 us
     - 1.2%

At the workload's occupancy the gap is a third of the readout time, and the
block takes at most about 110,000 such frames per second.

Figures
-------

The tables below give the sign-off figures of every delivered
configuration, as measured in the last release's clean run, whose commit
the generated file names.
Clock arrival is the mean over the clock pins of the registers, the SRAMs
left out, from the block's clock pin. ``clk`` is timed in functional
mode and ``scan_clk`` in shift mode, the only mode in which it clocks the
registers. Power is that of the testbench's workload at each
configuration's own ``clk`` period, and the static drop is analysed with
the feed points of section Supply.

The tables are written from the reports of a whole sign-off run by
``make integration-figures``, which takes the run's build folder and commit
(``INTEGRATION_BUILD`` and ``INTEGRATION_COMMIT``), and are not edited by
hand.

.. include:: integration_figures.rst

Metal fill
----------

Every delivered GDS holds the block's own fill, drawn in its top cell after
the merge (``scripts/metal_fill.py``) by the kit's filler rules: Metal1 to
Metal5 and TopMetal1 over the whole die, kept at the rules' spaces from
every wire, pin and via and 1 um off each SRAM, and Activ in the die's
margin and the macros' halos, off every cell. The block then meets the
kit's density rules on those layers, global and in every 800 x 800 um
window, with 36% Activ, 23% GatPoly, 40 to 50% on Metal1 to Metal5 and
42% on TopMetal1 (figures of the fill step on the 133 MHz base).

The block draws nothing on TopMetal2. The chip must fill TopMetal2 over the
block, with its supply straps and its own fill, to at least the kit's 25%
global density (rule TM2.c), over the chip as over the block.

The fill is not in the routed database, whose timing views and SPEF carry
no fill. Its capacitance is priced with an allowance of 12%: the routed
repair prices the wires of paths near the target at 12% more capacitance,
and ``make fill-allowance`` times the routed database with every wire's
capacitance at the slow corner raised by 12%. ``make fill-float`` times
each layout with the fill as drawn, floating, which still bounds it from
above (``make fill-timing`` of release 1.7's clean run):

.. list-table::
   :header-rows: 1

   * - Setup at the slow corner
     - As routed
     - Fill floating
     - 12% allowance
   * - 133 MHz base
     - +0.432 ns
     - +0.227 ns
     - +0.22 ns
   * - ECO revision
     - +0.069 ns
     - -0.089 ns
     - -0.15 ns
   * - 150 MHz grade
     - +0.015 ns
     - -0.283 ns
     - -0.23 ns
   * - Derivative
     - +0.308 ns
     - +0.217 ns
     - +0.20 ns

The 133 MHz base and the derivative meet setup with the fill either way.
The ECO revision and the 150 MHz grade miss it in both measures and are
not ready for a chip that carries the fill. The presence look-up that
followed release 1.7 meets both on the 150 MHz grade's work-tree layout
(run record release17).

Deep-FIFO derivative
--------------------

``clenc_deep`` is the 133 MHz base with a 512-word output FIFO, for the
sensors whose frame builder can hold ``pk_ready`` low for several hundred
cycles. With ``pk_ready`` held low it refuses input only once at least 512
complete output words wait for ``pk_ready``, against 256 for the base. Its
ports, functions, budgets and modes are those of the base, and the cell
name of its views is also ``clenc``, so a chip takes one of the two blocks,
never both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,044.16 x 1,099.98 um (3.349 mm2), the base's width
   * - Core
     - 3,024.00 x 1,077.30 um, with the base's margins
   * - Signal pins
     - every pin at the base's x position and on the base's edge, so the
       derivative takes the same periphery columns
   * - TopMetal1 straps
     - the base's x positions (50 VDD, 51 VSS), from y = 11.1 to 1,089.3 um
   * - Feed points of the drop analysis
     - VDD at y = 50, 250, 450, 650, 850 and 1,050 um, VSS at y = 150, 350,
       550, 750 and 950 um, on every strap of the net

The chip's straps cross the taller block on the same 200 um grid as the
base, one more VDD strap reaching it at y = 1,050 um. Its sign-off figures
come with those of the other configurations under Figures, and its views
from ``make handoff-deep`` into ``build/handoff/deep``.

Hand-off views
--------------

Each revision of the block is handed over as one folder of views, written
from its routed database by ``make handoff``: ``build/handoff/base`` for the
base revision, ``build/handoff/eco`` for the ECO revision,
``build/handoff/150`` for the 150 MHz grade and ``build/handoff/deep`` for
the deep-FIFO derivative (``make handoff-base``, ``make handoff-eco``,
``make handoff-150`` and ``make handoff-deep`` build one each). The GDS of
each folder is the filled one. Every view
of a folder comes from the same routed database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - ``clenc.odb``, ``clenc.def``
     - Routed database, in the layout tool's format and as DEF
     -
   * - ``clenc.gds``
     - Layout, with the kit's cells and SRAM macros merged in
     -
   * - ``clenc.lef``
     - Abstract: outline, signal pins on Metal2, VDD and VSS straps on
       TopMetal1, obstructions on Metal1 to TopMetal1
     -
   * - ``clenc.v``
     - Netlist, without fill cells and without supply connections
     -
   * - ``clenc_slow.lib``
     - Timing model, library ``clenc_slow_1p08V_125C``
     - slow (1.08 V, 125 C), functional mode
   * - ``clenc_fast.lib``
     - Timing model, library ``clenc_fast_1p32V_m40C``
     - fast (1.32 V, -40 C), functional mode
   * - ``clenc_slow.spef``
     - Parasitics
     - slow
   * - ``clenc_fast.spef``
     - Parasitics
     - fast
   * - ``clenc_func.sdc``
     - Constraints with the port budgets resolved
     - functional
   * - ``clenc_shift.sdc``
     - Constraints with the port budgets resolved
     - shift
   * - ``SHA256SUMS``
     - Checksums of the files above
     -

We deliver the slow and the fast corner, which are the corners at which
timing is signed off. The typical corner appears only in the figures above.
The SRAMs are timed at the fast corner with the kit's ``fast_1p32V_m55C``
views, which are the only fast views it has of them.

The two SPEF files come from one extraction and differ only in ``*C_UNIT``
(1.12 pF and 0.88 pF), the spread of the kit's other extraction rules. A reader that ignores the multiplier of ``*C_UNIT`` will time both
corners with the nominal capacitance.

The timing models cover functional mode, with ``scan_mode`` and ``scan_en``
at 0, so those two inputs and ``scan_clk`` have no timing arcs there. Shift
mode at the chip is timed with the netlist, the SPEF and ``clenc_shift.sdc``.
The models carry the clock tree's delay from ``clk`` to the registers, and
they are written without drivers on the ports, so the chip's own drivers are
counted once. Each corner's model is written in a session of its own,
because a fast model written with the slow corner also loaded takes the slow
minimum period (7.28 ns in place of 2.95 ns).

The port budgets in both SDC files refer to the clock pin of one register
(``-reference_pin``) that stands for the mean arrival of the clock, so they
are read with the netlist and not with the abstract.

Pin order
~~~~~~~~~

Both revisions keep the pins of section Pins. The north pins run from west to
east in the order of the committed pin-order file ``flow/pins_north.txt``:
``seg_data[0]`` to ``seg_data[47]``, ``seg_valid``, ``seg_ready``, then
``pk_valid``, ``pk_ready`` and ``pk_data[63]`` down to ``pk_data[0]``. The
control, clock and scan pins sit on the south edge. The check below holds
the abstract of each revision to this order.

Supply
~~~~~~

The views assume the single supply of section Supply. The Liberty files
give VDD as 1.08 V at the slow corner and 1.32 V at the fast one, with VSS at
0 V, and the chip must feed the TopMetal1 straps from TopMetal2 as described
there. The netlist has no supply connections, so the chip's LVS takes the
block's supplies from the GDS.

ECO revision
~~~~~~~~~~~~

The ECO revision is a change of Metal1 to Metal5 and Via1 to Via4 alone on
the routed base: it takes spare cells of the base in the labeler and adds
or moves none, against limits of 150 added and 300 moved (run record
spares). The base keeps the 18 column nets that the change masks through
every repair, so the revision's netlist equals the patched RTL, by the
sign-off's comparison and our own proof of the routed netlist, and every
gate-level bench run passes on it. Release 1.6's ECO revision, laid on a
base whose repairs had rebuilt two runs past those nets, must not be used
(run records release16 and release17).

Checks
~~~~~~

``make handoff`` then checks each folder for:

- every port in the abstract, with its pin shape on its edge, the north pins
  in the order of the pin-order file, and obstructions on every signal layer
  and none on TopMetal2,
- every port in both timing models with its direction, the clock ``clk``,
  setup and hold arcs on the other functional inputs, and clock-to-output
  arcs on every output,
- a fast clock-to-output, minimum period and clock tree delay below the slow
  ones,
- each SDC file read back on the written netlist and slow SPEF, with the
  same worst setup and hold slack as on the routed database,
- parasitics on every driver that has a load, in every session, and a slow
  SPEF with more capacitance than the fast one.
