Design review
=============

The plan was reviewed twice before the RTL, on the requirements and the plan
alone, and the whole-half join once more before its RTL. Each finding below is a case that breaks the plan as first written,
with the fix that the plan or the interface specification now carries and
the run that covers it. Runs are those of the top-level testbench
(``+test=NAME``), listed in the verification plan.

Severity: high breaks function or the throughput target; medium breaks a
target in common operation or blocks a later step; low costs margin or
rework.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The join of a segment needs 34 previous-row tags, but one row set
       gives 32 in the segment's two cycles. Row 10 hit at pixel 31, row 11
       hit only at pixel 32: the diagonal link is lost, or the segment takes
       three cycles.
     - high
     - First and last tag of every segment of both sets kept in flops
       (1,024 bits), written with the word.
     - ``joins``; ``workload`` for the rate
   * - DR-2
     - Write-back lands about four cycles after the read. A vertical track
       in rows 100 to 102 at full rate: row 101 reads row 100's word before
       it is written and one cluster leaves as three. The late write also
       meets the next row's reads on the single port, and after a row gap it
       can re-validate a cleared word.
     - high
     - Row-tail bypass in flops, read by address; valid bits cleared only
       after the pending writes to that set.
     - ``joins``
   * - DR-3
     - ``pk_ready`` registered at the port: after back-pressure is released a
       word is sent twice or lost, or ``pk_valid`` drops every other cycle.
     - high
     - ``pk_ready`` drives the output register's load enable directly, with
       a flop skid after the FIFO.
     - ``stalls`` (burst check), every run (held-word check)
   * - DR-4
     - Frame n ends at row 200 and frame n + 1 starts at row 201, or 511 is
       followed by 0: the new frame joins the old frame's tags.
     - high
     - Both sets cleared at frame start; row 0 never follows 511; entries
       freed at frame end once their records are queued; a non-adjacent row
       sees an empty previous row.
     - ``frames``
   * - DR-5
     - After reset the code table holds power-up contents, so frame 0's
       lengths are unknown; a write to the serving code mid-frame changes
       codewords that the header already named.
     - medium
     - Reset sweep writes the default code into all four candidates; writes
       to the serving candidate are refused and counted; the packer latches
       the code index for the frame.
     - ``config``, ``resets``; four-state reset simulation
   * - DR-6
     - ``pk_ready`` low fills the record queue while 12 clusters close; the
       next row finds the table "full" and drops runs that would fit a few
       cycles later.
     - medium
     - The labeler stalls while a closed entry waits for the queue; a run is
       dropped only when every entry is open or an alias.
     - ``stalls``
   * - DR-7
     - The FIFO pair flush with the east edge beside the code pair leaves
       about 150 channel nets no way north; south pins under flush macros
       have no access.
     - medium
     - Escape channel of at least 60 um between the pairs; south pins only
       in the free stretch of the south edge.
     - Floorplan check in CI; routing-demand map; global-route overflow
   * - DR-8
     - The ECO flop placed with the configuration logic falls outside the
       labeler; a full leaf and balanced chains leave no room for a new sink.
     - medium
     - Configuration tokens cross the join stage's registers, so the new
       flop and its decode stand beside the join; a leaf there keeps a free
       sink on a short chain.
     - Floorplan and scan check; ECO sign-off
   * - DR-9
     - Macro input hold is 0.8 to 1.0 ns at slow; about 380 macro input nets
       need delay cells that a channel sized before hold repair cannot hold.
     - low
     - Macro clocks taken about 0.5 ns early; channels sized after hold
       repair.
     - Hold slack at slow and fast in sign-off; demand map after hold repair
   * - DR-10
     - Forwarding only from the last increment misses the shape sequence
       k, j, k, whose third read lands on the first write's edge.
     - low
     - Forward from every increment whose write follows the read.
     - ``shapes``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Row 5 (set B) closes 20 clusters and row 8 (set A) opens 8, which
       fills a 28-entry table. Row 10 brings a new hit. Row 5's tags stay
       valid in set B, which only an odd row clears, so its entries never
       free, the new cluster may not be dropped, and ``seg_ready`` stays low.
     - high
     - A closed entry is freed once its record is queued, because no later
       row reads its tags; at a row gap every cluster closes and both sets
       are cleared.
     - ``stalls``, ``table`` (case a)
   * - SR-2
     - Two flag bits must mark body, first, last, first-and-last and a
       configuration packet. With 11 meaning configuration, an empty frame
       decodes as a write.
     - high
     - 11 is reserved for configuration; every frame sends separate first
       and last transfers.
     - ``frames`` (case b)
   * - SR-3
     - A candidate half loaded when a frame ends is costed with a mixture of
       old and new lengths, may be chosen, and then refuses the rest of its
       load; the next frame cannot be decoded.
     - high
     - Eligible bit per candidate, cleared by a code write and set by
       ``COMMIT``; only eligible candidates are costed.
     - ``config`` (case c)
   * - SR-4
     - The frame counter moves on ``frame_strobe`` while the header of a
       short frame waits behind the frame-gap computation, so two frames
       carry the same number.
     - medium
     - The number is sampled when the frame's first transfer is accepted and
       travels with the frame.
     - ``frames`` (case d)
   * - SR-5
     - The asynchronous clear reaches ``seg_ready`` late within the recovery
       window, so a segment is accepted into flops that are already in reset;
       ``pk_data`` clears while ``pk_valid`` is still sampled high.
     - medium
     - ``seg_ready`` and ``pk_valid`` are cleared synchronously by the first
       reset register, and the asynchronous clear follows one cycle later
       from the second.
     - ``resets`` (case e, reset check)

