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
is offered. An expected line is a section number and a 64-bit word. The
section number counts resets, so every case opens with a reset and its words
start in section 1. We regenerate the cases after any change to the model or
the generator, and commit the two together.

No case pulses ``frame_strobe`` in the first cycle after a reset, because the
specification does not say whether such a pulse counts (see Open questions).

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
       with no frame open. Case (d) strobes while a header waits, strobes on
       body transfers and packets
   * - ``+test=config +seed=5 +gap=10 +stall=20``
     - gaps and stalls
     - DR-5 first frame with the reset code, refused writes to the serving
       candidate before, inside and after a frame, L of 0 and 13, ignored
       addresses, ``CTRL``. A full code load and ``COMMIT`` in the frame gap.
       Case (c) half-loaded candidate. ``COMMIT`` and a code write ahead of a
       last transfer, ``COMMIT`` after it. Codeword bits above L, 12-bit
       codewords, refused count saturating at 255
   * - ``+test=table +seed=6 +stall=30 +long=400``
     - full input rate, stalls
     - Table full with four runs dropped, aliases holding entries, case (a),
       dropped-hit count saturating, and a 133,120-pixel cluster that
       saturates size and both sums (shape 254, ``xq`` 4095, ``yq`` 2047)
   * - ``+test=shapes +seed=7 +stall=5``
     - full input rate
     - DR-10, five sections. Candidate 1 differs from the others only in the
       lengths of shapes k (9) and j (7), so the next header shows whether
       count k is below count j. Rows close k, k, k and k, j, k runs at one
       record per cycle
   * - ``+test=resets +seed=8 +gap=20 +stall=30 +long=300 +stream_resets``
     - gaps and stalls, resets on a streaming output
     - Ten sections. Resets in a frame, right after a last transfer, in a code
       load, back to back and in the frame gap. Case (e). Sections that open
       with a first transfer, a refused write, a packet and a body transfer.
       Two of the resets land while words leave at one per cycle, each some
       70 cycles after the last transfer of a frame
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
   * - ``+test=costs +seed=12 +stall=5``
     - full input rate
     - Three frames of 5,120 single-pixel clusters, ten per row with the rows
       alternating between two segments, so the table holds exactly its 20
       entries. Candidate 1 differs from the default code only in a 7-bit
       codeword for shape 0. The third costing compares 71,680 for candidate 0
       with 62,720 for candidate 1, so the header of the fourth frame shows
       that costs above 16 bits are compared in full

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

Two short simulations of our own cover what the bench and sign-off do not:
shifting through the scan chains of the final netlist, and the reset from an
unknown start. The block is flat, so there is no timing across a hierarchy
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

Both runs are without delays. Shift timing belongs to sign-off's shift mode,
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
summed over the frames, divided by their non-empty segments. The
specification requires at most 2.0. Every run also prints the longest wait
for ``seg_ready`` after a reset, and the runs with long stalls print how many
bursts were checked and the fewest words seen in one.

Status
------

On the RTL of this revision every run passes in Verilator. The twelve runs
take about 1 s of simulation together and cover 99.8% of the RTL's lines and
99.6% of its branches. The workload run measures 1.726 cycles per segment
against the 2.0 that the specification requires.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. The
table gives the draw on this revision, before and after the ``costs`` run
and the streaming resets were added.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - All modules
     - 26 of 30
     - 25
     - 25
   * - Control logic
     - 14 of 20
     - 19
     - 19

The survivors of the draw over all modules are the following. None of them
failed any of the runs, nor 32 further random cases with and without
stalls, and we found no stimulus within the specification that shows them.

- ``count_write_data[26]`` stuck at 0 on the forwarding path of the shape
  counts. It needs a count of 2^26 records of one shape, about 67 million
  records, far beyond any run.
- The clock of the write port of the upper output FIFO memory inverted. A
  write then lands half a cycle early. A word is read no sooner than two
  edges after its write, and the FIFO never fills to the point where a read
  meets a write on one address, so no read sees the difference.
- ``read_enable`` of the output FIFO without reset. It adds one read of
  address 255 while the block is in reset, and the skid loads only data
  that a read after the reset has returned.
- ``step`` of the labeler without reset. Every consumer of it is qualified
  by ``step_valid``, which is reset, and ``step`` is reloaded in every
  cycle in which ``step_valid`` is 0.
- ``edge_first_valid`` of the labeler marked in both row sets. The extra
  mark lands in the set that the current row reads, at a segment that the
  row has already passed, and the next row of that parity clears the set
  before any row reads it again.

Sign-off found no proof for these within its time limit, so they count as
survivors, and the draw over all modules stays one below its bar. The one
survivor in control logic, ``take_run`` stuck at 0 in the ``older_q`` logic
of the cluster table, has not been analysed. The ``costs`` run was written for ``best_cost[16]`` stuck at 0,
a survivor of an earlier draw, and fails on the RTL with that fault.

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

Cases not yet sent
------------------

The specification now settles the earlier open questions (section Frames of
the interface specification), but no case exercises these rules yet:

- ``frame_strobe`` pulses at the first two edges after a reset, which are not
  counted.
- A last transfer while no frame is open, which opens and ends a frame.
- A ``COMMIT`` with a bit clear for an eligible candidate, which leaves it
  eligible.
- A row number lower than the one before it within a frame, which ends the
  row as a skipped row does.
