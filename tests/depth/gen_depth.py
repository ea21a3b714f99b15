#!/usr/bin/env python3
import argparse
import importlib.util
import random
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODEL = ROOT / "model" / "clenc_model.py"
CT_ENTRIES = 20                         # open-cluster table entries of the design

# SEGMENT BUS
BODY, FIRST, LAST, CONFIG = 0, 1, 2, 3
ROWS = 512
SEGMENTS = 32
STROBE = 1
RESET = 2

# CONFIGURATION
ADDR_COMMIT = 0x0001
ADDR_CODE = 0x0400
SINGLE_SHAPE = 0
PAIR_SHAPE = 36                         # two pixels side by side

# STREAM SIZE
FRAMES = 14
END_OF_COUNTS = 0xFFFFFFFF

# WORD MARKS
HEADER, RECORD, SPLIT, END_CODE, TRAILER = range(5)
END_OF_MARKS = 0xF


def load_model():
    spec = importlib.util.spec_from_file_location("clenc_model", MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def canonical_code(lengths):
    codewords = {}
    code = 0
    previous = 0
    for length, shape in sorted((length, shape) for shape, length in lengths.items()):
        code <<= length - previous
        codewords[shape] = code
        code += 1
        previous = length
    return codewords


class Stream:
    def __init__(self):
        self.transfers = []             # (control, data)

    def add(self, control, data):
        self.transfers.append((control, data))

    def segment(self, control, kind, row, segment, hits):
        self.add(control, kind << 46 | row << 37 | segment << 32 | hits)

    def config(self, address, data):
        self.add(0, CONFIG << 46 | address << 32 | data)


def load_short_singles(stream):
    # Candidate 1 codes singles and pairs in 2 and 3 bits, so it serves from
    # the second frame on and the records no longer fill words evenly.
    lengths = {shape: 9 for shape in range(256)}
    lengths[SINGLE_SHAPE] = 2
    lengths[PAIR_SHAPE] = 3
    assert sum(2.0 ** -length for length in lengths.values()) <= 1.0
    codewords = canonical_code(lengths)
    for shape in range(256):
        stream.config(ADDR_CODE + 256 + shape, lengths[shape] << 12 | codewords[shape])
    stream.config(ADDR_COMMIT, 0xF)


def row_hits(rng):
    # At most ten clusters a row, each one or two pixels, with a free pixel
    # between them, so two rows never need more than the table's 20 entries.
    hits = 0
    column = rng.randrange(0, 3)
    clusters = 0
    while column < 32 and clusters < CT_ENTRIES // 2:
        width = 2 if rng.random() < 0.25 and column < 31 else 1
        hits |= ((1 << width) - 1) << column
        clusters += 1
        column += width + 1 + (rng.randrange(0, 3) if rng.random() < 0.3 else 0)
    return hits


def singles_frame(stream, rng, strobe):
    # Rows alternate between two segments that do not touch, so the clusters of
    # each row close at the end of the row after it.
    rows = rng.randrange(40, 110)
    top = rng.randrange(0, ROWS - rows)
    left = rng.randrange(0, SEGMENTS - 2)
    for index in range(rows):
        kind = FIRST if index == 0 else LAST if index == rows - 1 else BODY
        control = STROBE if index == 0 and strobe else 0
        stream.segment(control, kind, top + index, left + 2 * (index % 2), row_hits(rng))


def build_stream(seed):
    rng = random.Random(seed)
    stream = Stream()
    stream.add(RESET, CONFIG << 46 | ADDR_COMMIT << 32 | 0xF)
    load_short_singles(stream)
    for frame in range(FRAMES):
        singles_frame(stream, rng, strobe=frame > 0)
    return stream


def marking_encoder(model):
    # Notes where each frame's header, records and trailer fall in the words.
    class MarkingEncoder(model.Encoder):
        def __init__(self, ct_entries):
            super().__init__(ct_entries)
            self.headers = []
            self.trailers = []
            self.record_bits = []       # first and last bit of each record

        def bit_position(self):
            return len(self.packer.words) * model.WORD_BITS + self.packer.count

        def open_frame(self):
            super().open_frame()
            self.headers.append(len(self.packer.words) - 1)

        def close(self, entry):
            first = self.bit_position()
            super().close(entry)
            self.record_bits.append((first, self.bit_position() - 1))

        def end_frame(self):
            super().end_frame()
            self.trailers.append(len(self.packer.words) - 1)

    return MarkingEncoder


def due_counts(model, stream):
    # Complete words of the model after each transfer, that is the words that
    # the block must send without any further input.
    encoder = None
    counts = []
    for control, data in stream.transfers:
        if control & RESET:
            assert encoder is None, "one section only"
            encoder = marking_encoder(model)(CT_ENTRIES)
        encoder.transfer(data, strobe=bool(control & STROBE))
        counts.append(len(encoder.packer.words))
    return counts, encoder


def word_marks(model, encoder):
    # SPLIT marks a word from which a record continues into the next one, and
    # END_CODE the word that holds the end of a frame's records.
    marks = [RECORD] * len(encoder.packer.words)
    for first, last in encoder.record_bits:
        for word in range(first // model.WORD_BITS, last // model.WORD_BITS):
            marks[word] = SPLIT
    for word in encoder.headers:
        marks[word] = HEADER
    for word in encoder.trailers:
        marks[word - 1] = END_CODE
        marks[word] = TRAILER
    return marks


def main():
    parser = argparse.ArgumentParser(description="Write the depth bench's stimulus, expected words, due counts and word marks.")
    parser.add_argument("--out", type=Path, default=HERE)
    parser.add_argument("--seed", type=int, default=512)
    args = parser.parse_args()

    model = load_model()
    stream = build_stream(args.seed)
    counts, encoder = due_counts(model, stream)
    for frame in encoder.frames:
        assert frame.dropped == 0, "frame %d drops %d hits" % (frame.number, frame.dropped)

    stim_lines = ["%x%012x" % (control, data) for control, data in stream.transfers]
    stim_text = "\n".join(stim_lines + ["F000000000000"]) + "\n"
    header = "// generated by tests/depth/gen_depth.py --seed %d through model/clenc_model.py\n" % args.seed
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "depth.stim").write_text(header + stim_text)

    # The expected words come from the model's own command, on the same file.
    with tempfile.TemporaryDirectory() as scratch:
        words = Path(scratch) / "words.exp"
        subprocess.run([sys.executable, str(MODEL), str(args.out / "depth.stim"), "--exp", str(words),
                        "--ct-entries", str(CT_ENTRIES)], check=True)
        lines = [line for line in words.read_text().splitlines() if line and not line.startswith("//")]
    assert len(lines) - 1 == counts[-1], "model command and due counts disagree"
    (args.out / "depth.exp").write_text(header + "\n".join(lines) + "\n")

    count_lines = ["%08x" % count for count in counts] + ["%08x" % END_OF_COUNTS]
    (args.out / "depth.count").write_text(header + "\n".join(count_lines) + "\n")

    marks = word_marks(model, encoder)
    assert len(marks) == counts[-1]
    mark_lines = ["%x" % mark for mark in marks] + ["%x" % END_OF_MARKS]
    (args.out / "depth.mark").write_text(header + "\n".join(mark_lines) + "\n")

    records = sum(len(frame.records) for frame in encoder.frames)
    print("depth: %d transfers, %d frames, %d records, %d words, %d of them with a split record"
          % (len(stream.transfers), len(encoder.frames), records, counts[-1], marks.count(SPLIT)))


if __name__ == "__main__":
    main()