Review of the whole-half join
-----------------------------

The plan's section Join of a half was reviewed on the requirements and the
plan alone before its RTL was written. Findings JR-1 to JR-9 and the fixes
that the plan now carries:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - JR-1
     - Row ``r - 1`` holds four one-pixel clusters A (oldest), B, C, D at
       columns 0, 2, 4, 6, and rows ``r`` and ``r + 1`` are hit on every
       column. A has a share in every cycle, so the moves of C and D into A
       wait in a full hold register, D is freed unmoved when row ``r + 1``
       ends, and A drains without C and D.
     - high
     - No hold register. A move goes straight from the read port into the
       survivor's adders in a cycle in which neither has a share, and the
       row end waits until no alias is pending, so a held-off move is done
       in the stall at the row end.
     - ``joins``, ``table``, ``dense``
   * - JR-2
     - Row ``r`` hit at columns 10 to 17 with entry A at column 17 of row
       ``r - 1``: the part in half 0 starts a cluster that half 1 merges into
       A at once, and a later new run gets another entry.
     - low
     - None needed: the interface specification takes runs within a half,
       so the rule gives the same records. The merge costs two cycles.
     - ``joins``
   * - JR-3
     - One isolated pixel per row at alternating columns: at every row end
       an entry closes, and the next row's new run waits for the closed
       entry's record although 19 entries are free.
     - medium
     - A new run takes the ``k``-th lowest of the free and closed entries, as
       the rule does, and waits only when that entry is still closed. The
       interface specification states the wait under Throughput.
     - ``workload``, ``stalls``
   * - JR-4
     - Row ``r - 1`` holds eight one-pixel clusters at even columns of a half
       and row ``r`` hits at 1, 5, 9 and 13: four merges, nine cycles for the
       half.
     - medium
     - None in the RTL: merges are rare in tracks and the cost is stated
       (one cycle per half plus two per merging run) in the interface
       specification, section Throughput.
     - ``joins`` (merges of two to four tracks)
   * - JR-5
     - The take and tag paths run tags, look-up, window OR, empty test, rank
       of the new runs and choice of the free entry in series, about 31
       gate levels.
     - medium
     - The empty test and the new runs' ranks are registered with the step,
       and the ``k``-th lowest free entries are formed from registered state
       in parallel with the look-ups.
     - Synthesis and placement of the join (run record join1)
   * - JR-6
     - The share and adder logic costs about 890 cells an entry, not 400,
       so the block reaches about 62,000 cells.
     - medium
     - The plan's estimate is corrected; adoption is judged on the
       synthesized and placed netlist against 62,000 cells.
     - Run record join1
   * - JR-7
     - Segment 3 hit at pixel 31, segment 4 not sent, segment 5 hit at
       pixel 0; or column 1023 of row ``r`` and column 0 of row ``r + 1``:
       a register that holds the last tag joins pixels that are not
       adjacent.
     - low
     - The current-row neighbour is given only when the previous half taken
       is the left neighbour in the same row, as in the run-at-a-time join.
     - ``joins``
   * - JR-8
     - Runs at columns 0 to 1 and 3 to 4 share previous-row column 2, and a
       run that joins B before a later run merges B into A writes tag B in
       the rule but A here.
     - low
     - The plan's argument is reworded: entries, aliases, drops and records
       are the same; a written tag may name a live alias.
     - ``joins``
   * - JR-9
     - The last half of row ``r`` is added two cycles after it is taken,
       when the join already holds row ``r + 1``: the y sum gets the wrong
       row.
     - low
     - The row travels with the registered pixel tags to the adders.
     - ``workload``, ``dense``

