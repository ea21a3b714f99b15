Run clock_feeds: macro clocks fed beside their pins
===================================================

Release 1.3's 133 MHz base had +0.033 ns of hold on the code macro's
inputs in both modes. The clock tree stage chose each macro pair's feed by
its arrival alone, so the code and count pair hung on ``clknet_leaf_0``,
1,318 um to the west, through two buffers whose last wire was 729 um long
(1.5 kOhm). At the fast corner the macro's clock edge reached its pin in
0.14 ns, which raised the SRAM's hold time from 0.373 to 0.420 ns (run
record release13, section Hold of the 133 MHz grade).

Fix
---

The clock tree stage (``flow/cts.tcl``, section Macro branch) now gives each
macro pair, or each macro where the two of a pair stand apart, a
``sg13g2_buf_16`` at the centre of its clock pins, and feeds that buffer
from a tree node whose driver lies within 1,000 um of the pins
(``macro_feed_reach``, floorplan note), through a second buffer beside that
driver (a ``buf_16``, ``buf_8``, ``buf_4`` or ``buf_2``, whichever sets the
delay). Of the eight nodes in reach that come nearest the aim, and the four
first buffers on each, the branch with the lowest cost is kept: its miss of
the lead, plus 0.2 ns for each mm of feeding wire, plus the slow-corner
slew at the pins. The lead stays the plan's, 0.5 ns ahead of the mean
register arrival at the slow corner. The stage fails on a last wire over
100 um (``macro_last_wire``) or a lead outside 0.1 to 0.9 ns. ``make
macro-clocks`` reports every macro on the extracted layout.

Figures
-------

Each table comes from ``make macro-clocks`` on the routed layout of that
grade at the commit of this record (flow's extraction; ``reach`` is from
the feeding node to the farther clock pin, ``last`` from the macro's own
buffer to it; lead over the mean register arrival at the slow corner;
``setup`` and ``hold`` are the worst slacks on the macro's input pins at the
slow and fast corners, ``read`` the worst setup slack from its clock pin).

133 MHz base (``build/flow``)::

  registers at 1.861 ns (slow corner, extracted)
  macro                        feed                        reach   last   lead   slew   slew   setup    hold    read
                                                              um     um     ns   slow   fast      ns      ns      ns
  u_code_select.u_codes.u_sram clknet_2_1__f__000566_        362     59  0.461  0.060  0.030  +4.324  +0.089  +0.798
  u_code_select.u_count.u_sram clknet_2_1__f__000566_        373     45  0.461  0.060  0.030  +5.357  +0.067  +0.518
  u_labeler.u_lb_a0.u_sram     clknet_2_0__f__000566_        509     23  0.461  0.060  0.020  +5.036  +0.072  +0.639
  u_labeler.u_lb_a1.u_sram     clknet_3_0__f__000566_        424     29  0.526  0.040  0.020  +5.086  +0.079  +0.668
  u_labeler.u_lb_b0.u_sram     clknet_2_0__f__000566_        461     26  0.461  0.060  0.020  +4.846  +0.072  +0.630
  u_labeler.u_lb_b1.u_sram     clknet_3_0__f__000566_        376     23  0.526  0.040  0.020  +4.753  +0.079  +0.669
  u_out_fifo.u_fifo_hi.u_sram  clknet_3_2__f__000566_        462     38  0.481  0.050  0.020  +4.580  +0.091  +0.566
  u_out_fifo.u_fifo_lo.u_sram  clknet_3_2__f__000566_        504     40  0.481  0.050  0.020  +4.580  +0.091  +0.562

