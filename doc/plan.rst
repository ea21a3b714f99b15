Inuvik-CLENC plan
=================

Inuvik-CLENC finds clusters in the hit stream of a 1,024 x 512 monolithic
pixel sensor and writes one variable-length record per cluster into 64-bit
words. There is one per sensor of a heavy-ion inner tracker, in the digital
periphery between the pixel matrix and the pad ring. It is one flat block,
``clenc``, on IHP SG13G2, clocked at 133 MHz (7.5 ns), with about 31,000
standard cells and eight SRAM macros. The behaviour at the ports and
registers is fixed in the interface specification; this note covers how the
block is built.

Data flow
---------

Data flows in one direction and back-pressure in the other:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Storage
   * - Input stage
     - ``clenc_input``
     - Two-entry skid buffer on the segment bus, packet decode, row and frame tracking, frame counter
     - flops
   * - Labeler
     - ``clenc_labeler``
     - 8-connected join of one 16-pixel half per cycle, tag write-back, line-buffer control, segment edge tags, row-tail bypass
     - 4 x 64x64, flops
   * - Open-cluster table
     - ``clenc_cluster_table``
     - ``CT_ENTRIES`` entries of size, seed, bounding box and sums; allocate, add, merge, close; record queue
     - flops
   * - Centroid and shape
     - ``clenc_centroid``
     - Quarter-pixel centroid by two pipelined dividers, 8-bit shape index
     - flops
   * - Code select
     - ``clenc_code_select``
     - Shape counts, frame-gap halving and costing, code choice
     - 256x32 two-port, 256x64
   * - Configuration
     - ``clenc_config``
     - Eligible bits, code-table writes, refused-write count
     - flops
   * - Packer
     - ``clenc_packer``
     - Code look-up, record build, pointer-and-shift into 64-bit words, header and trailer
     - flops
   * - Output FIFO
     - ``clenc_out_fifo``
     - 256 x 64 bits, four-word flop skid and output register
     - 2 x 256x32 two-port

The wrappers ``clenc_sram_64x64``, ``clenc_sram_2p_256x32``,
``clenc_sram_256x64``, ``clenc_clock_gate``, ``clenc_clock_mux`` and
``clenc_reset`` hold every kit cell and macro that the RTL names.

Configuration packets travel with the segments. The input stage passes them
to the labeler in stream order, they cross the join stage, and they leave the
open-cluster table in the record stream between the records of the clusters
that closed before them and those that close after them. The code select
hands them to ``clenc_config``. This keeps every write in stream order
without draining the pipeline.

Record stream
~~~~~~~~~~~~~

The open-cluster table and the back end are joined by a valid/ready stream
of tokens (``clenc_pkg::record_t``): frame start with the frame number,
cluster figures, configuration packets, and frame end with the frame number
and the dropped-hit count. A frame's tokens are its start, its clusters and
packets in stream order, and its end.

Pipeline
--------

Labeler
~~~~~~~

A segment occupies two cycles, one for each 16-pixel half. The previous
row's two words for the segment are read, one a cycle, registered at the
macro, and the segment is joined once both are in. Each half is one step of
the join stage, whatever its number of runs (up to eight). The run stage
turns the half's hit map into the runs' pixel masks and previous-row windows,
and the open-cluster table joins the whole half in one cycle (section Join
of a half).

The join of a 32-pixel segment needs 34 previous-row tags, and one row set
delivers 32 in the segment's two cycles. The first and last tag of every
segment of both row sets are therefore also kept in flops (2 sets x 32
segments x 2 tags x 8 bits = 1,024 bits), written with the word and read for
the neighbouring segments.

A word is written back about four cycles after its read. The last words
written in a row are held in flops with their addresses, and the next row's
reads take them from there by address, so they never compete with the next
row's reads for the single port. At one half a cycle about seven halves of
a row are still unwritten when the next row starts, so the tail holds eight
words for each set, and a row's first job waits only when more are
outstanding.

Commands wait in a job queue of eight slots while their words are read. A
word arrives four cycles after its job is taken, so the queue must hold
enough one-cycle jobs (empty segments and packets) ahead of a segment to
cover that latency, and four slots did not. The queue can hold jobs of up
to ten rows, so rows carry a 4-bit sequence number.

The first step of a row often borders the last half of the row before,
which is still in the step register, so its tags are not yet in the result
register. The step is loaded anyway with those columns empty, and the
labeler fills them from the result register in the next cycle, on the way
to the table. The runs are formed at the load from that half's hits, which
stand for its tags unless the table drops a run of it for want of a free
entry. The table reports the hits of its dropped runs as it takes the half,
so the columns of those hits count as empty and the step is loaded without
waiting. The second half of the segment takes its columns from the result
register as it leaves the rest register.

The head job has a register of its own, loaded from the slot behind it as
the head leaves, or from the command when the queue is empty, so the join
reads the head without the queue's multiplexer.

Set A of the line buffers holds even rows and set B odd rows, one 128-bit
word (16 tags of 8 bits) per address and 64 addresses per row. The set of
row ``r - 1`` is read while the set of row ``r`` is written. Only non-empty
segments are written, so each set has a valid bit per word, cleared with its
edge tags at the start of each row that the set receives, after any pending
write to that set. A word read with its valid bit clear is empty.

A row that is not exactly one more than the previous row of the same frame
sees an empty previous row, and every open cluster closes. Both sets' valid
bits, edge tags and bypass words are then cleared after the pending writes,
as at frame start. Without that clear, tags of closed clusters would stay
valid in the idle set and their entries could never be freed.

Open-cluster table
~~~~~~~~~~~~~~~~~~

Each entry holds size, seed, bounding box, x and y sums and its state (free,
open, alias with its target, or closed with its record waiting). A cluster
that row ``r`` did not extend closes when row ``r`` ends. A closed entry is
freed once its record is queued, an alias made in row ``r`` once row
``r + 1`` ends, and every entry at a gap or a frame end. While a closed
entry waits for room in the record queue, the labeler stalls rather than
dropping a new cluster. A new cluster is dropped only when every entry is
open or an alias. Each entry's registers sit behind their own clock gate.