Review of the banked update ports
---------------------------------

The figures of the whole-half join were moved from adders in every entry to
four banked ports after the first version missed the cell ceiling (run
record join1). That part was reviewed on the requirements and the plan
alone after its RTL had been written and had passed the bench, and before
it was adopted. Findings BR-1 to BR-5:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-1
     - The plan took the next half "only in the cycle in which the last
       share of the half before is issued". A half with no shares, or one
       held by a merge, would then never be taken.
     - high (as written)
     - The RTL takes the next half in any cycle after which no pixel of
       the half before is still waiting; the plan now says so.
     - ``frames`` (empty halves), ``joins`` (merges), every run
   * - BR-2
     - Five entries of one bank close at a row end while their shares
       still wait: entries of other banks could drain first and leave the
       records out of entry order.
     - high (as written)
     - Only the lowest closed entry drains, and it waits for its shares;
       a row end waits until no entry is closed. The plan now says so.
     - ``stalls``, ``table``, ``dense``
   * - BR-3
     - Issue, popcount, row times count and the saturating add in one
       cycle take about 33 gate levels.
     - medium
     - The share is formed and added in the cycle after its issue, from
       registered pixel tags. After routing the worst path is in the tag
       path of the join, +0.17 ns.
     - Run record join2
   * - BR-4
     - Eight vertical tracks at even columns of one half hold entries 0 to
       7, two in each bank, so every such half takes two cycles. With four
       ports no half of five or more clusters takes one cycle.
     - medium
     - Stated in the interface specification, section Throughput: one
       cycle per cluster in the busiest bank. New clusters get consecutive
       entries, so up to four clusters started together take one cycle,
       which the dense run measures (1.953).
     - ``dense``
   * - BR-5
     - 57,407 cells leave 4,600 under the ceiling, less than the clock
       tree, hold and repair buffers add.
     - medium
     - The ceiling is judged on the synthesized netlist, as the frozen RTL
       was (56,890 cells after the last fix); the layout's own cell count
       is recorded beside it.
     - Run record join2

Review of the clock gating
--------------------------

