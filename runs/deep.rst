Run deep: the deep-FIFO derivative
==================================

``clenc_deep`` is ``clenc`` with a 512-word output FIFO in two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (plan, section Deep-FIFO derivative).
It is built by ``make GRADE=deep`` into ``build/flowdeep`` from the same RTL
with the define ``CLENC_DEEP_FIFO``, the 133 MHz constraints, and the
variant block of the flow settings. The slacks below are the flow's own
(``make GRADE=deep path-classes``, slow corner, estimates up to the clock
tree and global routes, the flow's extraction after detailed routing).

Outline and macros
------------------

The die keeps the base's width, 3,044.16 um, and takes 285 rows from the
outline rule: (1,003,300 um2 of cells with scan + 692,704 um2 of macros) /
0.52 = 3,261,546 um2 over a core of 3,024.00 um gives 1,078.6 um, or 285.3
rows of 3.78 um. The core is 3,024.00 x 1,077.30 um and the die 3,044.16 x
1,099.98 um (3.349 mm2, 2.77 to 1), at 52.1% starting utilization
(floorplan note, section Deep-FIFO derivative).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um, lower left)
     - Orientation
   * - ``u_labeler.u_lb_*``, ``u_code_select.u_codes``, ``u_code_select.u_count``
     - as in the base
     - as in the base
   * - ``u_out_fifo.u_fifo_lo.u_sram``
     - 2,348.59, 577.10
     - ``R0``, pins down to the packer
   * - ``u_out_fifo.u_fifo_hi.u_sram``
     - 2,348.59, 808.87
     - ``MX``, pins up to the north strip

``make GRADE=deep check`` passes (every pin where the base's placed DEF has
it, core of 6,300 sites, FIFO pair in the north-east corner). Placed
picture: ``doc/placed_deep.png``; routed picture: ``doc/routed_deep.png``.

FIFO read
---------

The 512x32 reads in 6.96 ns with the derate (the path below, slow
corner, at the clock tree of attempt A), and one load gate stands in front
of each skid register. With the skid registers where the placer puts
them, their data travel::

  u_out_fifo.u_fifo_lo.u_sram/A_CLK      1.350 (lead 0.5 ns)
  u_out_fifo.u_fifo_lo.u_sram/A_DOUT[17] 8.314 (6.963)
  rebuffer15901/Y  inv_8                 8.393
  rebuffer24580/Y  inv_8                 8.492
  rebuffer24581/Y  inv_8                 8.590
  _065478_/Y       a21oi_2               8.731
  u_out_fifo.skid[0][17]/D   required    8.736   slack +0.005

Half of the skid had spread over the north strip and west of the pair, up
to 350 um from its pins. We made three changes to this path, each after
reading it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - FIFO read at the clock tree
     - After routing
   * - A
     - facing pair with a 70 um channel at 50%, skid placed freely
     - +0.005 ns
     - routed; worst setup of the block -0.05 ns
   * - B
     - a placement region for the skid over the channel
     - stopped: the legalizer kept every cell out of the region, and the
       pair's clock buffer landed 245 um from its pins
     - not run
   * - C
     - channel at 60%, every skid register and its gate placed at its read
       pin, feeds within 1,000 um
     - +0.243 ns
     - global routing failed: 730 nets across the channel's west end,
       which has 294 tracks (235% at 2,361, 821 um)
   * - D
     - pair back to back, each macro facing open rows, skid registers at
       their pins
     - +0.240 ns at global routing
     - +0.257 ns (+0.266 ns at the 12% fill allowance)

Attempt D is the layout. Its classes after routing, without and with the
fill allowance (``make GRADE=deep fill-allowance``)::

  class                 worst ns   worst ns at 12%
  macro read               0.257      0.266
  port                       -        0.424
  clock-gate enable        0.416      0.228
  count and packer         0.374      0.262
  Add                      0.365      0.164
  Allocation               0.374      0.161
  Tags                     0.362      0.161

The block's worst setup is +0.26 ns (+0.16 ns at 12%), hold +0.06 ns at
the fast corner, with no router violation and no antenna left.

Macro clocks
------------

Every macro has its clock from a buffer beside its pins (``make GRADE=deep
macro-clocks``, extracted; lead over the mean register arrival at the slow
corner)::

  macro                        feed                     reach  last   lead  slew slow/fast  setup    hold    read
  u_code_select.u_codes.u_sram clknet_4_7_0__000567_      532    59  0.554  0.050 0.020  +5.133  +0.119  +1.246
  u_code_select.u_count.u_sram clknet_4_7_0__000567_      551    45  0.554  0.050 0.020  +4.939  +0.095  +0.952
  u_labeler.u_lb_a0.u_sram     clknet_4_3__f__000567_     494    23  0.474  0.040 0.020  +4.579  +0.060  +0.676
  u_labeler.u_lb_a1.u_sram     clknet_4_3__f__000567_     317    29  0.494  0.040 0.020  +5.049  +0.055  +0.573
  u_labeler.u_lb_b0.u_sram     clknet_4_3__f__000567_     446    26  0.474  0.040 0.020  +4.587  +0.060  +0.671
  u_labeler.u_lb_b1.u_sram     clknet_4_3__f__000567_     269    22  0.494  0.040 0.020  +4.572  +0.055  +0.564
  u_out_fifo.u_fifo_hi.u_sram  clknet_leaf_2__000567_     339    22  0.574  0.040 0.020  +4.282  +0.117  +0.294
  u_out_fifo.u_fifo_lo.u_sram  clknet_leaf_3__000567_      87    67  0.569  0.040 0.020  +5.299  +0.076  +0.257

