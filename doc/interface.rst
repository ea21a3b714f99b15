Inuvik-CLENC interface
======================

Inuvik-CLENC takes the row segments of a 1,024 x 512 pixel matrix, joins
neighbouring hits into clusters, and writes one variable-length record per
cluster into a stream of 64-bit words. Every frame of the stream opens with a
header word and closes with a trailer word. The shape of each cluster is
written as a prefix codeword, and the block chooses one of four prefix codes
for each frame from the shape counts of the frames before it.

This document is the reference for the RTL, the reference model and the
testbench. Where it gives a rule, the model and the RTL follow it to the bit.

Ports
-----

Every port is registered at the block edge, except ``pk_ready``, which drives
the load enable of the output register directly. All timing is relative to
the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Functional clock, 133 MHz (7.5 ns)
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``frame_strobe``
     - in
     - 1
     - One-cycle pulse from chip control at the start of each frame's readout
   * - ``seg_valid``
     - in
     - 1
     - Segment bus: the source offers ``seg_data``
   * - ``seg_ready``
     - out
     - 1
     - Segment bus: the block takes ``seg_data`` at this edge
   * - ``seg_data``
     - in
     - 48
     - Segment or configuration packet, see below
   * - ``pk_valid``
     - out
     - 1
     - Packed output: ``pk_data`` holds a word
   * - ``pk_ready``
     - in
     - 1
     - Packed output: the frame builder takes the word at this edge
   * - ``pk_data``
     - out
     - 64
     - Packed output word
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 25 MHz (40 ns)
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register and holds the internal reset inactive
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are 0 and ``scan_in``
is not read. The scan ports are wired to the chains by the scan stage of the
flow. In the RTL ``scan_out`` is tied to 0.

Handshakes
~~~~~~~~~~

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are 1. On the segment bus the source keeps ``seg_data`` stable while
``seg_valid`` is 1 and ``seg_ready`` is 0, and ``seg_ready`` does not depend
on ``seg_valid``. The source may lower ``seg_valid`` before the transfer. On the packed output ``pk_valid`` does not depend on
``pk_ready``, and once ``pk_valid`` is 1 it stays 1, with ``pk_data``
unchanged, until the word is taken. While ``pk_valid`` is 0, ``pk_data`` keeps
the last word sent, or 0 after reset. A word is never sent twice and never
lost.

``seg_ready`` is 0 during reset and until the memory initialisation that
follows it has finished (see Reset). It is also 0 whenever the block cannot
take a segment, for instance while the output is stalled long enough for the
output FIFO and the record queue to fill.

Segment bus format
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[47:46]``
     - ``kind``
     - 00 body segment, 01 first segment of a frame, 10 last segment of a frame, 11 configuration packet
   * - ``[45:37]``
     - ``row``
     - Row, 0 to 511 (segments only)
   * - ``[36:32]``
     - ``segment``
     - Segment of the row, 0 to 31 (segments only)
   * - ``[31:0]``
     - ``hits``
     - Hit map; bit ``i`` is the pixel in column ``32 * segment + i``

A configuration packet (kind 11) holds an address in ``[45:32]`` (14 bits)
and data in ``[31:0]``.

Pixel coordinates are ``x`` = column (0 to 1023) and ``y`` = row (0 to 511).

Frames
~~~~~~

Every frame is delimited by its own first (01) and last (10) transfers,
which are separate transfers. A first or last transfer carries a row, a
segment and a hit map like a body segment, and its hits are processed. A
frame without hits, or whose hits fit in one segment, still sends a first and
a last transfer, with an empty hit map where needed. Because kind 11 is
reserved for configuration, a frame can never be mistaken for a packet.

Within a frame the readout sends rows in increasing order and, within a row,
segments in increasing order. Segments and rows without hits may be left
out. A transfer with an empty hit map is allowed anywhere, may share its row
and segment with the transfer before or after it, and counts for row tracking
like any other segment. For example, a frame whose hits all lie in row 7, segment
3 may be sent as a first transfer with those hits and a last transfer for
row 7, segment 3 with an empty hit map. A stream that sends a row or segment out of
this order gives unspecified records, but the block keeps running and the
frame structure of the output stays intact. A row number lower than the one
before it is not out of order in this sense: it ends the row as a skipped row
does (section Rows).

The block recovers from a broken frame structure as follows:

- A first transfer while a frame is open ends that frame at once, as a frame
  end does (section Frame end), and then opens the new one.
- A body or last transfer while no frame is open opens a frame, as a first
  transfer would. A last transfer then also ends the frame that it opened.

Frame number
~~~~~~~~~~~~