The clock gating of release 1.1 (plan, section Clock gating) was reviewed on
the requirements and the plan alone, before its RTL was written, by a
reviewer who had no part in the plan. Findings CG-1 to CG-15:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - A clear of the bypass words or edge tags in a cycle with no push
       never reaches flops whose gate opens only on a push, and the next
       row takes a stale word.
     - high
     - The data banks (``tail_word_q``, ``tail_address_q``,
       ``edge_first_q``, ``edge_last_q``) have no synchronous clear: their
       validity lives in the valid bank, whose gate opens on the set's clear
       as well as on a write. The plan now says so.
     - ``frames``, ``resets``, ``random``, every run; the enable
       assertions
   * - CG-2
     - A synchronous reset behind a closed gate: ``pk_valid`` would stay 1
       under back-pressure while ``pk_data`` clears.
     - high
     - The handshake flops and the output register stay ungated, and every
       gated register that clears synchronously has the clear in its
       enable.
     - ``resets`` (resets under held words), ``reset-sim``,
       ``random-start-sim``
   * - CG-3
     - Enable setup for a gate at the root of a wide bank, whose clock runs
       0.7 to 0.9 ns ahead of its flops.
     - high
     - Enables come from registers where the exact term allows; the
       sign-off times every gate's enable at the slow corner.
     - sign-off ``slack`` (clock-gating setup, slow corner)
   * - CG-4
     - ``job_q`` and ``older_q`` gated by late terms (``take``,
       ``take_half``) miss setup on the critical loop.
     - high
     - Each gate takes an earlier term that is a superset of the exact one
       in the same cycle; a simulation check in every run asserts that the
       exact term implies the enable.
     - enable assertions in all twelve runs; sign-off ``slack``
   * - CG-5
     - Hold at the fast corner on gated leaves that run later than the
       free leaves; removal of the asynchronous clear at gated flops; shift
       hold from free into gated leaves.
     - high
     - Hold repair after the tree, as before, at both corners.
     - sign-off ``slack`` (hold and removal, func and shift, fast corner)
   * - CG-6
     - A gate whose test enable is not on the ``scan_en`` tree stays closed
       in shift and breaks its chain. Capture through the gates is not
       simulated.
     - medium
     - Every gate has ``test_en`` from ``scan_en``; the floorplan and scan
       check traces ``scan_en`` to every scan flop and gate.
     - ``scan-sim`` through all eight chains; capture remains unsimulated
   * - CG-7
     - The ECO's ``CTRL.NO_DIAGONAL`` flop lands on a gated leaf and misses
       the configuration write.
     - high
     - The clock tree stage reserves its spare sink on an ungated leaf, and
       the floorplan check refuses a spare or ECO leaf with a gate above it.
     - ``check-routed``, ``eco-check-routed``, ECO ``diagonal`` runs
   * - CG-8
     - With ``NO_DIAGONAL`` set, a gate enable taken ahead of the mask
       misses allocations that only the ECO makes.
     - medium
     - No enable is taken from the kept column net; ``older_q``'s enable
       covers every allocation.
     - ECO bench (14 runs), with the enable assertions
   * - CG-9
     - The ``rest_*`` enable leaves out steps outside the main phase.
     - medium
     - The gate opens on every valid load; the registers keep their own
       phase condition.
     - ``config``, ``frames``, ``joins``; enable assertions
   * - CG-10
     - The frame-gap code choice: choice registers behind the cost gate, or
       extra cycles in the 270-cycle choice.
     - medium
     - Only ``product`` and ``cost`` are gated; the choice registers stay
       free, and no stage is added.
     - ``shapes``, ``config``, ``dense`` (gap of 400)
   * - CG-11
     - A skid enable that depends on ``pk_ready`` shortens the port budget.
     - medium
     - The skid enable is ``arrive``, a register, with the write pointer.
     - sign-off ``slack`` (port budgets)
   * - CG-12
     - An enable that is too wide passes every functional test and shows
       only as power.
     - medium
     - Duty of every enable measured in the workload; power estimated
       before routing.
     - ``make power-estimate``; sign-off ``power``
   * - CG-13
     - The gate's latch has no reset, so an unknown enable in reset gives
       an unknown gated clock.
     - low
     - Enables are cleared by the asynchronous reset of their registers.
     - ``reset-sim`` (four states), ``random-start-sim``
   * - CG-14
     - The change adds tree buffers and hold cells after the freeze.
     - low
     - Cells, area and utilization are counted again at the freeze.
     - ``make unit-cells``, the floorplan check, the run record
   * - CG-15
     - The power target must be shown on the routed netlist with
       parasitics and gate-level activity, on both revisions.
     - medium
     - The sign-off's power check gives it for both revisions.
     - sign-off ``power`` and the ``power_mw`` goal, base and ECO

