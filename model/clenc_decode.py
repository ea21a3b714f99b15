#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

WORD_BITS = 64
HEADER_MARK = 0xA5
TRAILER_MARK = 0x5A
END_SHAPE = 255
DEFAULT_CODE = [(8, shape) for shape in range(256)]


class FormatError(Exception):
    pass


class StreamEnd(FormatError):
    pass


@dataclass
class DecodedFrame:
    number: int
    serving: int
    records: list = field(default_factory=list)   # (shape, xq, yq, size)
    trailer_records: int = 0
    dropped: int = 0
    refused: int = 0
    complete: bool = False


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def read(self, width):
        value = 0
        for _ in range(width):
            word = self.position // WORD_BITS
            if word >= len(self.words):
                raise StreamEnd("stream ends inside a frame")
            bit = WORD_BITS - 1 - self.position % WORD_BITS
            value = value << 1 | (self.words[word] >> bit & 1)
            self.position += 1
        return value

    def align(self):
        remainder = self.position % WORD_BITS
        if remainder:
            padding = self.read(WORD_BITS - remainder)
            if padding:
                raise FormatError(f"padding {padding:#x} is not zero")

    def at_end(self):
        return self.position >= len(self.words) * WORD_BITS


def code_lookup(code):
    table = {}
    for shape, (length, codeword) in enumerate(code):
        key = (length, codeword & ((1 << length) - 1))
        if key in table:
            raise FormatError(f"shapes {table[key]} and {shape} share a codeword")
        table[key] = shape
    return table


def read_shape(reader, table):
    value = 0
    for length in range(1, 13):
        value = value << 1 | reader.read(1)
        if (length, value) in table:
            return table[(length, value)]
    raise FormatError(f"no codeword matches at bit {reader.position}")


def decode(words, codes=None, partial=False):
    """Split a word stream into frames, given the four candidate codes.

    With partial set, a stream that ends inside a frame returns that frame
    as incomplete, for sections cut short by a reset.
    """
    codes = codes or [DEFAULT_CODE] * 4
    tables = {}
    reader = BitReader(words)
    frames = []
    while not reader.at_end():
        header = reader.read(WORD_BITS)
        if header >> 56 != HEADER_MARK or header & ((1 << 38) - 1):
            raise FormatError(f"bad header {header:016X}")
        frame = DecodedFrame(number=header >> 40 & 0xFFFF, serving=header >> 38 & 0x3)
        try:
            read_frame(reader, frame, codes, tables)
        except StreamEnd:
            if not partial:
                raise
            frames.append(frame)
            break
        frames.append(frame)
    return frames


def read_frame(reader, frame, codes, tables):
    while True:
        if frame.serving not in tables:
            tables[frame.serving] = code_lookup(codes[frame.serving])
        shape = read_shape(reader, tables[frame.serving])
        if shape == END_SHAPE:
            break
        frame.records.append((shape, reader.read(12), reader.read(11), reader.read(16)))
    reader.align()

    trailer = reader.read(WORD_BITS)
    if trailer >> 56 != TRAILER_MARK:
        raise FormatError(f"bad trailer {trailer:016X}")
    if trailer >> 40 & 0xFFFF != frame.number:
        raise FormatError(f"trailer of frame {trailer >> 40 & 0xFFFF} closes frame {frame.number}")
    frame.trailer_records = trailer >> 24 & 0xFFFF
    frame.dropped = trailer >> 8 & 0xFFFF
    frame.refused = trailer & 0xFF
    if frame.trailer_records != min(len(frame.records), 0xFFFF):
        raise FormatError(f"frame {frame.number} holds {len(frame.records)} records, "
                          f"its trailer says {frame.trailer_records}")
    frame.complete = True


def read_words(path):
    sections = {}
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 17:
                raise FormatError(f"expected 17 hex digits, got {text!r}")
            if text[0] in "fF":
                break
            sections.setdefault(int(text[0], 16), []).append(int(text[1:], 16))
    return sections


def main(argv=None):
    parser = argparse.ArgumentParser(description="Split expected words into frames with the default code.")
    parser.add_argument("words")
    args = parser.parse_args(argv)
    try:
        for section, words in read_words(args.words).items():
            for frame in decode(words, partial=True):
                if not frame.complete:
                    print(f"section {section} frame {frame.number} code {frame.serving}: cut short")
                else:
                    print(f"section {section} frame {frame.number} code {frame.serving}: "
                          f"{len(frame.records)} records, {frame.dropped} dropped, {frame.refused} refused")
                for shape, xq, yq, size in frame.records:
                    print(f"  shape {shape:3d}  xq {xq:4d}  yq {yq:4d}  n {size}")
    except (OSError, ValueError, FormatError) as error:
        print(f"clenc_decode: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