A 16-bit counter counts ``frame_strobe`` pulses from reset (it wraps at
65,536). When the transfer that opens a frame is accepted, the counter value
is sampled, including a pulse in the same cycle, and carried with the frame
to its header and trailer. This holds too for a first transfer that ends an
open frame: its pulse counts for the frame that it opens. Chip control must not pulse ``frame_strobe`` for
frame ``n + 1`` before the first transfer of frame ``n`` has been accepted.
Pulses sampled while ``rst_n`` is low, and at the first two edges at which it
is high again, are not counted.
Later pulses may come at any time within that rule, and each one counts,
whether or not a frame follows it, so a frame that waits at the input or in
the pipeline keeps its own number.

Configuration
-------------

A configuration packet takes effect in stream order: every segment ahead of
it on the bus sees the old contents, and every segment after it the new
ones. It produces no output of its own. There are no shadow copies.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Data
     - Effect
   * - ``0x0000``
     - ``CTRL``
     - ``[7:0]``
     - Control register, write-only. Bit 0 is ``NO_DIAGONAL`` in the ECO revision (section Diagonal-join disable). In the base revision ``CTRL`` has no storage and a write has no effect
   * - ``0x0001``
     - ``COMMIT``
     - ``[3:0]``
     - Bit ``k`` set marks candidate code ``k`` eligible; a 0 bit changes nothing
   * - ``0x0400`` + 256 ``k`` + ``s``
     - ``CODE[k][s]``
     - ``[15:0]``
     - Code entry of candidate ``k`` (0 to 3) for shape ``s`` (0 to 255): ``[15:12]`` length ``L``, ``[11:0]`` codeword, right-aligned

Writes to any other address are ignored, and so are data bits outside the
fields above.

Code entries
~~~~~~~~~~~~

A codeword is the low ``L`` bits of ``[11:0]``, sent most significant bit
first. ``L`` must be 1 to 12. A write of a code entry is refused, and counted
in the refused-write count of the trailer of the first frame that ends after
it in stream order, when:

- ``k`` is the candidate serving the current frame, or
- ``L`` is 0 or above 12.

An accepted code-entry write clears the eligible bit of its candidate. A
``COMMIT`` write sets eligible bits again. Only eligible candidates take part
in the choice of code, and the serving candidate is always eligible, because
no write to it is accepted. A user loads a new code into a non-serving
candidate with one packet per entry, then sends ``COMMIT``; until then the
half-loaded table can never be chosen.

"Current frame" follows stream order. Between the last transfer of frame
``n`` and the first of frame ``n + 1`` the serving candidate is the one
chosen at the end of frame ``n``.

After reset every candidate holds the default code (``L`` = 8, codeword =
the shape index), every candidate is eligible, candidate 0 serves, and
``CTRL`` is 0.

Diagonal-join disable
~~~~~~~~~~~~~~~~~~~~~

Two revisions of the block are delivered. The base revision has no storage
for ``CTRL``, ignores the bit and is always 8-connected. The ECO revision
stores bit 0 of ``CTRL`` as ``NO_DIAGONAL``, which stops hits that touch only
at a corner from joining one cluster.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Function
   * - 0
     - ``NO_DIAGONAL``
     - 0
     - At 0 the 8-connected rule of section Runs applies. At 1 a run from
       column ``a`` to column ``b`` sees the previous row's tags in columns
       ``a`` to ``b`` only, and the current row's tag in column ``a - 1`` as
       before
   * - 7:1
     -
     -
     - Ignored

With the bit at 1 the clusters are 4-connected. Hits that touch at a corner
still end up in one cluster when a vertical or horizontal path joins them,
in whatever row that path closes.

A write takes effect in stream order, like every configuration packet. Every
segment ahead of the packet on the bus is joined with the old value, and
every segment after it with the new one. This holds between frames and
inside a frame, both between two segments of one row and between rows. A run
is joined with the value in force for its own segment, so a hit in row
``r + 1`` that touches a hit of row ``r`` only at a corner joins it when the
bit is 0 at row ``r + 1``, whatever it was while row ``r`` was sent. The bit
keeps its value across frames until the next write or a reset.

Cluster finding
---------------

The rules below fix every record to the bit, including which clusters are
dropped when the open-cluster table is full. They describe what the block
does, not how; the pipeline produces the same result.

Pixel tags
~~~~~~~~~~

Every hit of the current and the previous row carries a tag: 0 for no
cluster, else the number ``e + 1`` of its entry ``e`` in the open-cluster
table, which holds ``CT_ENTRIES`` entries (20 in this revision). An entry is
free, open or an alias of another entry.