ECO revision (``build/eco``, the base's tree)::

  registers at 1.861 ns (slow corner, extracted)
  macro                        feed                        reach   last   lead   slew   slew   setup    hold    read
                                                              um     um     ns   slow   fast      ns      ns      ns
  u_code_select.u_codes.u_sram clknet_2_1__f__000566_        362     59  0.461  0.060  0.030  +4.324  +0.089  +0.798
  u_code_select.u_count.u_sram clknet_2_1__f__000566_        373     45  0.461  0.060  0.030  +5.357  +0.067  +0.518
  u_labeler.u_lb_a0.u_sram     clknet_2_0__f__000566_        509     23  0.461  0.060  0.020  +5.036  +0.072  +0.639
  u_labeler.u_lb_a1.u_sram     clknet_3_0__f__000566_        424     29  0.526  0.040  0.020  +5.087  +0.079  +0.668
  u_labeler.u_lb_b0.u_sram     clknet_2_0__f__000566_        461     26  0.461  0.060  0.020  +4.846  +0.072  +0.630
  u_labeler.u_lb_b1.u_sram     clknet_3_0__f__000566_        376     23  0.526  0.040  0.020  +4.753  +0.079  +0.668
  u_out_fifo.u_fifo_hi.u_sram  clknet_3_2__f__000566_        462     38  0.481  0.050  0.020  +4.580  +0.091  +0.566
  u_out_fifo.u_fifo_lo.u_sram  clknet_3_2__f__000566_        504     40  0.481  0.050  0.020  +4.580  +0.091  +0.562

150 MHz grade (``build/flow150``)::

  registers at 1.902 ns (slow corner, extracted)
  macro                        feed                        reach   last   lead   slew   slew   setup    hold    read
                                                              um     um     ns   slow   fast      ns      ns      ns
  u_code_select.u_codes.u_sram clknet_3_3__f__000566_        495     58  0.482  0.050  0.020  +4.166  +0.088  +0.560
  u_code_select.u_count.u_sram clknet_3_3__f__000566_        598     45  0.482  0.050  0.020  +4.232  +0.093  +0.326
  u_labeler.u_lb_a0.u_sram     clknet_4_6__f__000566_        437     23  0.472  0.040  0.020  +3.637  +0.072  +0.393
  u_labeler.u_lb_a1.u_sram     clknet_4_6__f__000566_        261     24  0.512  0.040  0.020  +3.536  +0.069  +0.414
  u_labeler.u_lb_b0.u_sram     clknet_4_6__f__000566_        389     26  0.472  0.040  0.020  +3.695  +0.072  +0.387
  u_labeler.u_lb_b1.u_sram     clknet_4_6__f__000566_        254     25  0.512  0.040  0.020  +3.654  +0.069  +0.399
  u_out_fifo.u_fifo_hi.u_sram  clknet_3_4__f__000566_        673     39  0.577  0.050  0.020  +3.937  +0.107  +0.362
  u_out_fifo.u_fifo_lo.u_sram  clknet_3_4__f__000566_        715     33  0.577  0.050  0.020  +3.936  +0.099  +0.363

Deep-FIFO derivative (``build/flowdeep``), whose FIFO macros stand apart::

  registers at 1.904 ns (slow corner, extracted)
  macro                        feed                        reach   last   lead   slew   slew   setup    hold    read
                                                              um     um     ns   slow   fast      ns      ns      ns
  u_code_select.u_codes.u_sram clknet_4_7_0__000567_         532     59  0.554  0.050  0.020  +5.133  +0.119  +1.246
  u_code_select.u_count.u_sram clknet_4_7_0__000567_         551     45  0.554  0.050  0.020  +4.939  +0.095  +0.952
  u_labeler.u_lb_a0.u_sram     clknet_4_3__f__000567_        494     23  0.474  0.040  0.020  +4.579  +0.060  +0.676
  u_labeler.u_lb_a1.u_sram     clknet_4_3__f__000567_        317     29  0.494  0.040  0.020  +5.049  +0.055  +0.573
  u_labeler.u_lb_b0.u_sram     clknet_4_3__f__000567_        446     26  0.474  0.040  0.020  +4.587  +0.060  +0.671
  u_labeler.u_lb_b1.u_sram     clknet_4_3__f__000567_        269     22  0.494  0.040  0.020  +4.572  +0.055  +0.564
  u_out_fifo.u_fifo_hi.u_sram  clknet_leaf_2__000567_        339     22  0.574  0.040  0.020  +4.282  +0.117  +0.294
  u_out_fifo.u_fifo_lo.u_sram  clknet_leaf_3__000567_         87     67  0.569  0.040  0.020  +5.299  +0.076  +0.257

The clock slew at every macro pin is 0.020 to 0.030 ns at the fast corner
(0.14 ns before) and 0.040 to 0.060 ns at the slow one, and every last
wire is 21 to 67 um. The code macro's inputs went from +0.033 to +0.089 ns.

What limits the hold
--------------------

Hold on the macro inputs is +0.055 to +0.119 ns over the four layouts, not
the +0.10 ns asked for on every macro. The tree alone does not bring it
there. The lead of 0.5 ns at the slow corner shrinks to 0.14 to 0.22 ns at
the fast corner against the earliest register that writes the macro
(``cts.macro_clock.rpt``, columns ``writer`` and ``fast``), because every
delay of the tree scales by about 0.44 between the corners. The SRAM's hold
time at the fast corner is 0.37 ns with a sharp edge, and the uncertainty
adds 0.05 ns, against 0.16 to 0.20 ns of clock-to-output of the writing
register and its wire. So the clock supplies about half of the hold time,
and the hold repair supplies the rest with its buffers, aiming at 0.1 ns
on the placement and global-route estimates. The extracted layout then
reads 0.01 to 0.04 ns less on some macros. Aiming the lead at the
earliest writer instead, or raising it to 0.6 to 0.7 ns, gave +0.060 to
+0.152 ns on the 133 MHz base (a trial in a separate build), still not
+0.10 on every macro, because the repair then added fewer buffers, and it
would have moved the lead away from the plan's. We kept the plan's lead.
