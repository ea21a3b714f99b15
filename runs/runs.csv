run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC,area (mm2),cells
trial,2026-12-23 04:58,62e6f2a + first front end,global placement (detailed: -4.06),-4.61,-5021.82,,,,4.157,112415
head,2026-12-23 05:56,24c4fdc,GDS; sign-off slack and electrical,0.28,0,0.10,0,0,2.928,46927
wip1,2026-12-23 05:58,24c4fdc + rtl/clenc_cluster_table.sv rtl/clenc_front_pkg.sv rtl/clenc_labeler.sv,GDS,0.13,0,0.09,0,0,3.103,52396
wip2,2026-12-23 06:03,24c4fdc + rtl/clenc_cluster_table.sv rtl/clenc_front_pkg.sv rtl/clenc_labeler.sv,GDS,0.44,0,0.10,0,0,2.894,46764
so1,2026-12-23 06:05,24c4fdc + rtl/clenc_cluster_table.sv rtl/clenc_front_pkg.sv rtl/clenc_labeler.sv,full sign-off,0.61,0,0.09,0,0,2.894,46559
commit1,2026-12-23 06:41,41f59aa,clock tree (stopped in global route),0.72,0,0.10,,,2.894,45831
so2,2026-12-23 06:43,41f59aa,full sign-off,0.22,0,0.10,0,0,2.853,45831
so2r,2026-12-23 06:59,41f59aa,full sign-off (--record),0.22,0,0.10,0,0,2.853,45831
so3,2026-12-23 08:03,c8ff632,full sign-off,0.22,0,0.10,0,0,2.853,45831
join1,2026-12-23 09:30,4c0c265 + whole-half join with adders in every entry,synthesis (over the cell ceiling),+0.02 (estimate),,,,,,73961
drc_extra,2026-12-23 10:08,07b0943,DRC extra rules (to the end),,,,,0,,
join2,2026-12-23 12:24,031118c,GDS,+0.17,0,,,,3.141,56890
so4,2026-12-23 13:02,384f842,full sign-off,0.21,0,0.08,0,0,3.141,57311
release_base,2026-12-23 13:16,f6a612e,release bars,0.21,0,0.08,0,0,3.141,57311
release_eco,2026-12-23 13:44,7db7242,release bars (ECO),0.20,0,0.08,0,0,3.141,57188
make_signoff,2026-12-23 14:14,aa0c575,make signoff (both revisions),0.21,0,0.08,0,0,3.141,57311
drc_extra2,2026-12-23 14:19,0d94700,DRC extra rules (to the end),,,,,0,3.141,
release10,2026-12-23 17:39,b69fd7d,make signoff from a clean clone (both revisions PASS),0.21,0,0.08,0,0,3.141,57311
release_1_0,2026-12-23 18:07,b69fd7d,release bars (both revisions PASS),0.21,0,0.08,0,0,3.141,57311
gating,2026-12-23 18:45,90caeb7,sign-off (base; open: mutants),0.22,0,0.08,0,0,3.141,56987
gating_eco,2026-12-23 19:20,c5a00a2,sign-off (ECO; open: mutants),0.14,0,0.08,0,0,3.141,57881
gating_handoff,2026-12-23 20:20,ea09d98,slack electrical power clocks routing (base),0.24,0,0.08,0,0,3.141,56987
release11,2026-12-23 20:51,ea09d98,make signoff from a clean clone (both revisions OPEN: mutants),0.24,0,0.08,0,0,3.141,56987
release_1_1,2026-12-23 21:18,ea09d98,release bars (both revisions FAIL: mutants),0.24,0,0.08,0,0,3.141,56987
spares_base,2026-12-24 05:45,tree before 54726e1 (diodes open),sign-off slack and electrical (base with spares),0.16,0,0.09,0,0,3.141,56987
spares_eco1,2026-12-24 05:47,tree before b552afa (masks at the roots),ECO final session (setup missed),-0.10,,0.09,0,0,3.141,56987
spares_eco2,2026-12-24 05:57,tree before b552afa (NOR in place of the inverter),ECO final session (setup missed),-0.09,,0.08,0,0,3.141,56987
spares_eco3,2026-12-24 06:02,tree before b552afa (roots folded; far NAND),ECO final session (setup missed),-0.65,,0.08,0,0,3.141,56987
spares_eco4,2026-12-24 06:05,tree of b552afa,sign-off frozen slack electrical routing antenna (ECO; power not run),0.07,0,0.05,0,0,3.141,56987
speed150_r12,2026-12-24 10:55,c82ee71 timed at 6.666 ns,routed base of release 1.2 (no new layout),-0.667,-780.04,0.08,0,0,3.141,56987
speed150_a,2026-12-24 11:10,tree of 11d9be5 (GRADE=150),sign-off slack electrical clocks sdc constrained placement (150 MHz),0.121,0,0.069,0,0,3.141,59574
speed150_a_fill,2026-12-24 11:30,tree of 11d9be5 (GRADE=150),routed database with 10% more wire capacitance (flow's extraction),-0.25,-3.64,,0,0,3.141,59574
speed150_b_fill,2026-12-24 11:47,tree before 70f4c17 (slews within 0.5 ns at global routing),routed database with 10% more wire capacitance (flow's extraction),-0.03,-0.08,,0,0,3.141,59574
speed150_c,2026-12-24 12:15,tree of ceb5a1a (GRADE=150),sign-off slack electrical clocks placement (150 MHz),0.187,0,0.058,0,0,3.141,59574
speed133_c,2026-12-24 12:15,tree of ceb5a1a,sign-off slack electrical clocks placement (133 MHz),0.297,0,0.033,0,0,3.141,56987
release13_clenc,2026-12-24 15:50,ceb5a1a (clean run),whole sign-off (OPEN on pending rows),0.297,0,0.033,0,0,3.141,56987
release13_clenc_eco,2026-12-24 16:22,ceb5a1a (clean run),whole sign-off (OPEN on pending rows),0.160,0,0.034,0,0,3.141,57556
release13_clenc_150,2026-12-24 17:07,ceb5a1a (clean run),whole sign-off (FAIL on power: workload at 7.5 ns),0.187,0,0.058,0,0,3.141,59566
release13b_clenc,2026-12-24 20:27,dd1eff1 (second clean run),whole sign-off (OPEN on pending rows),0.297,0,0.033,0,0,3.141,56987
release13b_clenc_eco,2026-12-24 21:08,dd1eff1 (second clean run),whole sign-off (OPEN on pending rows),0.160,0,0.034,0,0,3.141,57556
release13b_clenc_150,2026-12-24 21:47,dd1eff1 (second clean run),whole sign-off (OPEN on pending rows),0.187,0,0.058,0,0,3.141,59566
clock_feeds_133,2026-12-25 02:01,tree of 956cf40 (clone; macro feeds beside the pins),routed (flow's extraction),0.43,0,0.07,0,0,3.141,56995
deep_a,2026-12-25 02:20,tree before a4375b7 (GRADE=deep; facing FIFO pair; 70 um channel at 50%),routed (flow's extraction),-0.05,,0.05,0,0,3.349,57637
deep_b,2026-12-25 02:40,tree before a4375b7 (GRADE=deep; placement region over the FIFO channel),clock tree stage stopped (last clock wire 245 um),,,,,,3.349,57637
deep_c,2026-12-25 02:57,tree before a4375b7 (GRADE=deep; channel at 60%; skid at its pins; feeds within 1000 um),global route failed (730 nets over 294 tracks),0.24,,,521,,3.349,57637
deep_d,2026-12-25 03:28,a4375b7 (GRADE=deep; FIFO pair back to back),routed (flow's extraction),0.26,0,0.06,0,0,3.349,57637
release14w_133,2026-12-25 03:50,a9de49c (flow),routed (flow's extraction; +0.22 at 12% fill),0.41,0,0.07,0,0,3.141,56995
release14w_eco,2026-12-25 03:55,a9de49c (flow),routed ECO (flow's extraction; +0.04 at 12% fill),0.25,0,0.07,0,0,3.141,56995
release14w_150,2026-12-25 03:50,a9de49c (flow; six routed repair rounds),routed (flow's extraction; +0.02 at 12% fill),0.17,0,0.07,0,0,3.141,59574
release14w_clenc_deep,2026-12-25 04:20,a9de49c (flow; main build),whole sign-off (FAIL on mutants and record; open drc and goals),0.274,0,0.039,0,0,3.349,57629
release14w_clenc,2026-12-25 05:07,a9de49c (flow; main build),whole sign-off (OPEN on mutants and drc),0.420,0,0.062,0,0,3.141,56987
release14w_clenc_eco,2026-12-25 05:31,a9de49c (flow; main build),sign-off --only frozen equiv slack electrical clocks power ir placement routing (PARTIAL: 9 passed),0.251,0,0.063,0,0,3.141,56995
release14w_clenc_150,2026-12-25 05:44,a9de49c (flow; main build),whole sign-off (OPEN on mutants and drc),0.162,0,0.045,0,0,3.141,59566
release14w_clenc_eco_whole,2026-12-25 06:22,a9de49c (flow; main build),whole sign-off (OPEN on mutants and drc),0.251,0,0.063,0,0,3.141,56995
release14_clenc,2026-12-25 08:11,87d1924 (clean run),whole sign-off (OPEN on pending rows),0.420,0,0.062,0,0,3.141,56987
release14_clenc_eco,2026-12-25 08:43,87d1924 (clean run),whole sign-off (OPEN on pending rows),0.251,0,0.063,0,0,3.141,57556
release14_clenc_150,2026-12-25 09:20,87d1924 (clean run),whole sign-off (OPEN on pending rows),0.162,0,0.045,0,0,3.141,59566
release14_clenc_deep,2026-12-25 09:57,87d1924 (clean run),whole sign-off (OPEN on pending rows),0.274,0,0.039,0,0,3.349,57629
release15_flow,2026-12-25 23:05,0d8d6cb to 97284aa (flow; main build),GDS of the four layouts and the ECO revision (flow's extraction 133/150/deep/ECO),0.44,0,,0,0,3.141,63574
release15_clenc,2026-12-26 00:07,731767e (work tree),whole sign-off (OPEN on pending rows),0.397,0,0.061,0,0,3.141,63566
release15_clenc_eco,2026-12-26 00:47,731767e (work tree),whole sign-off (OPEN on pending rows),0.209,0,0.061,0,0,3.141,63816
release15_clenc_150,2026-12-26 01:26,731767e (work tree),whole sign-off (OPEN on pending rows),0.046,0,0.038,0,0,3.141,65156
release15_clenc_deep,2026-12-26 01:58,731767e (work tree),whole sign-off (OPEN on pending rows),0.301,0,0.034,0,0,3.349,64357
release15_rebuild,2026-12-26 01:35,3321591 (fresh clone),GDS of the four layouts; routed DEFs equal to the sign-off run's,,,,0,0,,
r16_head,2026-12-26 03:22,4384570 (work tree),GDS of the three grades; flow's final timing (133/150/deep),0.39 / -0.05 / 0.29,0 / -0.88 / 0,,0,,,
r16_held,2026-12-26 03:38,a02524e (work tree),GDS of the three grades; flow's final timing (133/150/deep),0.42 / -0.10 / 0.20,0 / -6.90 / 0,,0,,,
r16_tags,2026-12-26 03:55,b04b726 (work tree),GDS of the three grades; flow's final timing (133/150/deep),0.41 / -0.08 / 0.22,0 / -1.00 / 0,,0,,,
r16_skew,2026-12-26 04:05,b04b726 + tree_max_skew 0.30 (150 MHz only),GDS; flow's final timing,-0.20,-7.36,,0,,,
r16_sets,2026-12-26 04:19,becc00b (work tree),GDS of the three grades; flow's final timing (133/150/deep),0.41 / -0.03 / 0.04,0 / -0.10 / 0,,0,,,
r16_gate,2026-12-26 04:42,40403d2 (work tree),GDS of the three grades; flow's final timing (133/150/deep),0.44 / -0.003 / 0.31,0 / -0.00 / 0,,0,,,
r16_area,2026-12-26 04:50,40403d2 + area per period 100 (150 MHz only),GDS; flow's final timing; routed DEF equal to 764f8d5's,0.02,0,,0,,,
r16_columns,2026-12-26 07:38,e72143d + column nets kept through every repair (133 MHz base only),GDS; flow's final timing; make column-cones 8 of 8,0.43,0,,0,,,
r16_columns_eco,2026-12-26 07:53,e72143d + column nets kept (ECO revision on r16_columns),ECO layout; sign-off gatesim 24 of 24,-0.02,-0.02,,0,,,
r17_keep150,2026-12-26 10:33,f64164b (column nets kept to the end on every grade),GDS; 150 MHz flow's final timing,-0.04,,,0,,,
r17_eco_order,2026-12-26 11:09,48319e3 (ECO spares in order of root slack),ECO layout; gatesim 24 of 24; equiv; own proof equivalent; 12% allowance -0.15,0.07,,,0,,,
r17_aoi_fold,2026-12-26 11:30,eb35877 + NAND roots folded into a21oi_1 (not kept),ECO layout,-0.13,,,0,,,
r17_mask_inverter,2026-12-26 12:05,eb35877 + mask in place of the root's inverter (not kept),ECO layout; 12% allowance -0.17,0.08,,,0,,,
release17,2026-12-26 11:24,e292f59,whole make signoff in a clean clone; four configurations SIGNOFF OPEN; fill-timing fails (ECO and 150 MHz),0.394,0,0.064,0,0 (TM2.c open),,63635
r17_presence_150,2026-12-26 13:20,31da00c (presence look-up),GDS; 150 MHz; 12% allowance +0.03; floating +0.015,0.20,0,,0,,,66679
r17_presence_base,2026-12-26 12:50,31da00c,GDS; base; 12% allowance +0.22; floating +0.243; column-cones 8 of 8,0.43,0,,0,,,65535
r17_presence_eco,2026-12-26 13:00,31da00c,ECO layout; gatesim 24 of 24; equiv; 12% allowance -0.21; floating -0.022,0.03,,,0,,,
r17_presence_deep,2026-12-26 13:28,31da00c,GDS; derivative; 12% allowance -0.035; floating +0.025,0.19,,,0,,,65015
r17_fold07,2026-12-26 13:45,31da00c + AND/OR roots folded within 0.7 ns (not kept),ECO layout; 12% allowance -0.23,0.04,,,0,,,
r17_margin08,2026-12-26 14:25,31da00c + routed setup margin 0.8 ns on the base (not kept),GDS; base flow's final timing,0.27,,,0,,,
