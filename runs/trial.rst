Run trial: the first placement of the full RTL
==============================================

Commit 62e6f2a with the first front end, not yet committed, at 28 table
entries. That front end joined every run of a 16-pixel half in one cycle:
each of up to eight runs resolved its 18 previous-row tags through the alias
table, the runs were joined by a transitive closure, and the survivor of each
group was picked by seed age among all entries.

.. code-block:: text

   [FLOW-040] 112415 cells, 9351 of them registers, area 2030113.1; the clock
   of 7.50 ns is missed by 2.73 ns, by an estimate of the layout
   [FLOW-046] the latest path runs from u_labeler.step_q[126] to
   u_cluster_table.target_q[4][2]

Placement confirmed it: worst setup slack -4.61 ns and total -5,022 ns after
global placement, -4.06 ns after detailed placement, all on paths from the
labeler's join register through the alias resolution and survivor choice
into the table's alias targets. A synthesis at 20 entries gave 86,945 cells
and still missed by 1.96 ns, so the cost lay in the join's width, about
3,200 cells an entry, and not in the entry count.

The front end was rebuilt to join one run per cycle, with one shared
read-modify-write port into the table.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial
     - head (one run per cycle)
   * - Cells, 28 entries
     - 112,415
     - 46,927
   * - Synthesis estimate at 7.5 ns
     - -2.73 ns
     - met
   * - Setup slack after detailed placement
     - -4.06 ns
     - +0.21 ns (ideal clocks)

The joined run per cycle then missed the throughput goal (3.27 cycles per
segment); the records of wip1, wip2 and so2 follow that change.