Review of the spare cells
-------------------------

The spare cells of release 1.2 and the metal-only ECO (plan, section Spare
cells) were reviewed on the requirements and the plan alone, as committed
ahead of any change of the flow (commit df58d95), by a reviewer who had no
part in the plan. The review ran no
tool, so its delays are its own estimates. Findings SR-1 to SR-14, with
what the flow now does and the run that covers each (run record spares):

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Long new routes (the decode nets from the eastern step bits, the
       500 um enable) end on small gate inputs, one diode a group may not
       reach them, and no diode can be added in metal alone.
     - high
     - The router's session of the ECO ends on its antenna check, and so
       does the final session; a violation stops the stage. The spare
       diodes sit on their group's tie, ready to be joined in metal. None
       was needed.
     - ``eco_route`` and ``eco_final`` antenna checks (0 violations);
       sign-off ``antenna`` on the ECO revision
   * - SR-2
     - Hold at the fast corner on the new flop's D (two gates from
       ``step_q``, whose leaf is gated while the flop's is not) and on the
       keep terms, with one delay cell a group.
     - medium
     - Hold is read at every pin of every spare in use after the final
       session, and the sign-off times hold in both modes at the fast
       corner. No delay cell was needed.
     - sign-off ``slack`` (hold, func and shift, fast corner), ECO
       revision
   * - SR-3
     - Setup on the mask path: the spare lies away from the root, a fixed
       gate drives the column's loads, and the kept net is on the join's
       critical path.
     - high
     - Confirmed: a mask at the root of column 17 cost 0.26 ns and missed
       by 0.10 ns. Where a root is a two-input AND or OR with under 0.3 ns
       of slack, a spare NAND or NOR of its inputs takes its place and the
       mask folds into a NAND or NOR on the fast input.
     - run record spares (attempts); sign-off ``slack``, ECO revision
   * - SR-4
     - Each half's enable drives 8 keep terms and an edge mask, 9 loads
       against the fanout limit of 8.
     - medium
     - The edit splits every changed net over 8 loads behind a spare
       ``buf_2``. In this change no net needed it, since the edge masks
       take ``no_diagonal_now`` and leave each enable at 8 loads.
     - the stage's report (0 splits); sign-off ``electrical``
   * - SR-5
     - 19 taps against 18 buffers in the step groups, and the decode wires
       longer than the plan's 300 um.
     - medium
     - Every gate takes the nearest free spare of its kind in the
       labeler's region, so the 19th buffer comes from a grid group. The
       decode has 1.5 ns of slack, so its wire length does not bind.
     - the stage's report; sign-off ``slack``
   * - SR-6
     - The order of the spare stage and the stitching is unstated; spares
       stitched after the chains would sit outside them or unbalance them.
     - medium
     - The spare stage runs after global placement and before the
       stitching, which takes the spare flops like every other flop. The
       floorplan check requires every scan flop in one chain and balanced
       chains, in CI too.
     - ``make check`` (CI), ``make check-routed``; ``scan-sim`` and
       ``eco-scan-sim`` through all eight chains of both revisions
   * - SR-7
     - The synchronous clear taps the asynchronous reset tree all the
       same, its distance is unstated, and the reset as data must meet
       setup.
     - medium
     - The clear takes the nearest labeler reset leaf with a free load,
       and the path is timed as data at both corners. No exception covers
       it.
     - sign-off ``slack``; the four-state reset run of the patched copy
       (``reset-sim-eco``); the sign-off's gate-level bench on the ECO
       netlist
   * - SR-8
     - Fill: who draws it, whether the base layers stay, and metal density
       after new routes.
     - medium
     - The flow draws filler cells and no metal fill. The ECO keeps every
       base layer, fill cells included, which the sign-off's frozen
       ``base_layers`` checks. Metal density is not checked: the sign-off
       runs without its density rules, as for releases 1.0 and 1.1.
     - sign-off ``frozen`` (``base_layers``, ``layers``), ECO revision;
       density not run
   * - SR-9
     - The base's equivalence, timing and LVS with 51 spare flops that the
       RTL lacks, tied inputs and open outputs.
     - medium
     - The spare flops are unobservable with ``scan_en`` held, and their
       D is driven by a tie. The base's proofs and the sign-off ran with
       them in place.
     - ``make equiv``, ``make equiv-final``; sign-off ``equiv``, ``rtl``,
       ``structure``, ``electrical``, ``lvs``, base revision
   * - SR-10
     - The patched RTL must mask the kept net exactly as the netlist does,
       with the bypass, or a register-by-register proof fails.
     - medium
     - The patch masks ``next_tag_present`` with the bypass from
       ``step_q``, as before, and clears the bit synchronously.
     - ``make eco-equiv`` (both proofs); sign-off ``equiv`` and ``rtl``,
       ECO revision
   * - SR-11
     - Grid places on macros land in the macro channels, the distance
       bound has no margin, and the labeler's region spans other units.
     - medium
     - Places that fall on a macro move to the nearest clear place north
       or south, which can be a channel; the channels hold logic that a
       later change may need. The stage reports the largest distance from
       a cell to a group (337.8 um, Manhattan). The region is the one the
       ECO limits name.
     - the spare stage's report
   * - SR-12
     - 3,600 um2 of spares over the column drivers after global placement
       push those cells and cost the base margin.
     - low
     - The base was timed before and after the spares: setup fell from
       +0.239 to +0.181 ns at the sign-off, and the base meets every
       target.
     - run record spares (base before and after)
   * - SR-13
     - A flop with a tied D might be removed; tie fanout has one input of
       margin; the power of the spare flops is understated.
     - low
     - All 51 spare flops survive to the routed base, every tie has at
       most 8 loads (48 of 48 with the diode on the tie), and the power is
       read from the sign-off on the workload.
     - the floorplan check (every spare flop on an ungated leaf); sign-off
       ``power``
   * - SR-14
     - The counts disagree (63 and 64), the use of a spare is not counted
       against the limit of 150, and the old spare sink is obsolete.
     - low
     - The change is counted as spares brought into use against the 150,
       with 0 cells added or moved. The clock tree stage still keeps a
       free sink beside the line buffers, which the ECO no longer needs.
     - ``make eco-check`` (``scripts/check_eco.py``); the sign-off's
       ``cells_added`` and ``cells_moved`` goals

