Run eco: the diagonal-join disable on the routed base
=====================================================

The functional ECO of ``CTRL.NO_DIAGONAL`` (the RTL patch of commit
48530b5), laid on the routed base of the so3 sign-off (its DEF is the one
that so3 signed). The patched copy was synthesized with the base's
settings (45,672 cells, 8,870 registers) and ``flow/eco.tcl`` turned the
routed base into the ECO layout, from reading the base to the extracted
timing, in under 30 s (``make eco-layout``).

Change
------

The router's netlist update compared the patched netlist with the base,
register by register, and rebuilt only what differs: the new register
``u_labeler.no_diagonal_q`` and the gating of the diagonal terms in front of
the 18 ``u_labeler.run_window`` registers. Given the patched netlist as
synthesized, the update turned all 8,869 scan flops back into plain flops and
removed 1,124 buffers with them, because that netlist has no scan. The stage
therefore first gives the patched netlist the base's scan (each stitched
register its scan twin and scan sources, each scan output its buffer), so
that the update sees only the functional change. The new register was stitched into chain 3, the
one that holds most labeler registers, and put on the spare sink of
``clknet_leaf_121__00566_``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 106: the register and 73 cells (4 of them ties) from the netlist
       update, 29 buffers that isolate new taps, 3 buffers that split fanout
   * - Cells removed
     - 28, the old gates in front of ``run_window`` (12 of them inside the
       labeler region)
   * - Cells resized, cells moved
     - 0, 0
   * - Registers whose inputs the new logic reaches
     - 18 (``u_labeler.run_window[0]`` to ``[17]``)
   * - Nets rerouted
     - 265 (sign-off figure)
   * - Scan chain 3
     - 1,108 to 1,109 flops, the others unchanged
   * - Spare leaf
     - 4 to 5 of 8 sinks

Every added cell is named into ``u_labeler`` and was legalized inside the
labeler region (x 800.56 to 1040.56 um), with every other cell locked and
fill removed only inside that region.

Timing
------

The first complete layout missed setup by 0.23 ns at the slow corner
(flow extraction, ``u_labeler.run_last[0]``), and the sign-off found two
nets over the fanout limit of 8:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst
           u_labeler.eco_4/Y 13 (at most 8), _45450_/X 10 (at most 8)

The new gates had tapped base nets on the run stage's late paths, and their
pins and wire slowed those paths. The stage now gives each tap on a net
with less than 0.3 ns of setup slack a buffer of its own, unless the new
gates are themselves on the late path, and splits every net with a new pin
that exceeds a fanout of 8. No hold repair was needed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (so3)
     - ECO
   * - Setup, ``func``, slow corner
     - +0.290 ns (``step_q[70]`` to ``half_tags_q[12]``)
     - +0.248 ns (``u_queue.count_q[1]`` to ``run_window[15]``)
   * - Hold, fast corner
     - +0.072 ns (``shift``), +0.096 ns (``func``)
     - +0.072 ns (``shift``), +0.096 ns (``func``)
   * - Setup, ``shift``, slow corner
     - +26.60 ns
     - +26.60 ns
   * - Power on the workload, typical
     - 47.5 mW
     - 47.5 mW

The worst setup path now ends on a ``run_window`` register through the new
gating. The flow's extraction read +0.16 ns.

Checks
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed

The logic, timing and layout groups of ``signoff/clenc_eco.toml`` passed
(``build/signoff/eco_logic``, ``eco_timing`` and ``eco_layout``), and so
did ``drc`` and ``lvs``, run once at the end (``build/signoff/eco_decks``),
with the kit's extra rules and density left out as for the base.
``make eco-equiv`` proves the patched RTL equal to its synthesis, and that
synthesis equal to the ECO netlist. The direct proof of a routed netlist
against the RTL gave no answer, on the base's routed netlist too, so the
proof goes through the synthesized netlist.

Of our own checks, ``scripts/check_eco.py`` finds 106 cells added and none
moved, all in the labeler, and the macros, pins and supply wires unchanged.
It refuses both broken copies of ``make eco-check-fault`` (a line buffer
moved up by 20 um, a cluster-table cell moved by two sites). The scan shift
passes through all eight chains of the ECO netlist (chain 3 at 1,109), and
both of its broken copies are reported.

Open
----

- ``make eco-check-routed`` fails two items of the floorplan check, both
  provisions that the ECO has used up: chain 3, with most labeler flops, is
  no longer a short one, and no leaf near the line buffers keeps a free
  sink on a short chain. The other 139 items pass.
- No whole sign-off of the ECO revision was run. Bench, coverage, mutants,
  gatesim and goals were left out, so the bench has not run on the ECO
  netlist. The goals ``cells_added`` (at most 150) and ``cells_moved`` (at
  most 300) are met by the figures of ``frozen`` (106 and 0), but the
  ``goals`` check itself has not judged them.
- The ECO stage was run twice on the same base and gave the same DEF. It
  has not yet been run on a second base.
