Run so1: the first whole sign-off
=================================

Commit 24c4fdc with uncommitted changes to ``rtl/clenc_cluster_table.sv``,
``rtl/clenc_front_pkg.sv`` and ``rtl/clenc_labeler.sv`` as they stood at
06:05, 46,559 cells. ``make signoff`` built the layout and ran
``signoff run signoff/clenc.toml -j 8``, which took 11 minutes. The layout met every
physical and timing check: setup +0.68 ns and hold +0.07 ns at sign-off,
no router, antenna, DRC or LVS fault, 49.6 mW on the workload and a static
drop of 0.05% on VDD with the feed points of the chip's TopMetal2.

.. code-block:: text

   SIGNOFF FAIL clenc (not signed off): 25 passed; failed: mutants, gatesim,
   rtl, record; open: goals

The failures came from the RTL, which changed again two and three minutes
after the synthesis had read it (``rtl/clenc_labeler.sv`` at 06:07 and
``rtl/clenc_cluster_table.sv`` at 06:08):

- ``rtl``: ``269 of 9013 registers' next states differ from the RTL:
  u_labeler.job_count_q[0], u_labeler.job_count_q[1] ...``, with 30 RTL
  registers and 10 netlist registers unpaired. The netlist was that of the
  earlier RTL.
- ``gatesim``: the runs ``stalls`` and ``random_dense`` failed on the
  synthesized and the final netlist from every start (``ERROR in cycle
  9643: expected word 1577 (section 1): got 00100218d3000020, expected
  001007a0d3800020``), while the bench passed on the RTL of that moment.
- ``mutants``: 25 of 30 caught (83%, bar 85%), a property of the bench and
  the RTL, not of the layout.
- ``record``: no ``runs/signoff.csv`` yet.
- ``goals``: ``bench_cycles_per_segment`` 2.223 against at most 2.0, then on
  the bench's open list.

Nothing in the flow was changed for these. The next sign-off ran on the
committed RTL (commit 41f59aa), once the outline had been re-derived for it
(see the record of commit1).
