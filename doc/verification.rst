Inuvik-CLENC verification
=========================

We verify ``clenc`` at its ports with one self-checking testbench,
``clenc_tb``. The bench drives the segment bus, ``frame_strobe`` and
``rst_n`` from a stimulus file, stalls ``pk_ready``, and compares every word
taken from the packed output, in order, with the words that the reference
model predicts for the same stimulus. The bench knows nothing of the design's
inside, so the same runs serve the RTL and the netlists.

Cases
-----

The stimulus and expected words of each run are generated, and committed
under ``tests/cases``::

    python3 tests/gen_cases.py            # every case
    python3 tests/gen_cases.py config     # one case

The generator writes ``NAME.stim`` and runs the reference model on it to
write ``NAME.exp``. A stimulus line is a control nibble and the 48 bits of
``seg_data``. Control bit 0 pulses ``frame_strobe`` in the first cycle in
which the transfer is offered, and bit 1 applies a reset before the transfer
is offered. Bit 2 is set only with bit 1. It pulses ``frame_strobe`` once
after the reset, at the first edge at which ``rst_n`` is high, or at the
second when bit 0 is set too, and the transfer is offered after the pulse.
The block must not count such a pulse, so the model reads a copy of the
stimulus in which bits 0 and 2 of these lines are cleared. An expected line
is a section number and a 64-bit word. The section number counts resets, so
every case opens with a reset and its words start in section 1. We
regenerate the cases after any change to the model or the generator, and
commit the two together.

Runs
----

Each run is one plusargs entry of the bench. All runs are random in their
timing only, and repeat exactly for a given seed.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - What it covers
   * - ``+test=workload +seed=1 +stall=3 +frame_gap=400``
     - ``seg_valid`` held inside frames, 400 idle cycles ahead of each first
       transfer, ``pk_ready`` 97% high
     - Seven heavy-ion frames: long thick tracks over many rows and segments,
       wide blobs, delta-ray branches and scattered single pixels. Throughput
       figure, and the activity for power
   * - ``+test=joins +seed=2 +stall=10``
     - full input rate
     - DR-1 diagonal joins across both edges of a segment in even and odd
       rows, across the half boundary, and misses two columns apart.
       Horizontal joins to the previous segment. DR-2 vertical, diagonal and
       zig-zag tracks in the last segment of each row, and rows r, r + 2,
       r + 3 with the late write of row r pending. Merges of two to four
       tracks in which a younger track holds a lower entry, so the close
       order shows which entry survived
   * - ``+test=stalls +seed=3 +gap=20 +stall=40 +long=800 +long_rate=3``
     - long ``pk_ready`` stalls
     - DR-3 stalls and bursts. DR-6 9 closes at every row change with 18
       clusters open, below the 20 entries of the table. Case (a)
   * - ``+test=frames +seed=4 +gap=30 +stall=20 +long=300``
     - gaps and stalls
     - DR-4 frames ending in row r and starting in r + 1, 511 followed by 0,
       skipped rows, empty transfers that keep a row. Case (b) one-segment and
       empty frames. A first transfer while a frame is open, body transfers
       with no frame open. Last transfers with no frame open, alone, with a
       strobe and with an empty hit map, each of which opens and ends a
       frame. Rows 104, 105, 104, 105, 60 and 61 in one frame, where each
       lower row ends the row as a skipped row does, and its hits lie next
       to the tags of the row before. Case (d) strobes while a header waits,
       strobes on body transfers and packets
   * - ``+test=config +seed=5 +gap=10 +stall=20``
     - gaps and stalls
     - DR-5 first frame with the reset code, refused writes to the serving
       candidate before, inside and after a frame, L of 0 and 13, ignored
       addresses, ``CTRL``. A full code load and ``COMMIT`` in the frame gap.
       Case (c) half-loaded candidate. ``COMMIT`` and a code write ahead of a
       last transfer, ``COMMIT`` after it. Codeword bits above L, 12-bit
       codewords, refused count saturating at 255. ``COMMIT`` writes of 0000
       and 0001 while candidate 3 is eligible and cheapest, which leave it
       eligible, so the next header shows candidate 3
   * - ``+test=table +seed=6 +stall=30 +long=400``
     - full input rate, stalls
     - Table full with four runs dropped, aliases holding entries, case (a),
       dropped-hit count saturating, and a 133,120-pixel cluster that
       saturates size and both sums (shape 254, ``xq`` 4095, ``yq`` 2047).
       128 occupancy patterns in which one to eight clusters start in one
       half beside entries held open, and a merge of every pair of entries
       with the rest of the table held, followed by a cluster that takes
       the freed entry, so that the record order shows each allocation and
       each survivor
   * - ``+test=shapes +seed=7 +stall=5``
     - full input rate
     - DR-10, five sections. Candidate 1 differs from the others only in the
       lengths of shapes k (9) and j (7), so the next header shows whether
       count k is below count j. Rows close k, k, k and k, j, k runs at one
       record per cycle. A sixth section costs three frames of 5,120
       single-pixel clusters, ten per row with the rows alternating between
       two segments, so the table holds exactly its 20 entries. Candidate 1
       differs from the default code only in a 7-bit codeword for shape 0.
       The third costing compares 71,680 for candidate 0 with 62,720 for
       candidate 1, so the header of the fourth frame shows that costs above
       16 bits are compared in full
   * - ``+test=resets +seed=8 +gap=20 +stall=30 +long=300 +stream_resets``
     - gaps and stalls, resets on a streaming output
     - Twelve sections. Resets in a frame, right after a last transfer, in a
       code load, back to back and in the frame gap. Case (e). Sections that
       open with a first transfer, a refused write, a packet, a body transfer
       and a last transfer. Two of the resets land while words leave at one
       per cycle, each some 70 cycles after the last transfer of a frame.
       The last two resets are followed by a ``frame_strobe`` pulse at the
       second and at the first edge with ``rst_n`` high, which is not
       counted, so the first frame of each section is number 0
   * - ``+test=random +seed=9 +gap=15 +stall=25 +long=200``
     - gaps and stalls
     - Random frames, packets with random lengths and masks, frames left open
       and random resets
   * - ``+test=random +seed=11``
     - full rate, no stalls
     - The same stimulus with no gap and no stall
   * - ``+test=random_dense +seed=10 +stall=50 +long=600``
     - full input rate, heavy stalls
     - Random frames three times as dense, with table pressure
   * - ``+test=dense +seed=13 +frame_gap=400``
     - ``seg_valid`` held inside frames, 400 idle cycles ahead of each first
       transfer, ``pk_ready`` always high
     - Six frames of 64 rows, one for each row length of 1, 2, 3, 4, 8 and
       32 segments, with eight parallel tracks a segment. Track ``i`` is one
       or two pixels wide and drifts by a column every two to five rows
       within columns ``4i`` to ``4i + 2`` from the frame's first segment,
       so every half holds four runs and no two tracks touch. Rows of three
       or more segments hold more tracks than the table's 20 entries, and
       the rest are dropped and counted. Dense throughput figure, from the
       slowest frame