Why these release times are safe: an entry that closes at the end of row
``r`` was last written in row ``r - 1``, whose set is read only by row ``r``.
An absorbed entry can still hold tags in row ``r``'s set, which row ``r + 1``
reads, so its alias must last until row ``r + 1`` ends.

Join of a half
~~~~~~~~~~~~~~

The table joins all runs of a half in one cycle and keeps the survivor rule
of the interface specification (earliest seed). The first join of this kind
resolved, grouped and chose a survivor for every run in one cycle and missed
the clock by about 3 ns. This one chooses at most one survivor a cycle. A
half whose runs merge no clusters, which is nearly every half, completes in
one cycle, and each merging run adds two.

- Runs: when a half is loaded into the step register, the labeler also
  registers, for each run ``i`` (``i`` = 0 to 7, left to right), its window
  over the previous-row columns -1 to 16, and for each pixel its run number.
  The window is the run's own columns (vertical terms) OR the columns
  ``a - 1`` and ``b + 1`` (diagonal terms), formed as separate signals. The
  labeler also registers which runs see no previous-row tag at all. The
  table ranks these new runs from the left in the join cycle, after taking
  out run 0 when the current-row neighbour joins it.
- Resolution: each of the 18 previous-row tags of the half, and the
  current-row neighbour, is looked up in the entries' targets in parallel.
  An alias always points at an open entry, so one look-up gives the open
  entry, as its tag, decoded into a one-hot vector of ``CT_ENTRIES`` bits
  for the sets. The current-row
  neighbour is the tag of pixel 15 of the previous half only when that half
  is the left neighbour in the same row, as now.
- Sets: run ``i``'s set ``S(i)`` is the OR of the resolved vectors of its
  window's columns, and of the current-row neighbour when run 0 starts at
  pixel 0. A run sees no tag exactly when its set is empty, because every
  tag of the previous row names an open entry or an alias.
- No merge: when no set holds two or more entries, the half is taken. A run
  with one entry joins it, and several runs may join the same entry; its
  tag is then the OR of the tags that its window's columns and the
  neighbour looked up, all naming that entry, so the tags do not wait for
  the sets. The
  runs with an empty set are new. Their entries are chosen from the free and
  closed entries together, the ``k``-th new run from the left taking the
  ``k``-th lowest of them, as the rule frees a closing entry at the row end.
  The ``k``-th lowest entries are formed at the start of the cycle from the
  registered entry states, off the path of the sets. When a chosen entry is
  still closed, because its record is not yet queued, the half waits. New
  runs beyond the free and closed entries are dropped and their pixels
  counted. Entries started in one half are older in seed order the lower
  their index, since their runs lie left to right.
- Merge: when a set holds two or more entries, the half is not taken. The
  set of the leftmost such run is registered. In the next cycle its survivor
  is chosen from the seed-order bits, the other entries of the set become
  aliases of it, and every target that named one of them is redirected to
  it. The half is resolved again in the cycle after. A half with ``m``
  merging runs takes ``1 + 2m`` cycles.
- Result: each pixel gets its run's entry through one 8:1 choice by its
  registered run number, and the half's tags go to the result register and
  the line buffer as before.

Processing the runs one at a time, as the interface specification states
the rule, leaves every group of entries joined through a run under the
earliest seed of the group, whatever the order of its merges. Merges free
no entry, and a run started in a half can't be reached by a later run of
the same half: it is not adjacent to it in the current row, and every
previous-row column that the two share is empty. Merging first and then
taking the half therefore gives the same entries, aliases, drops and
records as the rule. Only the tags written back may differ: where the rule
writes the tag of an entry that a later run of the half absorbs, we write
the survivor's. That alias lives until the next row ends, so the next row
resolves both to the same entry.

Figures no longer pass one port, nor does every entry add its own. The
entries are split into four banks by index (entry ``e`` in bank
``e mod 4``), and each bank has one update port that adds one entry's share
of a half per cycle. The entries themselves hold only their figure
registers behind their clock gates. Size, x sum and y sum are held at the
record widths (16, 26 and 25 bits) and saturate as they are added. Every
addend is positive, so this gives the saturated sums that the interface
specification asks for, in any order of adds.

- Issue: the half's 16 pixel tags are registered when the half is taken,
  with its row and half number. In the next cycle each bank picks the
  leftmost waiting pixel whose entry is in the bank, and takes every waiting
  pixel with that tag, so several runs of one entry make one share. The
  join takes the next half in a cycle after which no pixel of the half
  before is still waiting, so a half with no shares holds nothing up.
- Add: in the cycle after the issue each port forms the share (pixel count,
  column sum, row times count, lowest and highest column) and adds it to its
  entry. A new entry loads its first share instead.
- Moves and drains: an alias's figures are read through the one read port
  and added by the survivor's bank port in a cycle in which that port is
  free, and not while a share of the alias is waiting or being added. A
  closed entry is drained through the same port, ahead of a move, once none
  of its shares is waiting. Only the lowest closed entry is drained, and the
  others wait behind it, so records leave in entry order; a row end waits
  until no entry is closed, as before. When its last share is being added in that
  cycle, the record takes the port's result. The row end waits until no
  alias is pending, as before.

A half therefore takes one cycle unless two of its entries fall in one
bank, and then one cycle for each entry in its busiest bank. Because new
entries are taken in order of index, runs that start together, such as a
bundle of tracks, get consecutive entries and so different banks.

The loops that set the cycle are:

.. list-table::
   :header-rows: 1

   * - Loop
     - Path
   * - Take
     - step tags, 18 target look-ups, window OR, two-or-more test, take enable to the step and run registers
   * - Tags
     - step tags, 18 target look-ups, window OR of the looked-up tags or the chosen free entry, 8:1 choice per pixel, result register
   * - Merge
     - registered set, earliest seed among its entries, target redirect
   * - Allocation
     - entry states, ranks of the free and closed entries, ``k``-th lowest entries, entry states
   * - Issue
     - waiting pixel tags, leftmost pixel of each bank, pixels of the same tag, waiting bits and take enable
   * - Add
     - registered share, popcount, row times count, saturating add into the entry