Rows
~~~~

Let ``R`` be the row of the last segment processed in the open frame. When a
segment of another row ``R'`` arrives, or the frame ends, row ``R`` ends:

- If ``R'`` = ``R`` + 1, each open cluster that row ``R`` did not extend
  closes, and each alias made during the row before ``R`` is freed. The tags
  of row ``R`` become the previous row's tags.
- Otherwise (a skipped row, a lower row number, row 0 after row 511, or the
  end of the frame) every open cluster closes and every alias is freed. The
  previous row is then empty.

Clusters that close at one row end leave in entry order. A closing entry is
freed. The first row of a frame sees an empty previous row.

Runs
~~~~

The block takes each segment as two halves, pixels 0 to 15 and then 16 to
31. Within a half, each run of adjacent hits is taken in turn from left to
right. For a run from column ``a`` to column ``b`` the neighbours are:

- the previous row's tags in columns ``a - 1`` to ``b + 1`` (8-connected;
  columns outside 0 to 1023 are empty), and
- the current row's tag in column ``a - 1``, which is set when that pixel
  is a hit of this row that was already processed (in the other half of the
  segment, or in segment ``segment - 1`` of this row). Transfers with an
  empty hit map in between make no difference.

Each neighbour's entry is followed through its alias, giving a set ``S`` of
open entries.

- ``S`` empty: the run starts a new cluster in the lowest free entry, with
  the seed ``(row, a)``. When no entry is free, the run is dropped: its
  pixels get tag 0 and their number is added to the frame's dropped-hit
  count.
- ``S`` not empty: the entry in ``S`` whose seed comes first in raster order
  (lower row, then lower column) survives. Every other entry in ``S`` becomes
  an alias of it, as does every alias that pointed to them, and its size,
  sums and bounding box are added to the survivor's. The run then joins the
  survivor.

A run that joins or starts a cluster gives its pixels that entry's tag, adds
its pixel count to the size, its columns to the x sum and its row, once per
pixel, to the y sum, and widens the bounding box. The cluster counts as
extended by this row.

Size, x sum and y sum are 16, 26 and 25 bits wide and saturate at their
largest value, each on its own, both on a join and on a merge. A cluster
always holds at least one pixel.

Frame end
~~~~~~~~~

At the end of a frame the last row ends as described above, so every open
cluster closes and every entry is freed. The frame's records are followed by
its trailer.

Records
-------

For each closing cluster with size ``n``, sums ``Sx`` and ``Sy`` and
bounding box ``x0..x1``, ``y0..y1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Bits
   * - ``xq``
     - ``min(floor(4 Sx / n), 4095)``, the centroid column in quarter pixels
     - 12
   * - ``yq``
     - ``min(floor(4 Sy / n), 2047)``, the centroid row in quarter pixels
     - 11
   * - size class
     - ``min(floor(log2 n), 7)``
     - 3
   * - width class
     - ``min(x1 - x0 + 1, 8) - 1``
     - 3
   * - height class
     - ``min(y1 - y0 + 1, 4) - 1``
     - 2
   * - ``shape``
     - ``32 size + 4 width + height``, and 254 where this gives 255
     - 8

The limits of ``xq`` and ``yq`` are reached only once a sum has saturated.
Shape 255 is never a cluster's: its codeword marks the end of a frame's
records.

A record is, most significant bit first: the serving candidate's codeword for
``shape`` (``L`` bits), ``xq`` (12 bits), ``yq`` (11 bits) and ``n`` (16
bits), 40 to 51 bits in all.

Output stream
-------------

Bits are packed from bit 63 down to bit 0 of each word, and a field that does
not fit continues at bit 63 of the next word. A frame is sent as:

1. the header word;
2. its records, in close order;
3. the end-of-records codeword: the serving candidate's codeword for shape
   255;
4. zero bits up to the end of that word;
5. the trailer word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:56]``
     - ``0xA5``
   * - ``[55:40]``
     - Frame number
   * - ``[39:38]``
     - Serving candidate for this frame
   * - ``[37:0]``
     - 0

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:56]``
     - ``0x5A``
   * - ``[55:40]``
     - Frame number
   * - ``[39:24]``
     - Records of the frame, saturating at 65,535
   * - ``[23:8]``
     - Dropped hits of the frame, saturating at 65,535
   * - ``[7:0]``
     - Refused code-entry writes since the previous trailer, saturating at 255

Because the codes are prefix codes and shape 255 ends the records, a decoder
that knows the four candidate codes can split a frame without a length field.

Code choice
-----------

Shape counts are 32-bit counters, one per shape, which saturate. Each record
increments the count of its shape.