Every reset holds ``rst_n`` low for exactly two cycles in mid-traffic. The
first reset of a run, at power-on, clears the random start state. After that,
every second reset holds ``pk_ready`` at 0 from up to six transfers ahead
until a word is waiting (case e), and offers the next transfer while
``rst_n`` is low. A transfer taken in those two edges is lost with the rest of
the traffic, so it is offered again. The other resets come right after a
transfer is taken, and offer the next transfer in the first cycle after
``rst_n`` rises. With ``+stream_resets`` every fourth reset instead holds
``pk_ready`` at 0 for 64 cycles, so that words back up in the output FIFO,
then holds it at 1 and asserts ``rst_n`` once two to five words have been
taken on successive cycles. ``pk_ready`` stays 1 through the reset edges, so
the FIFO's read side, skid and output register are all busy when the clear
arrives. The bench never judges words before the first reset has acted.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Words
     - Every word equals the next expected word of its section. Words of a
       section that a reset cuts short must be a prefix of it. The last section
       must arrive complete, and nothing may follow it for 600 cycles
   * - Held word
     - While ``pk_valid`` = 1 and ``pk_ready`` = 0, ``pk_valid`` stays 1 at
       the next edge unless ``rst_n`` was low at that edge, and ``pk_data``
       holds for as long as ``pk_valid`` stays 1. The reset clears
       ``pk_data`` just after the edge at which ``pk_valid`` falls, so both
       are seen to change together
   * - Idle data
     - While ``pk_valid`` = 0, ``pk_data`` keeps the last word sent, except at
       the reset, which clears it. A copy of the RTL whose output register
       loads on every free cycle fails this check in every run
   * - Reset
     - At the second edge after ``rst_n`` is sampled low, and while it stays
       low, ``seg_ready`` and ``pk_valid`` are 0, so nothing is taken
   * - Ready after reset
     - ``seg_ready`` is seen high within 271 edges of the first edge with
       ``rst_n`` high (it rises within 270 cycles)
   * - Quiet after reset
     - No word is offered after a reset before the first transfer is taken
   * - Known outputs
     - ``seg_ready`` and ``pk_valid`` are never X after the first reset
   * - Burst
     - After a ``pk_ready`` stall of at least 320 cycles, during which the
       bench offered a transfer that was refused for at least 300 cycles,
       ``pk_ready`` is held high and at least two words must come on
       successive cycles
   * - Outputs registered
     - ``seg_ready``, ``pk_valid`` and ``pk_data`` change only at the rising
       edge of ``clk``, so none of them follows an input
   * - Transfers
     - Every stimulus line is taken, and the bench itself keeps ``seg_data``
       stable under an offered transfer. Idle cycles carry random
       ``seg_data``, so a transfer taken without ``seg_valid`` shows in the
       words
   * - Watchdog
     - No transfer on either bus for 3,000 cycles plus twice the longest
       stall, or more than 400,000 cycles in all, fails the run

The bench samples the outputs at the falling edge of ``clk`` and drives its
inputs there, so every check at the rising edge sees exactly what the design
samples, in every simulator and on netlists without delays.

Scan and reset simulations
--------------------------

Short simulations of our own cover what the bench and sign-off do not:
shifting through the scan chains of the final netlist, the reset from an
unknown start, the bench from random register values, the rate of every row
length and position against the Throughput section of the interface
specification, and scan shifts in the middle of traffic. The block is flat, so there is no timing across a hierarchy
to check with a script of our own. The simulator commands are in ``tools/``.

The scan run takes the newest of ``final.v`` and the stage databases from scan
stitching on. It first checks the chain report against the netlist: every scan
flop on exactly one chain, no register without scan, the chains balanced
within one flop and one chain for each bit of ``scan_in``. The simulation then
holds ``scan_mode`` and ``scan_en`` at 1, ``clk`` still and ``rst_n`` low, and
shifts random bits into every chain at 40 ns. A chain passes when
``scan_out`` repeats its input, with every bit known, after exactly the
number of cycles that the report gives for it.

