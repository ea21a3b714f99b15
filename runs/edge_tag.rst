Run edge_tag: the mutant bar of release 1.1 and the edge-tag proof
==================================================================

Release 1.1 (commit ea09d98, RTL of 90caeb7) catches 25 of 30 mutants over
all modules, one short of the bar of 26 (run record release11). This record
gives what was run on 2026-12-23 to settle survivors 4 and 28, on the
working tree of commit c73f7fd, whose RTL is that of release 1.1.

Sign-off, mutants alone
-----------------------

``signoff run signoff/clenc.toml --only mutants -j 8``, once as committed
and once from a copy of the configuration with ``patience = 16``:

.. list-table::
   :header-rows: 1

   * - Patience
     - Time
     - Verdict
   * - 1
     - 206 s
     - 25 of 30 caught (1 others proved equivalent, 1 set aside); 18 set
       aside by rule and drawn again
   * - 16
     - 191 s
     - the same five survivors, 3, 4, 8, 27 and 28

The logs of both runs show the same time limits for the proof steps of
survivor 4, so ``patience`` does not reach them. The sign-off's help says
that its set-aside analysis for a mutant that shows only with a clock
gate's test pin up may not finish on a large design, and that the mutant
then stays a survivor. The pending row of each revision therefore starts
with ``tool:``.

Tried again with sign-off 1.6d
------------------------------

On 2026-12-24 the mutant check was run again on commit 3a092cf, whose RTL is
that of release 1.1, with sign-off 1.6d:
``signoff run signoff/clenc.toml --only mutants -j 6`` (327 s), and the same
for ``signoff/clenc_eco.toml`` with ``-j 8`` (301 s). The base gave the same verdict as above:
25 of 30 caught (1 others proved equivalent, 1 set aside), 18 set aside by
rule and drawn again, and the same five survivors, 3, 4, 8, 27 and 28. The
control draw caught 19 of 20, with survivor 111. The ECO's patched copy
gave the same counts and the same six survivors. The logs of survivor 4's
two proof steps (``proofs/proof4.log`` and ``proofs/spread4.log``) are
empty, with no verdict, and their command lines carry the same limits of 20
and 31 s of processor time.
The pending rows therefore still start with ``tool:``.

A run with every gate held open
-------------------------------

The locked bench, unchanged, with a module bound into it that holds
``scan_en`` at 1 from time 0 (every clock gate then open by its test
enable), failed the ``joins`` run on the committed RTL, with no mutant:
573 errors, the first words wrong from the first section, and the cluster
table's assertions firing. The cluster table's entries, gated since
release 1.0 (``rtl/clenc_cluster_entry.sv``), load their figures at every
edge that their gate passes, so their gate is their only load condition and
the function depends on it.

A second probe forces the output of each of the 39 gates of release 1.1 to
its clock and leaves the rest as they are. All twelve runs pass, as the
plan's rule for those gates asks, and the same forces on the 38 gates of
release 1.0 fail the ``joins`` run with 573 errors. This probe is now
``make open-gates-sim`` (``scripts/open_gates_sim.py``). The copy with
survivor 4 on all upper-range first tags also passes all twelve runs with
the gates of release 1.1 held open: while the segments of a row come in
order, its extra loads land in upper tags that the row has not written yet,
whose valid bits are clear, and the row writes them again before they are
read. No run with the test enable up can
therefore tell survivor 4 apart, and none was added. The bound module was
a probe and is not in the project.

Equivalence of the mutated block
--------------------------------

Each copy of the RTL was synthesized by the project's synthesis script and
proved against the reference of the committed RTL, with the job of
``make equiv`` (scan enable held at 0, from a reset):

.. list-table::
   :header-rows: 1

   * - Copy
     - Outcome
   * - the committed RTL
     - equivalent; synthesis, reference and proof took about 2.5 minutes
   * - survivor 4 on all 16 upper-range tags of both sets
     - still searching after 600 s, stopped
   * - the same change on the lower range (a real fault)
     - no verdict (exit 2) after about 9 minutes: it paired no
       registers and found no run that parts the designs; the first
       suspect it named is an edge tag's data
   * - ``job_q`` without reset (survivor 28)
     - no verdict (exit 2) after about 7 minutes, for the same reasons;
       the suspect it named is a ``job_q`` flop's clear

So the equivalence proof of the whole block settles neither a real fault
nor the survivor, and it does not serve as the stand-in. For the copy
without the reset it suggested letting the registers that the reset leaves
unset take whatever value serves; that would prove the copy for one choice
of ``job_q`` after a reset, not for every one, so it was not tried.

The edge-tag proof
------------------

``make edge-tag-proof`` and ``make edge-tag-proof-eco`` (verification plan,
section Mutants) run ``scripts/edge_tag_proof.py`` on the committed RTL and
on the ECO's patched copy. Both printed:

.. code-block:: text

   edge-tag proof function: PASS (must be PASS) ok
   edge-tag proof test_en: FAIL (must be FAIL) ok
   edge-tag proof lower: FAIL (must be FAIL) ok
   edge-tag proof reach: PASS (must be PASS) ok
   edge-tag proof: all 4 variants ended as they must

The tools' own lines are in the tools' README, section Messages met. The
four variants take about 50 s together: the proof 4 s, the two
failing variants 13 to 16 s each (a counterexample at the first step), and
the 32 covers 14 s.

Survivor 28
-----------

A comparison of two copies of the labeler alone, one with ``job_q``
without reset, from a reset, with the line buffers' pins made ports and
their read data shared, fails at its fourth step (the second rising edge of
the clock): the ``step`` output differs while ``step_valid`` is 0. The unit
alone therefore does not settle the survivor, and no proof of the whole
block finished. It stays listed.