A first version with adders in every entry (run record join1) met the
dense goal but took 73,961 cells, 1,230 an entry. With four bank ports the
block synthesizes to 57,407 cells.

Centroid, code select and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Centroid: quarter-pixel x and y from the sums and the size by two
  pipelined restoring dividers of 12 quotient bits, one cluster per cycle.
  The divider stages are clock-gated.
- Count increment: a read-modify-write in the two-port count macro. The add
  and write take one cycle, and the result is forwarded to every later
  cluster of the same shape whose read was issued before the write. Because
  macro inputs come from registers, the write lands four edges after its
  read, so that covers the three following clusters (shape sequences k, k, k
  and k, j, k). A read that would meet the write of its own address on the
  same edge is not issued, and the forwarded value is used, because the
  two-port macro does not resolve that collision.
- Dividers: each of the six stages after a seed stage takes one radix-4
  restoring step (a compare with n, 2n and 3n at once). Two chained radix-2
  steps a stage did not fit the cycle.
- Frame gap: the 256 counts are read, halved and written back, while the
  four candidate codes are read and each eligible code's cost is
  accumulated.
- Packer: one record per cycle. The pointer and shift update into the 64-bit
  word takes one cycle, and the word register is clock-gated.

Frame gap
~~~~~~~~~

The interface specification asks the readout for a frame gap of at least 400
cycles. No token of the next frame waits at the code select if its
frame-start token, which becomes its header, arrives once the code choice of
the frame before has ended. The gap must therefore cover the time from the
last transfer of a frame to the first token that the code select takes after
the choice, less the time that the next frame's first transfer needs to reach
the code select.

We count the cycles for two frame ends. One is the slowest of the workload
run. The other is a dense end made for this count, in which the last four rows
have a hit in every even column, so every half holds eight single-pixel runs,
and all 20 entries close at the frame end.

.. list-table::
   :header-rows: 1

   * - Part
     - Workload
     - Dense end
   * - Halves queued ahead of the last transfer, its own halves and the
       frame's last row end, one cycle per run
     - 13
     - 111
   * - Closing entries queued, one a cycle, then the frame-end token
     - 2
     - 21
   * - Record queue and the seven centroid stages
     - 8
     - 8
   * - Last count increments land (stages 1 to 3 and the write)
     - 4
     - 4
   * - Sweep over the 256 shape counts, one a cycle
     - 256
     - 256
   * - Sweep pipeline empties (read, data, value, product)
     - 5
     - 5
   * - Choice among the four candidates, one a cycle
     - 4
     - 4
   * - Ready register of the code select
     - 1
     - 1
   * - Last transfer to the first token taken after the choice
     - 293
     - 410
   * - Less the next frame's header, from the end of the gap to its
       frame-start token at the code select
     - -12
     - -12
   * - Smallest gap
     - 281
     - 398

The last five parts are the code choice, 270 cycles from the frame-end token
whatever the data. The first two depend on the data, because the frozen join
takes one cycle per run and up to ten transfers wait in the front end (two in
the input skid buffer and eight in the labeler's job queue). The next frame's
first transfer is taken one cycle after the gap, and its frame-start token
reaches the code select 11 cycles later, after the port register, the
labeler, its frame-start step, the table and the seven centroid stages.

So the 400 cycles leave 119 cycles of margin for the workload and 2 for the
dense end. An end whose last transfers also merge clusters, or hold a row end
that waits for a full table of closed entries, can need more than 400. We have
not measured such an end. The next frame is then accepted more slowly for a
while, as the interface specification allows, and no record is lost. The
front-end part must be counted again once the join takes a whole half in one
cycle.

We confirmed the limits in simulation, with the bench's frame gap set below
400:

- In the workload run the next frame's frame-start token waits at the code
  select at a gap of 280 (one cycle, at two of six frame ends) and never from
  281 on. The bench's figure is 2.232 cycles per segment at no gap, 1.814 at
  200, 1.741 at 250 and 1.726 from 280 on.
- After the dense end the token waits one cycle at a gap of 397 and not at
  398.
- When all 20 entries close at the end of rows of single runs, the smallest
  gap is 293.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Use
   * - ``u_lb_a0``, ``u_lb_a1``, ``u_lb_b0``, ``u_lb_b1``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784 x 64
     - Tag line buffers; a0 and b0 hold pixels 0 to 7 of each word, a1 and b1 pixels 8 to 15
   * - ``u_count``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 703 x 137
     - Shape counts, port A reads, port B writes
   * - ``u_codes``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784 x 119
     - Four candidate codes per shape, 16 bits each
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 703 x 137
     - Output FIFO, low and high halves of each word

The read access is about 5.2 ns at the slow corner, so every macro output
goes through at most one 2:1 mux into a register placed beside the macro,
and every macro input comes from a register. BIST inputs are tied inactive,
``A_DLY`` and ``B_DLY`` are tied to 1, and bit masks are all ones unless the
unit uses them. After reset a 256-cycle sweep clears the count macro and
writes the default code into all four candidates, and ``seg_ready`` stays
low until it is done.

Clocks, reset and test
----------------------

- ``clk`` and ``scan_clk`` enter on the south edge and meet in
  ``clenc_clock_mux``, selected by ``scan_mode``. Every flop and macro is on
  its output, in one tree with leaves of at most 8 sinks.
- Macro input hold is 0.8 to 1.0 ns at the slow corner and 0.3 to 0.4 ns at
  the fast one. The macro clock pins are taken from an earlier branch of the
  tree, about 0.5 ns ahead of their registers, which eases both that hold
  and the read path. Remaining hold is fixed with delay cells, which the
  channel sizing counts.
- Clock gates are ``sg13g2_slgcp_1`` in ``clenc_clock_gate``, with the test
  enable on ``scan_en``.
- Full scan: every flop becomes ``sg13g2_sdfrbpq_1`` after the floorplan and
  is stitched by location after global placement into 8 chains, balanced
  within one flop. ``scan_en`` gets a buffer tree.

Clock gating
~~~~~~~~~~~~

Release 1.0 draws 48.0 mW on the workload, and 30.9 mW of it is in flops.
About 5,100 flops have a free-running clock and draw about 5.5 uW each,
against about 0.5 uW behind a closed gate. Most of them are storage that
loads one slot at a time: in the workload the labeler pushes a tail word
in 36% of cycles, the output FIFO takes a word in 2.8% and the code select
sweeps in 22%. Release 1.1 puts each of these banks behind gates of its
own, with a target of 36.0 mW on both revisions.

The rules for every new gate:

- The gate is a ``clenc_clock_gate`` at the root of its bank, so the tree
  below it is gated too. Its test enable is ``scan_en``, so every gate is
  open during shift.
- The enable covers every cycle in which a flop of the bank can change,
  including each synchronous clear. A register keeps its own load
  condition inside the gated block, so an enable that is wider than needed
  costs power but never function.
- Where the exact condition arrives late (``take``, ``take_half``), the gate
  takes an earlier, wider term, because the gate sits about 0.4 ns ahead of
  its flops in the tree and its enable must settle before the gate's clock.
- Asynchronous clears reach the flops directly and need no enable. The
  data banks (``tail_word_q``, ``tail_address_q``, ``edge_first_q``,
  ``edge_last_q``, ``job_q``, the queue slots and the skid) have no
  synchronous clear. Their validity lives in separate bits, and the gate of
  the labeler's valid bits opens on the set's clear as well as on a write.
- The handshake flops (``seg_ready``, ``pk_valid``), the output register and
  the code select's choice registers (``best_cost``, ``best_candidate``,
  ``serving``) stay ungated.