When a frame ends, after the counts of all its records:

1. Each eligible candidate ``k`` is costed as the sum over all shapes of
   ``count[s] * L[k][s]``, with the counts as they stand. The sum is exact
   (44 bits suffice).
2. Every count is halved (shifted right by one).
3. The eligible candidate of least cost serves the next frame; on equal cost
   the lower index wins.

The frame gap computation takes about 270 cycles after the frame's last
record. Segments of the next frame are accepted meanwhile, until the record
queue and the labeler are full.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Line-buffer read of row ``R`` + 1 and the late write-back of the same word of row ``R``
     - The read returns the written tags. The last words written in a row are held in flops and read from there by address, so the single port never sees both
   * - Clearing of a row set at a row change, and a write to that set still pending
     - The pending write lands first, then the set is cleared
   * - Two records of one shape close to each other (shape sequences k, k, k or k, j, k at one record per cycle)
     - Every increment counts. The count read for a record includes every earlier record of the same shape
   * - Code-entry write and the packer's look-up of the serving code
     - Order is free: the write never touches the serving candidate
   * - Code-entry or ``COMMIT`` write and the frame-gap costing
     - Stream order: a packet ahead of the frame's last transfer is seen by that frame's costing, one after it is not
   * - Code-entry write to the serving candidate
     - Refused and counted, in every phase of the frame
   * - ``frame_strobe`` in the cycle in which a frame's first transfer is accepted
     - The pulse counts for that frame's number
   * - Output FIFO full
     - The packer waits. Back-pressure then reaches ``seg_ready``; no word or record is lost
   * - Output FIFO empty
     - ``pk_valid`` is 0
   * - Configuration packet in the middle of traffic
     - Stream order, as stated under Configuration
   * - New cluster with every entry open or an alias
     - Dropped and counted
   * - New cluster while an entry has closed but its record waits for room in the record queue
     - The block waits until the record is queued and the entry is free, then allocates it; nothing is dropped

Reset
-----

``rst_n`` is sampled by ``clk``. It must be held low for at least 2 cycles
of ``clk``. From power-up the outputs are undefined until the second edge at
which ``rst_n`` is sampled low. The block then behaves the same from any prior
state:

- At the first edge after the one at which ``rst_n`` is sampled low,
  ``seg_ready`` and ``pk_valid`` fall. Every other register is cleared just
  after that edge, so no transfer takes place on either bus while the logic
  behind it is in reset, and ``pk_data`` never changes under a valid word.
- Registers stay clear while ``rst_n`` stays low. A segment accepted before
  ``seg_ready`` falls is lost with the rest of the traffic in flight.
- After ``rst_n`` is sampled high, the block clears the shape counts and
  writes the default code into all four candidates, one shape per cycle
  (256 cycles). ``seg_ready`` rises when this is done, within 270 cycles of
  the release.
- Frames, records and words that were in flight are lost, and the frame
  counter restarts at 0.

``scan_clk`` has no reset of its own. It only shifts the scan chains
(``scan_mode`` = 1, ``scan_en`` = 1), during which the internal reset is held
inactive. Contents after a shift are unspecified, and a functional reset must
follow before traffic.

Throughput
----------

With ``pk_ready`` at 1, the block takes one 16-pixel half a cycle, so one
non-empty segment every two cycles, and sends one word per cycle. Empty
segments and configuration packets take one cycle. These are the most cycles
that a transfer takes; a half without hits takes none. A half takes longer in
these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles for the half
   * - Its clusters (the entries that its runs join or start) fall in
       different banks, where entry ``e`` is in bank ``e mod 4``
     - 1
   * - Two or more of its clusters fall in one bank
     - the number of its clusters in the busiest bank
   * - A run of the half joins two or more clusters (a merge)
     - 2 more for each such run
   * - A new cluster is given an entry that closed at the row end just
       before, and its record is not yet queued
     - waits until it is queued; entries closed at one row end are queued in
       entry order, one a cycle while the record queue has room

Entries are given in order of index, so clusters that start in one half get
consecutive entries, and a half with up to four clusters started together
takes one cycle. A row end waits until every merge of the row has moved its
figures, one cycle a merge.

The code choice at a frame end takes about 270 cycles, during which the next
frame's records cannot be counted. The readout is expected to leave a frame
gap of at least 400 cycles between the last transfer of one frame and the
first transfer of the next. With a shorter gap the next frame's segments are
still accepted until the record queue and the labeler are full, and then
wait, so the rate within that frame falls below the figure above. A shorter
gap also delays that frame's code choice, so the frames after it can be
slowed as well.