The reset run starts the RTL from an unknown state with every input known,
holds ``rst_n`` low for 2 cycles, and sends two frames with output stalls.
From the second reset edge on, ``seg_ready``, ``pk_valid``, ``scan_out`` and
``pk_data`` (while ``pk_valid`` is 1) must never be X or Z. The run also fails
when the outputs were known before reset, since the check would then prove
nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
   * - ``scan-sim``
     - every chain returns the pattern after its reported length
   * - ``scan-sim-fault``
     - a copy with two scan inputs of chain 3 swapped, and one with a flop of
       chain 3 fed from itself, each fail on chain 3 alone
   * - ``reset-sim``
     - no control output is unknown, and at least four words are taken
   * - ``reset-sim-fault``
     - the RTL with ``tests/faults/out_fifo_skid_reset.patch`` applied reports
       an unknown ``pk_valid``
   * - ``random-start-sim``
     - the ``resets`` run passes from three random start states (seeds 1, 2
       and 3), with no assertion fired
   * - ``random-start-sim-fault``
     - the same RTL fault fails the bench on every seed (1,268, 1,263 and
       1,268 errors)
   * - ``reset-sim-eco``, ``random-start-sim-eco``
     - ``reset-sim`` and ``random-start-sim`` on the ECO revision's patched
       copy (``build/eco/src``), the second with the copy's bench and cases
   * - ``open-gates-sim``
     - every bench run passes with the 49 clock gates of the kinds that
       release 1.1 added held open (each gate's output forced to its clock),
       as the plan's rule for those gates asks (plan, section Clock gating);
       with the other 47 held open instead (the kinds of release 1.0 and
       the head register's gate, which load only when their registers
       change), the ``joins`` run must fail, and fails with 263 errors
   * - ``throughput-sim``
     - with ``pk_ready`` high and ``seg_valid`` held through each frame,
       every frame takes at most its budget (2 cycles for a segment with
       hits in both halves, 1 for any other transfer) plus 4 cycles for the
       first row. Frames: rows of 1, 2, 3, 4, 8 and 32 segments (the last
       also with four runs a half, dropping most of them), rows at segment
       31, one half only, tracks that cross the half border, five empty
       transfers after each segment, and six random frames of fixed tracks
       with 0 to 5 empty transfers between segments. One frame of 80 rows
       drops four runs of the half that borders each odd row's first half
       (segments 0 to 2 with four runs a half on even rows, segment 2 on odd
       rows); it is held to the same frame without those upper halves
       (751 cycles) plus their own 80 cycles, and release 1.5's RTL takes
       867 cycles there (829 now)
   * - ``throughput-sim-fault``
     - the RTL with ``tests/faults/throughput_jobs4.patch`` (four job slots)
       misses the budget behind the empty transfers (7.958 against 7)
   * - ``shift-checks-sim``
     - 40 shifts of 50 to 350 ``scan_clk`` cycles in the middle of traffic,
       with the functional inputs moving in 18, each followed by a reset of 2
       to 5 cycles, fire no assertion of the design, and a known frame gives
       the same words after every reset
   * - ``shift-checks-sim-fault``
     - with ``tests/faults/shift_checks_live.patch`` (the labeler's checks
       live in shift) an assertion fires
   * - ``throughput-sim-eco``, ``shift-checks-sim-eco``
     - the same two benches on the ECO revision's patched copy; the
       derivative's own checks run both on its RTL
   * - ``column-cones``
     - every untagged bit of the labeler's runs register reads the
       previous-row columns only through the 18 column nets that the ECO
       revision masks, on the routed base, which keeps those nets through
       every repair; it fails on release 1.6's base (runs 0 and 1), whose
       repairs rebuilt the logic of two runs past them
   * - ``fill-timing``
     - setup at the slow corner with the fill on every delivered layout,
       with the wires' capacitance raised by the 12% allowance and with the
       drawn fill floating (``make fill-allowance``, ``make
       fill-allowance-eco`` and ``make fill-float``); a negative slack or a
       missing figure fails, and ``fill-timing-fault`` must refuse a log
       with a negative slack
   * - ``equiv-final``
     - the routed netlist of the base, with its clock tree, repairs and
       fill, is proved equal to the RTL (scan held off, from a reset); the
       sign-off's own comparison of that netlist rests 8 of 28,406 points
       on random cycles (run record release11)

The random-start run is the bench's ``resets`` run (``+test=resets +seed=8
+gap=20 +stall=30 +long=300 +stream_resets``) with every register of the
design drawn at random in two states. The power-on reset must clear them
before the first word is compared. The design's assertions wait until the
internal reset has been applied once, because the reset register itself can
start released, and they wait again after a scan shift, which leaves any
contents, and the outputs are undefined until the second edge at
which ``rst_n`` is sampled low (interface specification, section Reset). The assertions of the earlier RTL, which
checked from the first edge with the internal reset high, fired on all five
seeds that we tried (cluster table, lines 850 to 866). The guard and its flag
lie outside synthesis, and the synthesized netlist kept its hash
(``0e98f925...``, the same as at release 1.0's ``make signoff``).

All runs are without delays. Shift timing belongs to sign-off's shift mode,
and the capture cycle is not simulated.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - Case read from ``NAME.stim`` and ``NAME.exp``
   * - ``+cases=DIR``
     - ``tests/cases``
     - Folder of the case files
   * - ``+seed=N``
     - 1
     - Seed of the gaps and stalls
   * - ``+gap=P``
     - 0
     - Percent chance of an idle gap of 1 to ``gap_max`` (6) cycles before an
       offer
   * - ``+stall=P``
     - 0
     - Percent chance of ``pk_ready`` = 0 in a cycle
   * - ``+long=N``
     - 0
     - Longest ``pk_ready`` stall, drawn from N/2 to N cycles and followed by
       16 cycles of ``pk_ready`` = 1
   * - ``+long_rate=N``
     - 2
     - Long stalls per thousand cycles
   * - ``+max_cycles=N``
     - 400000
     - Watchdog
   * - ``+period_ns=T``
     - 7.5
     - ``clk`` period. ``scan_clk`` runs at 40 ns with scan held off
   * - ``+frame_gap=N``
     - 0
     - Idle cycles ahead of every first transfer
   * - ``+stream_resets``
     - off
     - Every fourth reset lands on a full-rate output stream
   * - ``+trace``
     - off
     - Prints every word taken, with its section, for decoding

Figures
-------

The workload run prints ``FIGURE cycles_per_segment N``: the cycles from the
acceptance of each frame's first transfer to the acceptance of its last,
summed over the frames, divided by their non-empty segments. The dense run
prints ``FIGURE cycles_per_segment_dense N``, the same ratio for its slowest
frame. The specification requires at most 2.0 for both, whatever the number
of runs in a half. Neither figure decides whether its run passes. Every run also prints
the longest wait for ``seg_ready`` after a reset, and the runs with long
stalls print how many bursts were checked and the fewest words seen in one.

The generator refuses a dense stimulus in which a transfer has no hits, a
half with hits holds fewer than four runs, or a row of a frame holds other
segments than the frame's length from its first segment.

Status
------

On the RTL of release 1.7 every run passes in Verilator, as the sign-off
runs them, on the base, the ECO revision's patched copy and the
derivative, and on the routed netlists of all four configurations, the ECO
revision's included (sign-off of release 1.7, run record release17). The
simulator ran the dense and table runs and the random-start runs of the
resets run. The twelve runs cover 99.1% of the RTL's lines and 97.4% of
its branches. The workload run measures 1.313 cycles per segment and the
dense run 1.996 for its slowest frame, both within the 2.0 that the specification requires.

The labeler's presence look-up that followed release 1.7 (commit 31da00c)
has been run through the sign-off's bench (16 of 16 runs), ``make
throughput-sim``, ``make random-start-sim`` and the ECO revision's 24
gate-level runs on a work-tree layout, and proved equal to release 1.7's
RTL at the ports; its coverage and mutants wait for the next whole
sign-off.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. The
table gives the draw on the whole-half join with the twelve runs above,
before and after the two sections that were added to the ``table`` case.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Caught before
     - Caught now
   * - All modules
     - 26 of 30
     - 24
     - 26
   * - Control logic
     - 14 of 20
     - 18
     - 19

Both draws now meet their bars. Three survivors of the earlier count sit in
the allocation and merge logic of the cluster table, and the ``table`` run
now catches each of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Errors in ``table``
   * - 21 ``rtl/clenc_cluster_table.sv:261: u_cluster_table.kth[19] stuck at
       0``
     - 5
   * - 24 ``rtl/clenc_cluster_table.sv:257: bit 0 of '$countones(candidates
       & E'((64'd1 << e) - 1))' stuck at 0 in '$countones(candidates &
       E'((64'd1 << e) - 1))', in the logic of u_cluster_table.position
       (Yosys's $add, pin B, bit 0 of 2)``
     - 3,953
   * - 98 ``rtl/clenc_cluster_table.sv:778: u_cluster_table.take_half stuck
       at 0 as the condition of 'for (int i = 0; i < E; i++) begin', in the
       logic of u_cluster_table.older_q``
     - 2

Mutant 21 clears ``kth[7][19]``, so the eighth new run of a half can never
take entry 19. That run needs exactly seven free or closed entries below 19,
which no earlier case gave. Mutant 24 ranks entry 18 one place too low when
exactly one of entries 2 and 3 is free or closed, because it drops bit 0 of
their sum. It shows only when the half starts enough runs to reach entry 18.
Mutant 98 is, in the netlist, the enable of one flop, ``older_q[18][19]``,
which then stays at its reset value. Entry 19 then always counts as older
than entry 18, so a merge of the two keeps 19 where the seed order keeps 18.
No other entry lies between them, so the close order of the merged cluster
does not change. Only a later allocation into the freed alias shows it.

The two sections are:

- Occupancy, 128 patterns of four rows in one frame. The first row starts
  up to 20 singles and the second keeps a chosen set of them open. The third
  row starts one to eight clusters in one half, away from every other hit,
  and they take the lowest entries that are not held. A skipped row then
  closes everything, so the close order and the dropped-hit count show the
  entry of each new cluster. The patterns are every count of held entries
  from entry 0 up, with as many new clusters as fit, eight patterns with
  entry 18 or 19 free behind scattered free entries, and random sets.
- Pair merges, all 190 pairs of entries in three frames. Tracks hold every
  other entry, two clusters start in the pair in one half, and a bar merges
  them two rows later. The left cluster has the earlier seed and must
  survive. Once the alias is freed a new cluster takes the other entry, so
  the close order at the end of the pattern shows which entry survived.

We also ran the ``table`` case against copies of the cluster table with the
same kinds of fault at every other place: each ``kth`` bit stuck at 0 (132),
bit 0 of each pair sum in the rank of each entry (90) and each ``older_q``
flop held at reset (190). The ``table`` run catches all 412. With its
earlier stimulus it caught 30, 6 and 0 of them. The run now takes about
0.5 s in Verilator.

The survivors are listed below with their lines from ``mutants.csv``,
where each has the verdict ``survived``. We analysed 4, 8, 25 and 28 again
on the frozen RTL. Each was also built as a mutated copy of the RTL and run
through the twelve runs in the simulator, and every copy passes them all. A
second copy of the RTL carries counters at the four mutated places, so that
each run shows how often it reaches them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 4 ``rtl/clenc_out_fifo.sv:76: u_out_fifo.read_enable is never reset``
     - open, the extra read is replaced before use
   * - 8 ``rtl/clenc_sram_2p_256x32.sv:14:
       u_cluster_table.g_entry[0].u_entry.u_gate.clk inverted at pin B_CLK of
       u_out_fifo.u_fifo_hi.u_sram`` (the net is the core clock)
     - open, the FIFO never holds the 255 words that a meeting needs
   * - 25 ``rtl/clenc_labeler.sv:632: 'result_set_q == s[0]' stuck at 1 in
       'result_valid_q & (result_set_q == s[0])', in the logic of
       u_labeler.edge_first_valid_q``
     - open, shows only with segments out of order
   * - 28 ``rtl/clenc_code_select.sv:213: u_code_select.count_write_data[26]
       stuck at 0 in 'count_forward = count_write_data;', in the logic of
       u_code_select.count_forward (Yosys's $mux, pin B, bit 26 of 32)``
     - open, needs 2^26 records of one shape, more than the bench's files hold
   * - 106 (control) ``rtl/clenc_code_select.sv:122:
       u_code_select.queue_token stuck at 1 as the condition of 'end else if
       (queue_token) begin', in the logic of u_code_select.stage1_kind``
     - open, no output reads the kind of an empty stage

Mutant 4 removes the reset from ``read_enable`` of the output FIFO. The
clear takes effect just after an edge at which ``read_enable`` loads
``issue`` as usual, and only the RTL then clears it. The mutant keeps it for
one cycle, so when a read was issued at that edge the memories read address
255 (the cleared ``read_address``) at the next one. The FIFO is empty during
the clear, so ``read_enable`` then loads 0, and a reset of two cycles always
covers that edge. ``arrive`` and the skid stay cleared, so the data read is
never taken. After the release every arrival follows a read of its own,
which has replaced that data. The counters found ``issue`` at 1 at the edge
ahead of the clear at 2 of the 6 resets of the ``shapes`` run and at none in
the other runs. The mutated copy passes the ``shapes`` run, and the
``resets`` run from three random start states as well. No input can change
an output.

Mutant 8 clocks the write port of the upper FIFO memory on the falling edge.
The port's inputs come from flops of the rising edge, so every word lands at
its address half a cycle early. A read sees the difference only when it
falls on the edge at which its own address is written, which needs 255 words
in the FIFO. The packer starts a word only while ``in_space`` is 1, that is
with at most 252 words in the FIFO, and the word is written two edges later.
At most two words are therefore in flight, and the FIFO holds 254 words at
most. The counters saw 254 words in the ``stalls`` and ``table`` runs, and
no read that met a write to its own address in any run. No input can change
an output.

Mutant 25 marks the tag of a segment's first pixel valid in both row sets,
where only the set of its own row receives the tag. The extra mark lands in
the set that the current row reads, at a segment that the row has already
passed, and the tag under it is stale. A row that is not adjacent to the
row before it sees an empty previous row and reads no edge tag. Of the
others, the current row reads the set until its last step, and the row
after next reads it once the next row has started. The first step of the
next row clears the set, and a clear that meets a mark on one edge wins. A
main step that would read the set at the edge of that clear reads it as
empty, but for the half that the clearing step joins. The mark is therefore read only
when a row goes back to a lower segment, and the interface specification
(section Frames) leaves the records of such a stream unspecified. In the
twelve runs the mark landed 8 to 2,805 times a run and was never read.

For example, in one frame row 10 hits column 160, row 11 columns 161 to 176
and row 12 column 177. Row 13 then sends segment 5 with hits in both halves,
one ``CTRL`` packet, and segment 4 with a hit at column 159. The mutated copy
joins that hit to the stale tag of the track at column 160 and the run fails
with 5 errors, while the RTL matches the model. Without the packet both
pass, because the whole-half join loads the step of segment 4 before the
mark lands. We keep no case that compares such records word for word.

Mutant 28 clears bit 26 of the count that the code select forwards from
stage 3 to a cluster of the same shape in stage 1 (shape sequence k, j, k).
The bit is set only when one shape reaches a count of 2^26 (67,108,864).
Every frame end halves the counts, so this needs more than 2^25 records of
one shape in one frame and at least 2^26 in all. The specification allows
such a stream, but the bench reads at most 65,536 stimulus lines and
65,536 expected words, while 2^26 records of at least 40 bits fill about
42 million words. At one record per cycle the run would also take about
8 minutes in Verilator, which ran the ``shapes`` run at about 140,000 cycles
per second in sign-off, against 40 s for all runs together. The largest
count written in the twelve runs is 8,960, and none of the 14,324 forwards
from stage 3 in the ``shapes`` run had bit 26 set.

The clock-gated RTL of release 1.1 moved the draw. Survivors 3, 8 and 27
of its draw are 4, 8 and 28 above, with the same lines, and two are new
(run record gating): 4, ``result_address_q[5]`` stuck at 1 in the load
condition of an upper-range edge tag, which the range's gate already
decides on that bit, and 28, ``job_q`` never reset, whose slots are written
before every read. Neither changes an output with ``scan_en`` at 0, so both
revisions catch 25 of 30, one short of the bar, and the shortfall stands in
``signoff/pending``. The control draw is unchanged at 19 of 20, with
mutant 106 now numbered 111.

The sign-off sets aside a mutant that shows only while a clock gate's test
enable is up, where the scan ports are held at 0, but its analysis of
mutant 4 runs out of its time on this block, with ``patience`` at 1 and at
16 alike and again with sign-off 1.6d (run record edge_tag), and the mutant
stays a survivor. The row in ``signoff/pending``
therefore starts with ``tool:``, and our own proof stands in
(``make edge-tag-proof``, and ``make edge-tag-proof-eco`` on the ECO's
patched copy; ``scripts/edge_tag_proof.py``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Property
     - Must end
   * - ``function``
     - At every rising edge that an upper-range first-tag gate passes, with
       the reset released and the test enable at 0, the load condition of
       each of its 16 tags equals the mutated one (bit 5 held at 1)
     - proved
   * - ``test_en``
     - The same with the test enable free
     - failed
   * - ``lower``
     - The same mutated condition on the lower range, test enable at 0
     - failed
   * - ``reach``
     - A load of each of the 32 upper-range first tags, test enable at 0
     - reached

Each variant is a copy of the labeler's RTL with the property added after
the tags' load, taken alone: every input and the line buffers' read data
are free, from any start state, and the clock gate is a latch open while the
clock is low, as the kit's cell is. The first variant is proved by PDR; the
second and third fail at their first step, which shows the property
discriminates, and the fourth shows that the proof is not empty. A flop
that loads only at those edges then takes the same value under both
conditions, so the mutant changes no register and no output in function
mode. The 32 flops of the draw's line each carry the property, so the proof
holds for whichever of them the mutant names. With mutant 4 set aside, 25 of
the other 29 are caught (86%, where the sign-off's bar is 85%); the mutant
that would be drawn in its place is not known, so the item stays open.
No bench run can catch the mutant either: with every gate held open by its
test enable the bench fails without any mutant, since the cluster
table's entries, gated since release 1.0, load at every edge that their gate
passes (run record edge_tag). With only the 39 gates of release 1.1 held
open (``open-gates-sim``), the twelve runs pass on the RTL and also on the
mutated copy: the mutant then writes a lower segment's first pixel into the
upper tag 16 segments on, which a row whose segments come in order has not
written yet (its valid bit is clear), and the row writes it again before it
is read.

An equivalence proof of the whole block with the mutated RTL did not serve
in its place: the mutated synthesis against the RTL was still searching
after 600 s, and a copy mutated on the lower range, which is wrong, ended
without a verdict, while the same job on the unmutated synthesis proved
equivalence within the two and a half minutes that synthesis and proof took
together (run record edge_tag).

Mutant 28 has no such proof. A comparison of two copies of the labeler
alone, the design's and one whose ``job_q`` has no reset, from a reset, with
the line buffers' read data shared, fails in the first cycles after the reset:
the labeler's ``step`` payload differs while ``step_valid`` is 0, before
the slot is written. Whether the cluster table ever reads that payload was not
proved; the twelve runs pass on the mutated copy. Two more probes ran on a
copy of the RTL of commit 204b9e4 with that reset taken out (the copy is
not kept): ``make random-start-sim`` passed on all three seeds, so the
resets run passes with ``job_q`` holding random values from time 0 and
keeping its jobs across every reset of the stream, and ``make
open-gates-sim`` passed as on the RTL, the run with release 1.0's gates
open failing as it must. Neither is a proof.

Mutant 106 loads ``stage1_kind`` in every cycle instead of only with a
token. The kind of each stage is read only while that stage is valid
(``stage1_cluster`` and its copies, and the write into the output queue),
and a valid stage 1 always holds the kind loaded with its token. Stage 2
copies it at the edge after the load, which is the first edge at which the
mutant can change it. We found no input that changes an output, so no test
was added.

Release 1.6's RTL gives a new draw, which meets its bar on every
configuration: 26 of 30 over all modules (86.7%) and every control mutant,
but on the ECO revision's copy 19 of 20 (survivor 111, the load condition
of ``edge_last_q`` inverted, as in release 1.5). The survivors are
those of release 1.5 under new numbers: 4 (``u_out_fifo.read_enable``
never reset, reloaded from ``issue`` before any read), 12 and 31 (bits 23
and 26 of the count macro's write data, which need 2^23 records of one
shape) and 23 (``result_address_q[5]`` stuck at 1 in an upper-range edge
tag's load condition, the survivor that ``make edge-tag-proof`` shows
inert in function mode). No test catches these.

Output depth
------------

``tests/clenc_depth_tb.sv`` shows the output FIFO's depth on both
configurations, as an extra bench of ``clenc``, ``clenc_150`` and
``clenc_deep`` and as ``make depth-sim``. It feeds a generated stream of
6,671 words (``tests/depth/gen_depth.py``, from the reference model, with
its expected words, the words due after each transfer and a mark of each
word's kind), offers a transfer only while ``seg_ready`` is high, and
holds ``pk_ready`` low until the input has been refused for 600 cycles.
It then drains with no further input and counts the words held.

- Every word must come out in order and equal to the model's, and no word
  may come out before the input that completes it.
- Every stall must hold at least the depth given by ``+depth`` (256 or
  512), with the words that the packer and the record queue still owe.
- Stalls start after a chosen word, in the middle of a record or at a
  frame end, and each kind must occur.
- At least twice the depth must pass after the first back-pressure, so the
  pointers wrap.
- With ``+reset_full`` the block is reset twice with the FIFO full, once
  with ``pk_ready`` low and once high, and the outputs, the start-up sweep
  (``seg_ready`` rises 259 edges after the release) and a fresh stream are
  checked.

``FIGURE words_held_at_backpressure`` gives the fewest words held over the
stalls of the bench's own stream: 307 on the base and 563 on the
derivative (``make depth-sim``, both runs of each). The sign-off does not
take this figure from an extra bench, so the derivative's goal on it
stands in ``signoff/pending``. ``make depth-sim-fault`` runs nine cases
that must each fail on their own check, among them each configuration asked
for twice its depth and two patched copies of the RTL (a ``pk_valid`` that
survives the reset, a start-up sweep cut short). The count includes the
words in flight before the FIFO, so a FIFO short of its depth by less than
about 35 words would still pass, and the bench cannot see where the packer
stops.

Known limits
------------

- The burst check assumes that the output FIFO and output register hold at
  least two words, and it is armed only where the input was refused for
  300 cycles, longer than the frame gap computation. A design with deeper
  input buffering arms it less often.
- The DR-10 candidate codes are loaded partially, so they are not prefix-free.
  The block does not check this, and the words are compared bit for bit.
- The frame counter does not wrap in any run, and no record count or shape
  count saturates. Shape counts reach about 9,000 and costs about 72,000,
  so the upper bits of both are not exercised.

Diagonal-join disable (ECO revision)
------------------------------------

The ECO revision adds ``NO_DIAGONAL``, bit 0 of ``CTRL`` (interface
specification, section Diagonal-join disable). The frozen RTL, model, bench
and cases stay as they are. The changes are patches in ``eco/``, which make
applies to a copy of the committed tree in ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco/rtl.patch``
     - One flop in the labeler, ``no_diagonal_q``, cleared with the
       labeler's reset at the clock edge and loaded from data bit 0 of a
       ``CTRL`` packet, and a mask on the previous-row
       columns that count for the join: while the bit is set, a column
       without a hit in the half drops its tag. Those columns are exactly the
       diagonal terms of every run, and the runs' untagged bits and the table
       both read the masked columns
   * - ``eco/model.patch``
     - The model keeps the bit in stream order and, while it is set, leaves
       the previous-row columns ``a - 1`` and ``b + 1`` out of a run's
       neighbours
   * - ``eco/tests.patch``
     - The ``diagonal`` case, model tests of the bit, a second frame in the
       ``config`` case, and the copy's list of runs

The make targets are in ``eco/eco.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco-src``
     - Takes ``rtl/``, ``model/``, ``tests/``, ``tb/`` and ``design.json``
       from the commit ``ECO_BASE`` (default ``HEAD``), applies the patches,
       writes every case again through the patched model, and points the
       copy's design description at the copy
   * - ``eco-model``
     - The model tests of the copy
   * - ``eco-bench``
     - Every run of the copy, and two more, on the ECO RTL.
       ``ECO_REVISION=base`` runs the same cases on the base RTL
   * - ``eco-signoff-bench``
     - The sign-off's bench and coverage groups on the copy
   * - ``eco-rtl-patch``
     - Writes ``eco/rtl.patch`` again from the copy's RTL, after the patch
       has been fitted by hand to a changed join

``make eco-check`` runs ``eco-bench`` ahead of its checks of the ECO
layout, so it fails when the patched RTL does not give the words of the
copy's cases. With ``ECO_FAULT=eco/faults/NAME.patch`` that patch is applied
after the ECO's own, and the copy, its bench runs, its synthesis and its
equivalence jobs go to ``build/eco/faults/NAME``. ``eco-bench``,
``eco-synth``, ``eco-equiv`` and ``eco-check`` then run on the wrong copy,
while the layout stays the ECO layout made on the routed base.

Write timing
~~~~~~~~~~~~

The windows and untagged bits of a half are formed as its step is loaded
and are registered with it. While the configuration step waits in the step
register, the bit is taken from that step through a bypass, so the step
loaded next sees the new value, and the register holds it from then on.
Every step after the packet is loaded while the packet is in the step
register or later, and every step ahead of it was loaded before. The two
``diagonal`` runs pass on this RTL, and all six runs that write ``CTRL``
differ from the base revision's words.

Seven copies of the ECO RTL are wrong on purpose. Each is a patch in
``eco/faults/``, applied after ``eco/rtl.patch``.

.. list-table::
   :header-rows: 1

   * - Patch
     - What is wrong
   * - ``no_bypass``
     - The mask reads the register alone. The register takes the bit at the
       first edge with the packet in the step register, which also loads the
       next step when the packet is taken at once, so that step sees the old
       value
   * - ``head_job``
     - The bit is taken from a ``CTRL`` job at the head of the job queue.
       A step loaded from the rest register while the packet waits there
       (the second half of the segment before it) sees the new value one
       step early
   * - ``address_any``
     - Every configuration packet writes the bit
   * - ``address_bit13``
     - Address bit 13 is not decoded, so a write to 0x2000 writes the bit
   * - ``data_byte``
     - Any of data bits 7:0 sets the flop
   * - ``reset_one``
     - The flop resets to 1
   * - ``table_unmasked``
     - The runs' untagged bits read the masked columns, and the table reads
       the unmasked ones

``make eco-equiv`` and ``make eco-check`` refuse every one of them (run
record eco for release 1.1's layout, run record spares for the metal-only
layout of release 1.2).

ECO layout checks
~~~~~~~~~~~~~~~~~

The sign-off's frozen check judges that the ECO revision keeps the base's
cells, places, fill, ports, pins, clock tree and the grid's TopMetal1 and
TopVia1. ``scripts/check_eco.py`` (``make eco-check-changes``) checks what
it cannot judge: every spare in use lies in the labeler's region, the one
spare flop whose D left its tie keeps the base's clock, scan input and scan
enable, sits on a leaf with no clock gate above it and is in a chain of
the base's chain report, and the Metal5 supply straps are the base's.
``make eco-check-fault`` writes three broken copies of the ECO DEF
(``scripts/eco_fault_defs.py``) and passes only when the check refuses
each on its own item: a spare of the core grid in use in place of the
bypass mux, the register moved onto a leaf of the step gate, and a Metal5
strap moved by one track.

Cases
~~~~~

The copy keeps every base case. Eight of them (``workload``, ``joins``,
``stalls``, ``frames``, ``table``, ``shapes``, ``resets``, ``dense``) never
set bit 0 of ``CTRL``, and their stimulus and expected words are the same as
the base's. The base ``config`` case sets the bit ahead of a frame with two
corner pairs, which now split, and the copy then clears it and sends the
pairs again. ``random`` and ``random_dense`` write random data to ``CTRL``,
so their expected words change wherever bit 0 is set while hits touch at a
corner.

The ``diagonal`` case has two sections:

- After reset, with no write, corner pairs join.
- With the bit set between frames, corner pairs stay apart. The upper hit
  lies up-left and up-right of the lower one, in even and odd rows (both
  line-buffer sets), across the half boundary (pixels 15 and 16), across
  segment boundaries, inside each half, at columns 0 and 1023 and in the
  last segment of the row.
- Vertical and horizontal pairs at the same places, lines of 30 hits down
  columns 31 and 1023, and a full row join as before.
- Staircases with and without a second pixel in each row, corners with an
  orthogonal path, two columns that touch at one corner and are joined by a
  bar five rows down or are not, a checkerboard with six runs in a half, and
  runs that touch the run above at its corners.
- Writes to ``COMMIT``, 0x0002 and 0x2000 with data bit 0 clear leave the
  bit set. ``CTRL`` data 0xFFFFFFFE acts as 0 and 3 as 1.
- Inside a frame, packets between two segments of one row, between rows,
  after an empty transfer, right after a first transfer and right before a
  last one, with a corner in the segment just before and just after each
  packet. The corner after the packet lies in the first run of that
  segment's first step, in the first half or, with the first half empty, in
  the second.
- A packet right after a last transfer, and frames back to back with no
  packet between them.
- In the second section the reset has cleared the bit, so the corners join
  again until the bit is set.

The expected words come from the patched model. The model tests of the copy
add a comparison with 4-connected components on random hit maps, corners at
both boundaries and the matrix edge, and a packet between two segments in
each direction (59 tests in all).

Runs
~~~~

The sign-off's bench takes twelve runs at most, so in the copy the run
``+test=random +seed=11`` gives way to ``+test=diagonal +seed=11``, at full
rate with no stall. ``eco-bench`` still runs it, with ``diagonal`` under
gaps and stalls as a fourteenth run. Every run reads the copy's cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Base RTL
     - ECO RTL
   * - The eight runs whose cases never set the bit
     - pass
     - pass
   * - ``+test=config +seed=5 +gap=10 +stall=20``
     - fail, 1,361 errors
     - pass
   * - ``+test=random +seed=9 +gap=15 +stall=25 +long=200``
     - fail, 660 errors
     - pass
   * - ``+test=random +seed=11``
     - fail, 659 errors
     - pass
   * - ``+test=random_dense +seed=10 +stall=50 +long=600``
     - fail, 831 errors
     - pass
   * - ``+test=diagonal +seed=11``
     - fail, 178 errors
     - pass
   * - ``+test=diagonal +seed=13 +gap=15 +stall=25 +long=200``
     - fail, 178 errors
     - pass

The base RTL is expected to fail where the bit is set, since it ignores the
bit. The base bench itself, with the base cases, passes every run on the base
RTL. On the ECO RTL it passes the eight runs above and fails ``config``, both
``random`` runs and ``random_dense``, whose cases set the bit.

The sign-off's bench and coverage groups on the copy passed: 16 of 16 bench
items, 99.8% of lines and 99.6% of branches. The workload run gives 1.704
cycles per segment and the dense run 1.953.

The ECO revision's own sign-off runs the bench on its RTL and on its
netlists, and its mutants, and ``make eco-equiv`` and ``make eco-check``
prove and check its layout (run record eco). The four-state reset
simulation and the random-start runs are also made on the patched copy
(``reset-sim-eco``, ``random-start-sim-eco``); their broken copies are made
on the base RTL alone.