- Every gate's enable has a simulation check in every bench run: the exact
  load or clear condition implies the enable.
- The step registers (``step_q``, ``step_runs_q``) stay behind their gate
  as they are. It is open in 95% of cycles, and the ECO's bypass reads
  ``step_q`` while a configuration step waits.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates x flops
     - Enable of gate (slot ``i``)
     - Duty
     - Power now
     - Saving
   * - ``u_labeler.tail_word_q``, ``tail_address_q``
     - 10 x 86 (set x word)
     - a result that can go to the tail (its sequence differs from the last
       job's, or a new row is offered), to set ``s`` at count ``i``
     - 0.8 to 12.0%
     - 4.60 mW
     - 4.0 mW
   * - ``u_labeler.edge_first_q``, ``edge_last_q``
     - 8 x 78 (set x first or last x upper or lower 16 segments)
     - ``result_valid_q`` to set ``s`` with the matching address bits
     - 3.8 to 6.2%
     - 3.32 mW
     - 2.8 mW
   * - ``u_labeler.job_q``
     - 4 x 73 (slot)
     - a command offered with room in the queue, ``job_tail == i`` (``take``
       without the row-start check)
     - 10.0 to 10.6%
     - 1.51 mW
     - 1.2 mW
   * - ``u_labeler.word_valid_q``, ``edge_first_valid_q``, ``edge_last_valid_q``
     - 2 x 128 (set)
     - a valid clearing step of set ``s`` (without ``taken``), or
       ``result_valid_q`` to set ``s``
     - 32.9%, 32.0%
     - 1.45 mW
     - 1.0 mW
   * - ``u_labeler.rest_step_q``, ``rest_row_q``, ``rest_sequence_q``
     - 1 x about 190
     - ``next_valid`` (every valid step, without the late ``load``)
     - 44.6%
     - 1.0 mW
     - 0.5 mW
   * - ``u_code_select.product``
     - 1 x 144
     - ``sweep_value``
     - 21.6%
     - 0.82 mW
     - 0.6 mW
   * - ``u_code_select.cost``
     - 1 x 176
     - ``sweep_product``, or the clear in ``DRAIN``
     - 22.0%
     - 0.97 mW
     - 0.7 mW
   * - ``u_code_select.queue_bits``, ``queue_kind``, ``queue_length``
     - 5 x 60 (slot)
     - ``stage3_valid`` with ``write_slot == i``
     - 0.7%
     - 1.46 mW
     - 1.3 mW
   * - ``u_out_fifo.skid``
     - 4 x 64 (slot)
     - ``arrive`` with ``skid_write == i``
     - 0.7%
     - 1.22 mW
     - 1.1 mW
   * - ``u_cluster_table.u_queue.slot_q``
     - 2 x 107 (slot)
     - ``push`` into slot ``i``
     - 1.8%
     - 1.07 mW
     - 1.0 mW
   * - ``u_cluster_table.older_q``
     - 1 x 190
     - a half step that can be taken and starts a new run (``take_half``
       and allocation without the late ``multiple_any`` and
       ``wait_for_entry``)
     - 7.3%
     - 1.08 mW
     - 0.9 mW

Duty is the share of clock edges at which the enable is 1 in the workload
run of the frozen RTL (commit 90caeb7); the tail, job, valid, rest and seed
order gates take the wider terms given, and their savings are estimated
from the exact terms (3.6%, 8.6%, 30%, 34% and 3.8%). The saving is the bank's power times the closed share, less
0.5 uW a flop. Together the banks should save about 15 mW in flops. The
tree below the gates, about 3,300 sinks of 8,700, should save about 4 mW of
the 12.1 mW in clock buffers, so we expect about 29 mW. The 39 gates add
about 0.1 mW.

Hazards and their checks:

- Enable setup at the slow corner, for gates at the root of a bank and for
  gates deep in the tree. Every gate's enable path is timed by the
  sign-off as a clock-gating check.
- Hold at the fast corner on the new gated leaves, and skew between gated
  and free-running branches, which the tree builder balances coarsely.
- A synchronous clear behind a closed gate: the valid bits clear when the
  next row starts, so their gate's enable includes the clear.
- The frame-gap code choice loads ``product`` and ``cost`` only in the gap.
- Scan: ``scan_en`` opens every gate in shift. The chains are stitched after
  placement as before, and the scan shift simulation runs through every
  chain.
- The ECO's ``CTRL.NO_DIAGONAL`` flop joins an existing leaf and reloads in
  every cycle. That leaf must be free-running, so the clock tree stage
  reserves its spare sink on a leaf with no gate above it, and the
  floorplan check refuses a spare or ECO leaf below a gate.
- Power is judged before routing with ``make power-estimate``: the workload
  run on the netlist of the clock tree stage, and that stage's power at the
  typical corner with the run's activity. The estimate counts wires by
  placement and gave 35.2 mW on release 1.0's layout, against 48.0 mW at
  sign-off, almost all of the difference in the flops' internal power. We
  therefore compare layouts by the estimate and take the sign-off's figure
  as 48.0 mW scaled by the change of each group.

Reset
~~~~~

There is one reset domain, ``clk``. ``rst_n`` is synchronous to ``clk``
(3.8 ns budget) and ``clenc_reset`` registers it twice. The first register
clears ``seg_ready`` and ``pk_valid`` synchronously. The second drives the
asynchronous clear of every other register, timed by recovery and removal,
one cycle later. Because the handshake flops fall one edge ahead of the
clear, neither bus completes a transfer while the logic behind it is in
reset, and ``pk_data`` never clears under a valid word. Clear-to-output arcs
are not timed by the sign-off, so this ordering is what makes reset entry
safe.

``rst_n`` must be low for at least 2 cycles. One cycle is enough for both
registers to pass the reset on, and the second cycle gives margin for the
asynchronous clear to settle before release. The memory sweep that follows
takes 256 cycles and ends the reset's effect on the ports. ``scan_mode``
holds the asynchronous clear inactive, so that shifting is not disturbed.
``scan_clk`` has no reset and shifts only.

Timing budget at the slow corner
--------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Macro read to register
     - 5.3 ns access, one mux, setup, 0.225 ns uncertainty and 5% derate leave about 1 ns
   * - Segment input to register
     - 7.5 - 3.0 - 0.225 = 4.28 ns
   * - Register to packed output
     - 7.5 - 3.4 - 0.225 = 3.88 ns
   * - Control input to register
     - 7.5 - 3.8 - 0.225 = 3.48 ns
   * - ``pk_ready`` to output register enable
     - 7.5 - 3.4 - 0.225 = 3.88 ns
   * - Register to register
     - 7.5 - 0.225, less derates and the scan mux (about 0.18 ns)

150 MHz grade
-------------

A second speed grade runs ``clk`` at 150 MHz (6.666 ns at the slow corner)
for sensors read out at a higher frame rate. It is built from the same RTL,
with the same outline, macros and their places, pins and pin order, power
grid and spare plan, so it drops into the 133 MHz grade's place on the chip.
Only the clock period changes: OCV, uncertainty, the fast-corner hold check
in both modes, the port budgets in ns, scan at 25 MHz and the clock gating
stay as they are. The throughput stays at most 2.0 cycles per non-empty
segment, so the grade carries 12.5% more segments per second, and its
workload power at the typical corner must stay within 36.0 mW.

The budget at 6.666 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Macro read to register
     - access 5.15 to 5.57 ns in the slow Liberty, up to 5.85 ns with the
       late derate, so 6.666 - 0.225 less 0.2 ns of setup leaves about
       0.4 ns for the wire, the skew and one mux. The macro clocks lead the
       registers by 0.5 ns (section Clocks, reset and test), of which OCV
       on the two branches takes up to 0.2 ns, which brings it to about
       0.7 ns
   * - Segment input to register
     - 6.666 - 3.0 - 0.225 = 3.44 ns
   * - Register to packed output, ``pk_ready`` to the output stage
     - 6.666 - 3.4 - 0.225 = 3.04 ns
   * - Control input to register
     - 6.666 - 3.8 - 0.225 = 2.64 ns
   * - Register to register
     - 6.666 - 0.225, less derates and the scan mux, about 6.0 ns
   * - Clock-gate enable
     - the register-to-register budget less the latency from the gate to
       its leaves (about 0.4 ns, section Clock gating), since the gate
       samples its enable at its own, earlier clock

We timed release 1.2's routed base at 6.666 ns with no new layout, and
sorted every failing endpoint by the register or pin that it ends on into
the loops of the join (section Join of a half), the macro reads, the count
and packer loops, the ports and the clock-gate enables
(``scripts/path_classes.py``, run record speed150):

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ns)
   * - Take
     - 242
     - -0.667
   * - Tags
     - 480
     - -0.664
   * - Allocation
     - 281
     - -0.663
   * - Add
     - 969
     - -0.644
   * - Issue
     - 16
     - -0.642
   * - Merge
     - 121
     - -0.635
   * - Clock-gate enable
     - 2
     - -0.632
   * - Count and packer
     - 134
     - -0.563
   * - Centroid divider
     - 93
     - -0.369
   * - Ports (``pk_ready``)
     - 31
     - -0.279
   * - Macro read
     - 24
     - -0.276

