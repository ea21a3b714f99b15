Run release14: release 1.4, four configurations
===============================================

Release 1.4 delivers the 133 MHz grade (``clenc`` and its metal-only ECO
revision ``clenc_eco``), the 150 MHz grade (``clenc_150``) and the
deep-FIFO derivative (``clenc_deep``, run record deep), each with metal
fill. Against release 1.3 it adds the derivative, a buffer beside the clock
pins of every macro (run record clock_feeds), a fill allowance of 12% from
a measurement of the fill as drawn (run record fill_basis) and the
integration note's figures written from a whole sign-off run
(``make integration-figures``). The base's RTL is proved equal to release
1.3's (``make rtl-equiv-13``) and synthesizes to the same netlist.

Clean run
---------

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
87d1924, with ``build/`` linked to an empty folder, from 07:30 to 10:29
UTC on 2026-12-25. So that the flows would not wait on each other, ``make
GRADE=150 gds-fill`` and ``make GRADE=deep gds-fill`` were started in the
same clone beside it; they build into their own folders
(``build/flow150``, ``build/flowdeep``) and had ended before the sign-off
target reached them, which then found both up to date. It rebuilt the two
grades, the derivative and the ECO revision, filled the four layouts, ran
the four configurations one at a time and then every own step::

   SIGNOFF OPEN clenc (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_eco (not signed off): 28 passed; open: mutants, drc; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_150 (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clenc_deep (not signed off): 26 passed; open: mutants, drc, goals; not applicable: frozen, rebuilt, levels, faults, record
   signoff: every step passed

Each configuration is open on the rows of ``signoff/pending`` alone. The
``drc`` item is TM2.c, the global TopMetal2 density, which the block
leaves to the chip. The ``mutants`` item is the bar of all modules: 25 of
30 caught on every configuration (83.3% against 85%), 19 of 20 in control
logic, with the same five survivors on each, 3 (``u_out_fifo.read_enable``
never reset), 4 (the edge-tag survivor), 12 and 27 (bits 23 and 26 of the
count macro's write data) and 28 (``u_labeler.job_q`` never reset);
mutant 18 was set aside by rule and redrawn, and the analysis of survivor
4 again did not finish. The derivative's ``goals`` item is its depth goal,
which the sign-off reports as not measured, since it takes FIGURE lines
only from the design's own bench; the depth bench in the own steps printed
``words_held_at_backpressure`` 550 and 551 on the derivative and 296 on
the base. The ``record`` check writes ``runs/signoff.csv`` in a run with
``--record`` and compares nothing; the file gained the derivative's 14
figures and the others' release 1.4 figures.

The own steps that passed: the floorplan and routed checks of each grade
(139 and 143 passed on the 133 and 150 MHz bases, 138 and 142 on the
derivative, 143 on the ECO revision), each routed netlist proved equal to
its RTL (four proofs), the macro clock reports,
the scan shift of every grade with its cut-chain faults, the reset and
random-start runs with their faults on the base, the ECO's patched copy
and the derivative, both edge-tag proofs with their failing variants, the
bench with release 1.1's gates held open, the ECO's two equivalence proofs, the ECO checks with their three faults refused,
the depth bench with its faults, the integration figures
(``doc/integration_figures.rst``, written from this run's reports) and
the hand-off views of all four configurations (38 passed, 0 failed,
each).

The routed DEFs are byte for byte those of the working build for the 133
MHz base, its ECO revision and the 150 MHz base (SHA-256 7dc82532,
c7f95f0b and e3d6bd98), and the derivative's that of the rebuild from the
committed flow in run record deep (29b51be8); the working build's
derivative, on which run record deep's sign-off ran, was laid out before
the last flow commit and differs from it in the order of the pins of 61
nets. The four filled GDS equal, record for record, those of a first
attempt in another fresh clone (below), on which the extra rules ran, but
for the dates in their library and cell headers (section Extra rules).

A first attempt, in another fresh clone of the same commit from 06:43 UTC,
was stopped: the machine ran out of memory while the base's sign-off ran
beside four extra-rule runs, and the kernel ended the base's sign-off
(``Killed``) and two of the extra-rule runs. Its layouts are the same as
the clean run's. The clean run above ran beside two to four extra-rule
runs with a swap file on the machine, and nothing else was ended.

.. list-table:: Sign-off figures of the clean run
   :header-rows: 1

   * - Figure
     - ``clenc``
     - ``clenc_eco``
     - ``clenc_150``
     - ``clenc_deep``
   * - Setup, slow corner, func
     - +0.420 ns
     - +0.251 ns
     - +0.162 ns at 6.666 ns
     - +0.274 ns
   * - Hold, fast corner, func and shift
     - +0.081, +0.062 ns
     - +0.081, +0.063 ns
     - +0.055, +0.045 ns
     - +0.039, +0.039 ns
   * - ``scan_clk`` setup, slow corner
     - +26.30 ns
     - +26.30 ns
     - +27.30 ns
     - +26.33 ns
   * - Workload power, typical corner
     - 27.46 mW
     - 27.48 mW
     - 31.35 mW
     - 27.71 mW
   * - Static IR drop, worst rail
     - 0.043%
     - 0.043%
     - 0.043%
     - 0.034%
   * - Cells synthesized; placed utilization
     - 56,987; 56.8%
     - 57,556; 56.8%
     - 59,566; 58.7%
     - 57,629; 56.6%
   * - Die
     - 3,141,390 um2
     - 3,141,390 um2
     - 3,141,390 um2
     - 3,348,515 um2
   * - Throughput, workload and dense
     - 1.704, 1.953
     - 1.704, 1.953
     - 1.704, 1.953
     - 1.704, 1.953
   * - Coverage, lines and branches
     - 99.8%, 98.6%
     - 99.8%, 98.6%
     - 99.8%, 98.6%
     - 99.8%, 98.6%
   * - Router and DRC markers
     - 0; TM2.c alone
     - 0; TM2.c alone
     - 0; TM2.c alone
     - 0; TM2.c alone

The ECO revision uses 64 spares, adds, removes, resizes and moves no cell
and reroutes 173 nets (the sign-off's frozen check). Against release 1.3
(run record release13), the 133 MHz base gained 0.123 ns of setup and
0.029 to 0.048 ns of hold, with the macro clock feeds and the routed
repair of release 1.4 (run records clock_feeds and fill_basis), and the
fast grade lost 0.025 ns of setup and 0.013 to 0.014 ns of hold; power
rose by 0.01 to 0.08 mW.

Extra rules
-----------

The extra rules ran beside the clean run on copies of the four filled
layouts of the first attempt (``make drc-extra-NAME``), which equal the
clean run's (section Clean run). The runs of the 150 MHz base and the
derivative that the first attempt's shortage of memory ended were started
again at 09:01 UTC. All four ran to the end, with 0 markers in the 292
rules of the extra deck on each and TM2.c alone in the density rules, in
3.6 to 4.1 hours each (run record drc_extra, section Release 1.4: the four filled layouts).

Release runs
------------

``make release`` (``signoff run --release`` on the four configurations,
one at a time) ran in the same clone from 09:58 to 12:45 UTC, beside the
end of the own steps, CI and the extra rules, and ended::

   SIGNOFF FAIL clenc (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clenc_eco (not signed off): 29 passed; failed: mutants, drc; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL clenc_150 (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clenc_deep (not signed off): 27 passed; failed: mutants, drc, goals; not applicable: frozen, rebuilt, levels, faults
   release: failed: clenc clenc_eco clenc_150 clenc_deep

A release run allows nothing open, so the rows of ``signoff/pending``
fail there: the only failed items are the mutant bar of all modules (25
of 30, the same five survivors), TM2.c and, on the derivative, the depth
goal, which the run reports as an error because it measured no such
figure. Every other check passed, the comparison with ``runs/signoff.csv``
(``record``) among them, and each run noted that it leaves the extra rules
out, as for a release of over 10,000 cells; those ran apart (section
Extra rules). Release 1.4 is therefore **not signed off**.

Tool rows tried again
---------------------

On 2026-12-25 at 13:30 UTC, on a newly installed machine with sign-off 1.6d,
the ``tool:`` rows of ``signoff/pending`` were tried again on commit
8ecfe57, whose RTL and configurations are release 1.4's:

- ``signoff run signoff/clenc.toml --only mutants`` (220 s): 25 of 30
  caught (1 proved equivalent, 1 set aside), mutant 18 set aside by rule
  and redrawn, the same five survivors 3, 4, 12, 27 and 28; 19 of 20 in
  control logic, with survivor 111. The two proof steps of survivor 4 ran
  with the same limits of 20 and 31 s of processor time as before: the
  first log is empty and the second ends in its search with no verdict.
- ``signoff run signoff/clenc_deep.toml --only bench,mutants,goals``: the
  bench passed (16 items) and the mutants gave the same draw and survivors
  as the base. The goal ``bench_words_held_at_backpressure`` was again
  reported as no such figure, with the extra bench run as part of the
  mutant check. The goals of power and die area had nothing to read in a
  run without the layout, as expected.

The rows keep their reasons. The ECO revision's and the 150 MHz grade's
mutant rows were not run again: their draw is the base's (section Clean
run).