Review of the 150 MHz grade
---------------------------

The fast grade's plan (plan, section 150 MHz grade) was reviewed on the
requirements, the interface specification and the plan alone, before the
grade was laid out, by a reviewer who had no part in the plan. The review
ran no tool, so its delays are its own estimates. Of its seven findings
FG-1 to FG-7, one for each case asked for, five are faults of the plan as
written and two state why it holds. The figures in the last column are
from the grade's own flow (``make path-classes``, with the flow's
extraction) and from its sign-off (run record speed150).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FG-1
     - Macro read to register: the budget took 5.66 ns of derated access,
       but the slowest table entry with the late derate is 5.85 ns, and OCV
       on the macro and register branches takes part of the 0.5 ns lead.
       Release 1.2 already missed by 0.276 ns at 6.666 ns.
     - high
     - The budget row is corrected to 5.85 ns and about 0.7 ns left with
       the lead. The lead stays 0.5 ns, as the tree stage measures it
       (0.49 to 0.52 ns on the four macro pairs), and no register beside a
       macro has more than one mux in front of it.
     - macro-read class +0.348 ns after routing; sign-off ``slack``
   * - FG-2
     - Count increment forwarded to the next cluster of the same shape in
       one cycle: holds. The read data is registered, so the loop is the
       forward mux, the saturating add and the register, about 3.3 ns
       against 6.0 ns; its miss in release 1.2 was weak drive.
     - none
     - none needed
     - count-and-packer class +0.117 ns after routing; the testbench's
       workload and dense runs, which check every record's count
   * - FG-3
     - ``pk_ready`` with 3.04 ns inside the block: release 1.2 missed by
       0.279 ns on 31 output-register enables, across the 700 to 850 um
       from the north pins to the FIFO corner.
     - medium
     - The grade's own repair buffers the ``pk_ready`` net for 6.666 ns;
       no change of the floorplan was needed. The packer's pointer and
       shift stay one cycle.
     - port class +0.375 ns after routing; sign-off ``slack`` on the port
       budgets
   * - FG-4
     - Clock-gate enables: the budget used 0.2 ns from a gate to its
       leaves where the clock gating section gives 0.4 ns, and the two
       failing gates in release 1.2 (step bank and ``older_q``) are fed
       by the Take and Allocation logic.
     - medium
     - The budget row now uses 0.4 ns. No gate was cloned or removed: both
       enables meet once the grade is repaired at its own period.
     - clock-gate enable class +0.217 ns after routing; sign-off ``slack``
       (gating checks)
   * - FG-5
     - Useful skew on loops gains nothing and costs hold, and a scan hop
       into a delayed leaf can miss hold in shift mode.
     - medium
     - No useful skew is used in either grade: the tree keeps its 0.15 ns
       bound and only the macro lead. Hold is repaired in both modes with
       the same 0.1 ns margin as the 133 MHz grade.
     - sign-off ``slack``, hold in both modes at the fast corner;
       ``make GRADE=150 scan-sim``
   * - FG-6
     - A change of the RTL for speed would leave the 133 MHz grade, its
       spares and its metal-only ECO out of date, and the mask path of
       the ECO had little setup margin.
     - high
     - No RTL change was needed, so the RTL freeze stands and the 133 MHz
       grade, its ECO (70 spares in use) and the ECO patch are unchanged;
       the rebuilt base gave the same DEF as release 1.2.
     - DEF hash of the rebuilt base; ``make signoff`` on all three
       configurations
   * - FG-7
     - Workload power at 150 MHz: holds if 27.21 mW is a sign-off figure.
       27.21 x 7.5 / 6.666 = 30.6 mW, plus 1 to 2 mW for the larger
       netlist, against 36.0 mW.
     - none
     - none needed; 27.21 mW is the sign-off's figure for release 1.2
     - sign-off ``power`` and the ``power_mw`` goal of the 150 MHz grade:
       31.3 mW on the workload at 6.666 ns (run record release13)