Every class misses by less than the 0.834 ns that the period lost, and the
worst paths are not deep logic but weak drives: a register with the least
drive loading 0.166 pF (0.97 ns), inverters of the least drive at 0.8 to
1.0 ns each. Synthesis and every repair of the 133 MHz grade stop once
7.5 ns is met, and leave such cells on paths with slack to spare. The fast
grade is therefore built by the same flow with its own constraints from
synthesis on, so that mapping, the clock-tree stage's repair and the repairs
after global and detailed routing all aim at 6.666 ns. Should a class still
miss after that, the fixes in order are the placement of its registers
(registers at the macro pins, bounds), useful skew on its leaves with hold
kept, and last a restructured loop in the RTL, which the 133 MHz grade
would then share.

Floorplan
---------

The floorplan is derived in the floorplan note. Its outline is three times
as wide as tall, at 52% starting utilization (cells with scan and macros
over the core).

- The line buffers form a column on the west edge, in two face-to-face
  pairs. Their pins are on each macro's long bottom edge, so ``MX`` macros
  face up and ``R0`` macros face down into a shared channel. Channel L
  carries pixels 0 to 7 of both sets and channel H pixels 8 to 15, so each
  channel holds its own read mux and registers.
- The count and code macros face each other in a pair on the south edge,
  with the code-select logic in their channel. The FIFO pair does the same at
  the south-east corner, under the packer and the ``pk_*`` pins. A vertical
  escape channel of at least 60 um between the two pairs carries the FIFO
  channel's nets north.