With a feed reach of 600 um the derivative's tree had no node early enough
for the code pair (lead 0.088 ns, which stopped the clock tree stage), so
the reach is 1,000 um for every grade.

Sign-off
--------

One whole ``signoff run signoff/clenc_deep.toml -j 6`` on this layout
(build of commit a9de49c's flow; a rebuild from the committed flow in a
fresh clone gave the same timing, and a DEF that differs only in the order
of the pins of 61 nets) ended::

  SIGNOFF FAIL clenc_deep (not signed off): 26 passed; failed: mutants, record; open: drc, goals

It failed on the mutant bar (25 of 30 on the derivative's own draw, which
now stands in ``signoff/pending`` with its survivors) and on the record
check, since ``runs/signoff.csv`` has no row for the derivative until a run
with ``--record``. It is open on TM2.c and on the depth goal, whose figure
the command does not take from an extra bench. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``clenc_deep``
     - ``clenc``, release 1.3
   * - Setup, slow corner, func
     - +0.274 ns
     - +0.297 ns
   * - Hold, fast corner, func and shift
     - +0.039 ns, +0.039 ns (``u_lb_b1`` input)
     - +0.033 ns, +0.033 ns (code macro input)
   * - Workload power, typical corner
     - 27.71 mW (clock 8.27, macros 1.25)
     - 27.38 mW
   * - Static IR drop
     - 0.034%
     - 0.036%
   * - Cells synthesized
     - 57,629
     - 56,987
   * - Die area
     - 3,348,515 um2
     - 3,141,390 um2
   * - Utilization placed
     - 56.6%
     - 56.7%
   * - Throughput, workload and dense
     - 1.704 and 1.953
     - 1.704 and 1.953
   * - Coverage, lines and branches
     - 99.8% and 98.6%
     - 99.8% and 98.6%
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The hold figure is the sign-off's extraction; the flow read +0.055 ns on
the same input (section Macro clocks).

``make GRADE=deep own-checks-deep``, on the rebuild from the committed
flow, passed every step: the floorplan check (138 passed) and the routed
check (142 passed), the routed netlist proved equal to the RTL with the
define (EQUIVALENT, exit 0), the scan shift through 8 chains of 1,091 to
1,092 flops with its two faults reported, the four-state reset and the
random starts on the derivative's RTL with their fault, and the depth bench
with its faults. ``make handoff-deep`` on the same rebuild wrote its views
and its check passed (38 passed, 0 failed). The extra DRC rules on its
filled layout have not been run.

Mutants
-------

The derivative's draw differs from the base's where the FIFO's text
changed. Its survivors are 3 (``u_out_fifo.read_enable`` never reset), 4
(the base's edge-tag survivor), 12 and 27 (bits 23 and 26 of the count
macro's write data) and 28 (the base's ``job_q``); mutant 18
(``codes_lanes`` never reset) was set aside by rule and redrawn. Survivor 3
reloads from ``issue``, which is 0 while the fill count is held cleared,
and the internal reset always spans several clock edges, so no input shows
it. Survivors 12 and 27 need 2^23 records of one shape. None can be caught
by a short test.

Depth on release 1.5
--------------------

The labeler of release 1.5 holds up to eight commands in its job queue
instead of four, so more transfers can wait upstream of the FIFO when the
output stalls. ``make depth-sim`` on its RTL gives
``words_held_at_backpressure`` 563 and 564 on the derivative and 309 and
307 on the base, the fewest over the stalls of the bench's own stream
(release 1.4: 550 and 551, and 296). The figure counts the words that
the packer and the record queue still owe, so it depends on the stream.
The FIFO alone holds 512 words (256 on the base) before the packer stops,
which is what the integration note gives.

With release 1.5's RTL the derivative's mutant draw changed as the base's
did. It passes the bar (26 of 30, 86.7%) with survivors 4
(``u_out_fifo.read_enable`` never reset), 12 and 30 (bits 23 and 26 of the
count macro's write data) and 22 (the edge-tag survivor of earlier
releases, ``result_address_q[5]`` stuck at 1 in an upper-range edge tag's
load condition), so its pending row was removed.