Review of the deep-FIFO derivative
----------------------------------

The derivative's plan (plan, section Deep-FIFO derivative) was reviewed on
the interface specification and the plan alone, before layout, by a
reviewer who had no part in the plan. The review ran no tool, so its
delays are its own estimates from the plan and the SRAM Liberty tables. It
examined the six cases asked for and gave nine findings, DF-1 to DF-9: five
faults of the plan as written, one note and three cases that hold. The
last column names the test or run that covers each; the figures there come
from the derivative's own flow and are named in run record deep.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DF-1
     - ``clenc`` from the same RTL: a parameter chooses the macro only
       through a generate scope, which would rename the base's macros
       (``u_fifo_lo.g_x.u_sram``), and a define inside the shared
       256x32 wrapper would change ``u_count`` too. A define leaking into
       the base would pass its bench unseen, since the data checks cannot
       see the depth.
     - high
     - The FIFO's generate blocks carry the instance names themselves
       (``u_fifo_lo`` and ``u_fifo_hi``, both branches of each), each
       holding ``u_sram``, so the flat names are the base's. ``u_count``
       keeps its wrapper. The define stands only in the derivative's
       design description and its grade in the Makefile. The hand-off
       views keep the cell name ``clenc``, and the integration note says
       that a chip takes one of the two blocks, never both.
     - base netlist equal byte for byte to release 1.3's; ``make
       rtl-equiv-13`` (EQUIVALENT); the depth bench, which fails on either
       configuration when asked for the other's depth
   * - DF-2
     - The 42 um FIFO channel cannot hold the skid (256 scan flops, about
       16,300 um2) with the read gates, hold cells and clock buffers under
       its 50% cap, so skid registers spill up to 350 um from their read
       pins.
     - high
     - A wider channel (70 um at 60%) with every skid register placed at
       its read pin met the read at the clock tree, but the closed channel
       then had to carry 730 nets out of its west end over 294 tracks, and
       global routing failed. The pair now stands back to back, each
       macro facing open rows (the north strip for the upper one), and
       each skid register is placed beside its read data pin before
       legalization (floorplan note, section Deep-FIFO derivative).
     - ``make GRADE=deep check`` (orientation, pins, keep-outs); read-path
       class of the derivative after the clock tree, global and detailed
       routing (run record deep)
   * - DF-3
     - The read budget is overstated. Clock-to-output with the derate is
       6.96 to 6.98 ns, not 6.90, the scan flop's setup with the
       uncertainty is about 0.43 ns, and a 0.1 ns shortfall of the lead is
       0.1 ns of slack lost.
     - medium
     - The plan's budget is corrected to these figures and to the one gate
       in front of each skid register, which leaves about +0.1 to +0.2 ns.
       The derivative is built at 133 MHz only.
     - read-path class after the clock tree and after routing, and the
       macro clock report (lead achieved at the FIFO pair)
   * - DF-4
     - Spare groups of the core grid may be moved into the FIFO channel,
       which the skid already fills.
     - medium
     - The spare stage keeps its groups out of the box that holds the FIFO
       pair, as if the pair were one macro (``spare_free_pair``). With a
       facing pair and its 70 um channel, 88 spare cells had landed in the
       channel.
     - spare stage report (``spares.rpt``) and the placed picture
   * - DF-5
     - Hold into the FIFO macros at the fast corner needs delay cells,
       because the 0.5 ns lead at the slow corner is only about 0.22 ns at
       the fast corner.
     - low
     - The hold cells find room in the open rows at each macro's pin edge.
       Each FIFO macro's clock comes from a buffer beside its pins, with a
       sharp edge.
     - ``make GRADE=deep macro-clocks``: hold on the FIFO inputs and the
       clock slew at the pins
   * - DF-6
     - FIFO full at 512 words: holds. The pointers wrap at the depth, the
       fill count tells full from empty, and a read is issued only for a
       word already written.
     - low
     - none needed
     - the depth bench's stalls placed mid-record and at frame ends, with
       at least twice the depth passing after the first back-pressure
   * - DF-7
     - Reset with the FIFO full: holds. "Stream reset" means ``rst_n``
       asserted while a stream runs, as in the testbench's resets run.
     - low
     - none needed
     - the depth bench's reset-when-full runs on both configurations
   * - DF-8
     - The taller die: holds. The longest TopMetal1 run to a chip strap is
       150 um, against 182 um in the base. The outline rule gives 285.3
       rows.
     - none
     - The rule rounds to the nearest row, as for the base (285 rows,
       52.1% starting utilization).
     - sign-off ``ir`` of the derivative
   * - DF-9
     - Cells, throughput and power: hold, with about 40 more registers and
       0.15 to 0.3 mW more.
     - none
     - none needed
     - sign-off cell count, bench figures and ``power_mw`` goal