- The south pins (clocks, reset, frame strobe, scan) sit in the free stretch
  of the south edge between the line-buffer column and the count macro.
- No macro stands in the north strip, which carries both wide ports. The
  ``seg_*`` pins sit above the input stage in the north-west and the
  ``pk_*`` pins above the output registers in the north-east, each in the
  column order of the matrix periphery (the pin-order file).
- Power: Metal1 rails, TopMetal1 vertical straps over the whole core, and
  Metal5 horizontal straps over every macro crossing its Metal4 supply pins.
  Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

RTL freeze
----------

The RTL is frozen at commit 90caeb7, the clock gating of release 1.1 (section
Clock gating) on the RTL of release 1.0. The deep-FIFO derivative's RTL is
frozen at commit b1456a6, which makes the FIFO depth a parameter chosen by
the define ``CLENC_DEEP_FIFO``. Without the define that RTL is proved equal
to the freeze of 90caeb7 as release 1.3 carries it (``make rtl-equiv-13``)
and synthesizes to the same netlist, so the freeze stands for ``clenc``,
its ECO patch and the 150 MHz grade. The 150 MHz grade of release 1.3
closed with no change of the RTL (run record speed150), so that freeze
stands again for both grades at commit ceb5a1a, and the ECO patch, its
wrong copies and the edge-tag proof are unchanged. Release 1.0 froze it at commit
031118c, with the open-cluster table at 20 entries and the whole-half join
of four banked update ports. The clock gating changed no register, took the
flat synthesis from 57,311 to 56,987 cells and kept the outline, macros,
pins and power grid. The first full
synthesis, with 28 entries and a join of every run of a half in one cycle,
gave 112,415 cells and missed the clock by about 3 ns. The front end was
then rebuilt to join one run per cycle (45,831 cells, frozen at 32d03b2),
which met the workload's rate but took 7.6 cycles per segment on a dense
bundle of tracks. Of two joins of a whole half per cycle, the one with
adders in every entry took 73,961 cells (run record join1), and the one
with banked ports 56,890 (run record join2), which we adopted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
   * - Standard cells of the trial netlist
     - 56,890 cells, 8,664 flops, 868,787 um2
   * - Cells with every flop counted as its scan twin
     - 1,003,000 um2
   * - Macros
     - 583,937 um2
   * - Core at 52% and 3:1
     - 3,024.00 x 1,009.26 um
   * - Die
     - 3,044.16 x 1,031.94 um

The die is 3.14 mm2, above the 2.94 mm2 of the outline frozen with the
first RTL, because the join takes 98,000 um2 more cells.

The flat synthesis has no units, so the cells by unit come from a second
synthesis of the same RTL with the same script and settings, in which the
unit modules are kept whole and every module below a unit is flattened into
it. A report by module of a run that optimizes across the unit borders left
cells at the top level with no unit, so we keep the borders instead. Cells
are standard cells, without the eight macros. The top level holds the tie
cells and the inverters and buffers between units. The figures are from
commit 90caeb7, the clock-gated RTL of release 1.1 (``make unit-cells``,
which must be run again after every change of the RTL).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Macros
   * - Input stage
     - 864
     - 208
     - 15,885
     - 0
   * - Labeler
     - 15,545
     - 3,456
     - 275,300
     - 4
   * - Open-cluster table
     - 26,422
     - 2,886
     - 360,732
     - 0
   * - Centroid and shape
     - 4,295
     - 555
     - 63,690
     - 0
   * - Code select
     - 7,809
     - 1,054
     - 113,272
     - 2
   * - Configuration
     - 80
     - 12
     - 1,197
     - 0
   * - Packer
     - 1,375
     - 153
     - 18,541
     - 0
   * - Output FIFO
     - 1,465
     - 356
     - 27,231
     - 2
   * - Reset and clock wrappers
     - 4
     - 2
     - 127
     - 0
   * - Top level
     - 201
     - 0
     - 1,586
     - 0
   * - Sum
     - 58,060
     - 8,682
     - 877,560
     - 8
   * - Flat synthesis
     - 56,987
     - 8,682
     - 869,785
     - 8
   * - Sum less flat
     - +1,073
     - +0
     - +7,775
     - +0

The kept units add about 2% to the flat run, which shares logic across the
unit borders, and the flops are the same. The labeler and the open-cluster
table hold 72% of the cells.

Functional ECO provision
------------------------

The base revision is 8-connected. A later revision adds one ``CTRL`` bit
that removes the diagonal terms from the labeler's join. In the base the
address is reserved and the bit has no storage. Configuration tokens cross
registers of the join stage, so the new flop, its address decode and its
gating stand beside the join. The diagonal terms stay distinct signals in
the run stage. A run never has a hit in its own diagonal columns, so the
diagonal terms of every run are exactly the previous-row columns without a
hit in the half. The columns that hold a tag are one kept net in the
labeler, read by the runs' empty test and registered for the table's
look-ups, so the change masks those 18 bits at one place instead of 144
window bits. A first layout of the change through the netlist update, with
the columns masked in the run windows, needed 234 cells. Made by hand on
the kept net, it takes 63 (run record eco). The labeler region beside the line-buffer column is placed at lower
density, so that up to 150 added cells fit with at most 300 moved, and a
clock leaf beside the join keeps a free sink on one of the short scan chains.

Spare cells
-----------

Release 1.1 lays the ECO revision as a placement change: its 64 cells are
new instances, so the revision would need new masks for wells, diffusion,
poly and contacts. Release 1.2 puts spare cells into the base, so that a
later change of function, ``CTRL.NO_DIAGONAL`` first among them, is made
on Metal1 to Metal5 and Via1 to Via4 alone. The RTL stays frozen at commit
90caeb7; the spares are added by the layout and have no RTL.

