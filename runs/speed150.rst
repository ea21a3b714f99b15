Run speed150: the 150 MHz grade
================================

The fast grade runs ``clk`` at 6.666 ns and keeps the outline, macros and
their places, pins, power grid, spare plan and RTL of the 133 MHz grade
(plan, section 150 MHz grade). It is built by the same flow from synthesis
on with ``constraints/clenc_func_150.sdc`` (``make GRADE=150``, into
``build/flow150``). Slack by class comes from ``make path-classes``, which
times a stage's database with the flow's extraction (slow corner at 1.12
times the nominal capacitance) and sorts every endpoint within 0.5 ns of
the clock by the register or pin it ends on.

Release 1.2 at 6.666 ns
-----------------------

Release 1.2's routed base (commit c82ee71), timed at 6.666 ns with no new
layout, missed by 0.667 ns on 2,393 endpoints (TNS -780 ns). Every class
missed, and none by more than the 0.834 ns that the period lost. The worst
paths carry weak drives that the 133 MHz repair left where 7.5 ns was met,
for instance::

  u_labeler.result_word_q[0]/Q   sdfrbpq_1  0.166 pF  0.855 ns slew  0.965 ns
  rebuffer3248/Y                 inv_1      0.106 pF  0.788 ns slew  1.027 ns
  rebuffer3262/Y                 inv_1      0.092 pF  0.612 ns slew  0.842 ns
  ...
  u_labeler.step_runs_q[18]/D    slack -0.667 ns (Take)

A gated launch leaf also arrived 0.23 ns after an ungated capture leaf on
the worst Tags path (1.963 against 1.728 ns), the coarse balance of gated
branches that the tree builder gives.

Attempts
--------

A. The same flow with the 6.666 ns constraints from synthesis on.
Synthesis gave 59,574 cells (56,995 at 7.5 ns) and estimated a miss of
0.08 ns. Global placement read -0.39 ns (5.9% of the period; release 1.2
read -0.13 ns at 7.5 ns), and detailed placement -1.09 ns before any
timing repair. The clock-tree stage's repair (4,198 buffers, 15,956 cells
resized) met every class, global routing left +0.16 ns and the routed
database +0.12 ns. The sign-off (slack, electrical, clocks, sdc,
constrained, placement) passed with setup +0.121 ns and hold +0.069 ns.
No RTL change, floorplan change or useful skew was needed. With 10% more
wire capacitance for the metal fill (``make fill-allowance``), however,
the count-and-packer class fell to -0.245 ns on 20 endpoints: a
``sg13g2_a22oi_1`` drove 0.106 pF with a 1.39 ns slew (1.50 ns) and a
``sg13g2_nand2_2`` 0.159 pF (1.31 ns). The 133 MHz base fell to -0.23 ns
in the same way.

B. Repair at global routing keeps every slew within 0.5 ns
(``repair_max_slew``), well under Liberty's 2.5 ns, so that no weak gate
drives a long wire. Both grades then met the nominal timing with +0.20 ns
and missed by 0.03 ns with the allowance, on paths whose slews had grown
back to 0.5 to 0.7 ns after detailed routing.

C (adopted). The slew limit also holds in the routed repair, which keeps a
fill share of 1% of the period, pricing the wires of paths near the target
at 10% more capacitance. Timing with the allowance then passes on both
grades.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 at 6.666 ns
     - A, routed
     - A, +10% C
     - C, routed
     - C, +10% C
   * - Take
     - -0.667 (242)
     - +0.186
     - -0.006
     - +0.237
     - +0.079
   * - Tags
     - -0.664 (480)
     - +0.202
     - -0.014
     - +0.241
     - +0.087
   * - Allocation
     - -0.663 (281)
     - +0.185
     - -0.010
     - +0.174
     - +0.020
   * - Add
     - -0.644 (969)
     - +0.173
     - -0.086
     - +0.218
     - +0.085
   * - Issue
     - -0.642 (16)
     - +0.189
     - -0.031
     - +0.238
     - +0.080
   * - Merge
     - -0.635 (121)
     - +0.169
     - -0.087
     - +0.192
     - +0.041
   * - Clock-gate enable
     - -0.632 (2)
     - +0.217
     - -0.025
     - +0.254
     - +0.114
   * - Count and packer
     - -0.563 (134)
     - +0.117
     - -0.245
     - +0.271
     - +0.160
   * - Centroid divider
     - -0.369 (93)
     - +0.340
     - +0.224
     - +0.357
     - +0.266
   * - Port (``pk_ready``)
     - -0.279 (31)
     - +0.375
     - +0.276
     - +0.470
     - +0.414
   * - Macro read
     - -0.276 (24)
     - +0.348
     - +0.306
     - +0.283
     - +0.240

Worst slack in ns, with the failing endpoints in brackets. In attempt A the
stages read, for the worst class: detailed placement -1.09 ns (no timing
repair yet; macro reads -0.718 ns with ideal clocks, before the macro
clocks get their 0.5 ns lead), clock tree 0.00 ns, global route +0.159 ns.

Attempt C on the 133 MHz grade moved its base: setup +0.297 ns at the
sign-off (release 1.2: +0.181 ns), hold +0.033 ns (+0.047 ns), and +0.19 ns
with the fill allowance. Its ECO revision was made again on the new base
by the same scripted stage (64 spares in use).

Sign-off of attempt C
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz, release 1.2
     - 133 MHz, attempt C
     - 150 MHz, attempt C
   * - Setup slack (ns)
     - +0.181
     - +0.297
     - +0.187
   * - Hold slack, func and shift (ns)
     - +0.047
     - +0.033
     - +0.069 and +0.058
   * - Placed cells
     - not recorded
     - 71,485
     - 77,443
   * - Cell area (um2)
     - 1,126,180
     - 1,145,627
     - 1,205,513
   * - Utilization
     - 56.0%
     - 56.7%
     - 58.6%
   * - Clock latency, skew (ns)
     -
     - 2.43, 0.24
     - 2.24, 0.19

These figures are from ``signoff run --only slack,electrical,clocks,placement``
on the databases of commit ceb5a1a's flow, before the clean run of release
1.3 (run record release13), which gives power and the rest.

The spare stage, with the same plan, found 50 groups (1,600 cells) on the
fast grade's placement against 51 on the 133 MHz grade's, since the roots
of the kept columns cluster differently. The fast grade has no ECO
revision.