Mix of a group
~~~~~~~~~~~~~~

Every group has the same mix, taken from the needs of the diagonal-join
ECO (section Functional ECO provision and run record eco), with general
gates for changes that are not known yet:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Serves in the diagonal-join ECO
   * - ``sg13g2_buf_1``
     - 3
     - taps of ``step_q`` and ``step_valid_q`` beside their registers
   * - ``sg13g2_buf_2``
     - 1
     - the fanout of a new net over 8 loads, or a long net
   * - ``sg13g2_inv_1``
     - 2
     - the two halves' enable of the diagonal terms
   * - ``sg13g2_or2_1``
     - 2
     - the keep term of an inner column (hit below or bit clear)
   * - ``sg13g2_and2_2``
     - 2
     - the mask of an inner column whose tree is not inverted, and the
       synchronous reset of the new bit
   * - ``sg13g2_nand2b_2``
     - 2
     - the mask of an inner column whose tree is inverted
   * - ``sg13g2_nor2b_2``, ``sg13g2_or2_2``
     - 1 each
     - the mask of an edge column, for either polarity of its tree
   * - ``sg13g2_nor4_1``, ``sg13g2_and4_1``
     - 1 each
     - the decode of address 0x0000 and of the configuration kind (a
       ``nor4`` with one input left on its tie serves as a ``nor3``)
   * - ``sg13g2_mux2_2``
     - 1
     - the bypass from the configuration step that waits in ``step_q``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 1 each
     - none: general gates for later changes
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold delay on the new flop's D or on a mask path
   * - ``sg13g2_antennanp``
     - 1
     - an antenna diode on a new route, joined in metal
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - the ``CTRL.NO_DIAGONAL`` register (the design's scan flop)
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6, 1
     - the ties of every input, at most 8 inputs on a tie
   * - Sum
     - 32 cells, 362.9 um2
     -

The new bit is cleared by a synchronous reset built from a spare
``and2``: the flop's D is the bypass output ANDed with the labeler's
``core_rst_n``, which ``clenc_reset`` drives from a register and which
``scan_mode`` holds inactive. The spare flop's own clear stays tied
inactive, so the new register needs no wire into the asynchronous reset
tree. The patched RTL of the ECO revision states the bit with that
synchronous reset.

Ties, dont_touch and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every input of a spare is tied: D, the logic inputs and the delay cell's
  input to a ``tielo``, the flop's ``RESET_B`` to the group's ``tiehi``.
  Outputs stay open. The diode's pin is left open, since it has no gate.
- Spare gates and ties carry dont_touch, so that repair and buffer
  removal leave them alone. The spare flops stay free of it, since a
  dont_touch flop stops the clock tree builder; repair has nothing to
  change on a flop with an open output.
- The spare flops take their clock from the net that clocks the reset
  registers, the ungated root below the clock mux, so the tree builder
  puts them on ungated leaves, and the new bit loads on every edge,
  whatever the gates do. Their scan enable is that of the other flops,
  and the stitching after global placement puts them into the chains
  like every other flop (D tied, ``SCD`` from the chain, ``Q`` to the
  next flop's ``SCD``).
- Power: a flop on a free-running leaf draws about 5.5 uW on the
  workload (run record gating), so the 46 spare flops draw about
  0.25 mW, with their share of the leaves. The gates do not switch.

Groups and places
~~~~~~~~~~~~~~~~~

The spares are added by their own layout stage after global placement,
when the drivers of the kept columns and the step registers have places,
and legalized with the rest of the cells. A group's cells start in a block
of about 40 x 23 um around its place.

- Dense groups over the labeler's region: 10 over the drivers of the
  kept columns ``next_tag_present``, at the places of the column roots
  taken two at a time (most lie at x 860 to 1,150 um, y 435 to 600 um in
  the layout of release 1.1), and 6 over the step registers, in their
  three clusters (x 830 to 970 um and y 760 to 890 um; x 1,350 um,
  y 765 um; x 1,430 um, y 875 um).
- A sparser grid of 12 groups over the rest of the labeler's region
  (3 rows by 4 columns), and a grid of 18 groups over the rest of the
  core (3 rows by 6 columns). A grid place that falls on a macro or its
  halo is moved to the nearest row clear of it.
- The stage reports the largest distance from any standard cell to the
  nearest group. With the grid pitches (about 390 x 300 um in the
  labeler, 240 x 336 um elsewhere) we expect it under 350 um.

Size: 46 groups, 1,472 cells and 16,690 um2, 1.5% of the 1,105,560 um2 of
standard cells of release 1.1. Placed utilization rises by about 0.5
points, from 55.4% to about 55.9%.

Planned use in the diagonal-join ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part of the change
     - Spares
     - Groups
     - Wire to the loads (planned)
   * - Taps of ``step_q`` bits 0 to 14 and 169 to 171 and of
       ``step_valid_q``
     - 19 ``buf_1``
     - step groups, the nearest free buffer to each register
     - under 40 um from the register
   * - Address and kind decode
     - 4 ``nor4_1``, 2 ``and4_1``, a ``nor2b_2`` for kind bits 170 and
       171, and a ``buf_2`` beside the driver of each decode net that
       crosses more than 150 um
     - step groups, each gate at the mean place of its inputs' drivers
     - the address bits grouped as they lie; a weak gate never drives a
       long wire (a ``nor4_1`` on 440 um took 1.8 ns in release 1.5)
   * - Bypass, synchronous reset, register
     - ``mux2_2``, ``and2_2``, ``sdfrbpq_1``
     - the step group nearest the decode
     - under 50 um between them
   * - Enables of the two halves
     - 2 ``inv_1``
     - a column group
     - about 500 um from the bypass to the columns, the longest new net
   * - Masks and keep terms of the 18 columns
     - 16 ``or2_1``, 16 ``and2_2`` or ``nand2b_2``, 2 ``nor2b_2`` or
       ``or2_2``
     - the column groups, the nearest free gate to each column root
     - under 40 um from the root; the column's loads as in the base
   * - Hold
     - ``dlygate4sd3_1`` as needed
     - the group of the path
     -

Nothing of the change needs a new place: any free spare of the right kind
in the labeler's region serves, the nearest first, and the change is
routed on Metal2 to Metal5 with the wiring of every other net kept as it
is. The new flop is a spare on an ungated leaf that is already in a scan
chain, so the clock tree and the chains are those of the base.

As made (run record spares), the change takes 70 spares. Six column
roots with under 0.3 ns of slack, two-input ANDs and ORs, give way to a
spare NAND or NOR of the same inputs, and the mask folds into a
``nor2b_2`` or ``nand2b_2`` with that complement on its fast input, since
a mask after the root missed setup by 0.10 ns on column 17. The edit takes
no spare whose output a clock wire crosses in the base, and the router's
session reroutes the signal nets that cross a spare output in use.

Hazards and their checks, before the flow changes:

- A long new route can break the antenna rule, and no diode can be added
  in metal alone: the spare diodes can be joined in metal, and the change
  stage counts antenna violations.
- Hold at the fast corner on the new flop's D and on the mask paths, with
  only spare cells and wiring to delay them.
- Setup at the slow corner on the mask path, from its spare group to the
  loads of the kept columns: the placement ECO of release 1.1 had
  +0.175 ns with its gates at their drivers.
- Scan shift through the spare flops in the base and through the new
  flop after the change.
- ``NO_DIAGONAL`` at 0 after the synchronous reset.
- The base-layer fill unchanged by the change; the flow draws no metal
  fill.
- The base's equivalence, structure and electrical checks with unused
  spares.

Deep-FIFO derivative
--------------------

The innermost layer's sensors share one frame builder between two sensors.
During a central heavy-ion event that builder can hold ``pk_ready`` low for
several hundred cycles, which 256 output words do not ride out. The
derivative ``clenc_deep`` doubles the output FIFO and keeps everything else
of ``clenc``: every unit, register, format and port, the 133 MHz grade's
targets and its constraints. It has no ECO revision.

Function
~~~~~~~~

- The FIFO depth is a parameter of ``clenc_out_fifo`` (``DEPTH``). The
  top sets it from one define, ``CLENC_DEEP_FIFO``, which only the
  derivative's design description gives. Without it the depth is 256 and
  the RTL builds the base exactly as before, with the same macros and
  instance names (``u_out_fifo.u_fifo_lo.u_sram`` and
  ``u_out_fifo.u_fifo_hi.u_sram``).
- With the define the FIFO holds 512 words of 64 bits in two
  ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um). The pointers
  grow to 9 bits and the fill count to 10 bits. They wrap at the depth
  like the base's, and the space limit stays four words under the depth
  for the words that the packer has in flight.
- The read side is unchanged. A read is issued only for a word already
  written, the read data goes from the macro pins through one gate into the
  four-entry skid, and the skid feeds the output register, so the FIFO
  still delivers one word per cycle with no multicycle path.
- Reset and stream reset act as in the base. The pointers and the fill
  count clear whatever the FIFO holds. The macros are not cleared, and no
  read is issued for a word that was not written after the reset.

Read timing
~~~~~~~~~~~

The 512x32 macro reads in 6.45 to 6.86 ns at the slow corner (5.15 to
5.57 ns for the 256x32), or 6.96 to 6.98 ns with the late derate at the
load of four skid inputs. One gate stands between each read data pin and
its skid register, the load mux that the synthesis builds from the skid's
load condition.

.. list-table::
   :header-rows: 1

   * - Term
     - Time (ns)
   * - Period
     - 7.50
   * - Macro clock lead over the registers
     - +0.50
   * - Clock-to-output, derated
     - -6.97
   * - Load mux in front of the skid register
     - -0.15
   * - Setup of the skid's scan flop and 225 ps uncertainty
     - -0.43
   * - Wire from the pin to the skid register, beside the macro
     - -0.05
   * - OCV on the two clock branches, after the common-path credit
     - -0.10
   * - Skid's gated clock, later than the mean register
     - +0.10 to +0.30
   * - Left
     - about +0.1 to +0.3

The budget holds only with the skid registers at the read pins and with
the full lead at the FIFO pair, so both are built into the floorplan and
the clock tree stage, and the derivative is built at 133 MHz only. The
lead that helps the read shortens the write side by the same 0.5 ns. The
write port takes its address, data and enables from registers, with at
most 0.97 ns of setup at the slow corner, so about 5 ns remain. Each macro
has a clock buffer beside its pins, fed from a tree node within the
floorplan's feed reach, and its edge is aimed 0.5 ns ahead of the mean
register arrival at the slow corner.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

- The die keeps the 133 MHz grade's width (3,044.16 um, a core of 6,300
  sites), so the derivative drops into the same periphery columns. The
  north and south pins keep their positions and order.
- The height follows the outline rule: the synthesized cells with scan
  and the eight macros at 52% starting utilization, in whole rows. With
  the two larger macros the macros take about 692,700 um2 against
  583,900, so the core grows to about 285 rows (1,077 um) and the die to
  about 1,100 um (3.35 mm2, 2.8 to 1). The floorplan note gives the figure
  from the derivative's synthesis.
- The line buffers, the count and code pair and the south pins stay where
  they are in the base. The FIFO pair moves to the north-east corner,
  under the north strip, beside the packer and the ``pk_*`` pins. Its two
  macros stand back to back: the upper one faces the north strip, where
  the output register sits under the ``pk_*`` pins, and the lower one
  faces the packer. Each macro's skid registers stand in the open rows
  along its pin edge.
- The data still flows west to east: input stage in the north-west,
  labeler beside the line buffers, table and centroid in the middle, code
  select in the pair's channel on the south edge, packer east of it, and
  the FIFO and output in the north-east.
- Channels, halos, density caps, the TopMetal1 straps, the Metal5 macro
  grids and the feed points follow the base's rules over the new height.
  The chip's straps cross the block at y = 50 + 200k um (VDD) and
  150 + 200k um (VSS), six VDD rows and five VSS rows on a 1,100 um die.
- The spare groups follow the base's spare plan over the new outline.
