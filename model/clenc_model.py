#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# SENSOR AND BUS
COLUMNS = 1024
SEGMENT_PIXELS = 32
HALF_PIXELS = 16

KIND_BODY = 0
KIND_FIRST = 1
KIND_LAST = 2
KIND_CONFIG = 3

# CONFIGURATION
ADDR_CTRL = 0x0000
ADDR_COMMIT = 0x0001
ADDR_CODE_BASE = 0x0400
CANDIDATES = 4
SHAPES = 256
END_SHAPE = 255
MAX_CODE_LENGTH = 12
CT_ENTRIES = 28

# SATURATION LIMITS
SIZE_MAX = (1 << 16) - 1
SUM_X_MAX = (1 << 26) - 1
SUM_Y_MAX = (1 << 25) - 1
SHAPE_COUNT_MAX = (1 << 32) - 1
TRAILER_COUNT_MAX = (1 << 16) - 1
REFUSED_MAX = (1 << 8) - 1

# OUTPUT WORDS
WORD_BITS = 64
HEADER_MARK = 0xA5
TRAILER_MARK = 0x5A

# RECORD STREAM KINDS
REC_CLUSTER = 0
REC_FRAME_START = 1
REC_FRAME_END = 2
REC_CONFIG = 3

# STIMULUS CONTROL
CONTROL_STROBE = 0x1
CONTROL_RESET = 0x2
END_OF_STIMULUS = 0xF000000000000
END_OF_WORDS = "F" + "0" * 16
END_OF_TOKENS = "F" + "0" * 28
MAX_SECTIONS = 15


def segment_word(kind, row, segment, hits):
    return (kind << 46) | (row << 37) | (segment << 32) | hits


def config_word(address, data):
    return (KIND_CONFIG << 46) | (address << 32) | data


def hit_runs(hits, start, stop):
    """Yield (first, last) pixel indices of each run of hits in [start, stop)."""
    pixel = start
    while pixel < stop:
        if hits >> pixel & 1:
            first = pixel
            while pixel + 1 < stop and hits >> (pixel + 1) & 1:
                pixel += 1
            yield first, pixel
        pixel += 1


@dataclass(frozen=True)
class Cluster:
    size: int
    sum_x: int
    sum_y: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int

    @property
    def xq(self):
        return min(4 * self.sum_x // self.size, 4095)

    @property
    def yq(self):
        return min(4 * self.sum_y // self.size, 2047)

    @property
    def shape(self):
        size_class = min(self.size.bit_length() - 1, 7)
        width_class = min(self.x_max - self.x_min + 1, 8) - 1
        height_class = min(self.y_max - self.y_min + 1, 4) - 1
        shape = 32 * size_class + 4 * width_class + height_class
        return 254 if shape == END_SHAPE else shape

    def payload(self):
        value = 0
        for item, width in ((self.size, 16), (self.sum_x, 26), (self.sum_y, 25),
                            (self.x_min, 10), (self.x_max, 10), (self.y_min, 9), (self.y_max, 9)):
            value = value << width | item
        return value


@dataclass
class Entry:
    state: str = "free"    # free, open or alias
    target: int = 0        # survivor of an alias
    alias_row: int = 0     # row sequence number in which the alias was made
    seed: tuple = (0, 0)
    size: int = 0
    sum_x: int = 0
    sum_y: int = 0
    x_min: int = 0
    x_max: int = 0
    y_min: int = 0
    y_max: int = 0
    extended: bool = False

    def start(self, row, column):
        self.__init__(state="open", seed=(row, column), x_min=column, x_max=column, y_min=row, y_max=row)

    def add(self, size, sum_x, sum_y, x_min, x_max, y_min, y_max):
        self.size = min(self.size + size, SIZE_MAX)
        self.sum_x = min(self.sum_x + sum_x, SUM_X_MAX)
        self.sum_y = min(self.sum_y + sum_y, SUM_Y_MAX)
        self.x_min = min(self.x_min, x_min)
        self.x_max = max(self.x_max, x_max)
        self.y_min = min(self.y_min, y_min)
        self.y_max = max(self.y_max, y_max)

    def cluster(self):
        return Cluster(self.size, self.sum_x, self.sum_y, self.x_min, self.x_max, self.y_min, self.y_max)


@dataclass
class Record:
    shape: int
    xq: int
    yq: int
    size: int
    cluster: Cluster


@dataclass
class Frame:
    number: int
    serving: int
    ct_entries: int
    records: list = field(default_factory=list)
    dropped: int = 0
    refused: int = 0
    complete: bool = False
    row: int = None          # row of the last segment taken
    row_sequence: int = 0    # counts rows taken in this frame
    previous_tags: list = field(default_factory=lambda: [0] * COLUMNS)
    current_tags: list = field(default_factory=lambda: [0] * COLUMNS)
    entries: list = field(default_factory=list)

    def __post_init__(self):
        self.entries = [Entry() for _ in range(self.ct_entries)]


class Packer:
    def __init__(self):
        self.words = []
        self.bits = 0
        self.count = 0

    def put(self, value, width):
        self.bits = self.bits << width | (value & ((1 << width) - 1))
        self.count += width
        while self.count >= WORD_BITS:
            self.count -= WORD_BITS
            self.words.append(self.bits >> self.count)
            self.bits &= (1 << self.count) - 1

    def pad(self):
        if self.count:
            self.put(0, WORD_BITS - self.count)


@dataclass
class Section:
    words: list
    tokens: list
    frames: list


class Encoder:
    """Stream-order model of one reset section."""

    def __init__(self, ct_entries=CT_ENTRIES):
        self.ct_entries = ct_entries
        self.codes = [[(8, shape) for shape in range(SHAPES)] for _ in range(CANDIDATES)]
        self.eligible = (1 << CANDIDATES) - 1
        self.serving = 0
        self.refused = 0
        self.shape_counts = [0] * SHAPES
        self.frame_counter = 0
        self.frame = None
        self.frames = []
        self.packer = Packer()
        self.tokens = []

    def section(self):
        return Section(self.packer.words, self.tokens, self.frames)

    # TRANSFERS
    def transfer(self, data, strobe=False):
        if strobe:
            self.frame_counter = (self.frame_counter + 1) & 0xFFFF

        kind = data >> 46 & 0x3
        if kind == KIND_CONFIG:
            self.configure(data >> 32 & 0x3FFF, data & 0xFFFFFFFF)
            return

        if kind == KIND_FIRST and self.frame is not None:
            self.end_frame()
        if self.frame is None:
            self.open_frame()
        self.take_segment(data >> 37 & 0x1FF, data >> 32 & 0x1F, data & 0xFFFFFFFF)
        if kind == KIND_LAST:
            self.end_frame()

    def configure(self, address, data):
        self.tokens.append((REC_CONFIG, data << 14 | address))
        if address == ADDR_COMMIT:
            self.eligible |= data & 0xF
            return
        if not ADDR_CODE_BASE <= address < ADDR_CODE_BASE + CANDIDATES * SHAPES:
            return

        candidate = (address - ADDR_CODE_BASE) >> 8
        shape = address & 0xFF
        length = data >> 12 & 0xF
        if candidate == self.serving or not 1 <= length <= MAX_CODE_LENGTH:
            self.refused = min(self.refused + 1, REFUSED_MAX)
            return
        self.codes[candidate][shape] = (length, data & 0xFFF)
        self.eligible &= ~(1 << candidate)

    # FRAMES
    def open_frame(self):
        self.frame = Frame(self.frame_counter, self.serving, self.ct_entries)
        self.frames.append(self.frame)
        self.packer.put(HEADER_MARK << 56 | self.frame.number << 40 | self.serving << 38, WORD_BITS)
        self.tokens.append((REC_FRAME_START, self.frame.number))

    def end_frame(self):
        frame = self.frame
        self.end_row(adjacent=False)

        self.put_code(END_SHAPE)
        self.packer.pad()
        records = min(len(frame.records), TRAILER_COUNT_MAX)
        dropped = min(frame.dropped, TRAILER_COUNT_MAX)
        frame.refused = self.refused
        self.packer.put(TRAILER_MARK << 56 | frame.number << 40 | records << 24 | dropped << 8 | self.refused,
                        WORD_BITS)
        self.refused = 0
        self.tokens.append((REC_FRAME_END, dropped << 16 | frame.number))

        # Code choice
        costs = {}
        for candidate in range(CANDIDATES):
            if self.eligible >> candidate & 1:
                lengths = (length for length, _ in self.codes[candidate])
                costs[candidate] = sum(count * length for count, length in zip(self.shape_counts, lengths))
        self.shape_counts = [count >> 1 for count in self.shape_counts]
        self.serving = min(costs, key=lambda candidate: (costs[candidate], candidate))

        frame.complete = True
        self.frame = None

    def put_code(self, shape):
        length, codeword = self.codes[self.serving][shape]
        self.packer.put(codeword, length)

    # ROWS
    def end_row(self, adjacent):
        frame = self.frame
        for entry in frame.entries:
            if entry.state == "open" and not (adjacent and entry.extended):
                self.close(entry)
            elif entry.state == "alias" and not (adjacent and entry.alias_row == frame.row_sequence):
                entry.state = "free"
            entry.extended = False

        frame.previous_tags = frame.current_tags if adjacent else [0] * COLUMNS
        frame.current_tags = [0] * COLUMNS

    def close(self, entry):
        frame = self.frame
        cluster = entry.cluster()
        record = Record(cluster.shape, cluster.xq, cluster.yq, cluster.size, cluster)
        frame.records.append(record)
        self.shape_counts[record.shape] = min(self.shape_counts[record.shape] + 1, SHAPE_COUNT_MAX)

        self.put_code(record.shape)
        self.packer.put(record.xq, 12)
        self.packer.put(record.yq, 11)
        self.packer.put(record.size, 16)
        self.tokens.append((REC_CLUSTER, cluster.payload()))
        entry.state = "free"

    # RUNS
    def take_segment(self, row, segment, hits):
        frame = self.frame
        if row != frame.row:
            if frame.row is not None:
                self.end_row(adjacent=row == frame.row + 1)
            frame.row = row
            frame.row_sequence += 1

        base = SEGMENT_PIXELS * segment
        for half_start in (0, HALF_PIXELS):
            for first, last in hit_runs(hits, half_start, half_start + HALF_PIXELS):
                self.take_run(row, base + first, base + last)

    def take_run(self, row, first, last):
        frame = self.frame
        neighbours = frame.previous_tags[max(first - 1, 0):min(last + 1, COLUMNS - 1) + 1]
        if first > 0:
            neighbours = neighbours + [frame.current_tags[first - 1]]
        survivors = {self.resolve(tag) for tag in neighbours if tag}

        pixels = last - first + 1
        if not survivors:
            index = next((index for index, entry in enumerate(frame.entries) if entry.state == "free"), None)
            if index is None:
                frame.dropped += pixels
                return
            frame.entries[index].start(row, first)
        else:
            index = min(survivors, key=lambda index: (frame.entries[index].seed, index))
            for other in sorted(survivors - {index}):
                self.merge(other, index)

        entry = frame.entries[index]
        sum_x = (first + last) * pixels // 2
        entry.add(pixels, sum_x, row * pixels, first, last, row, row)
        entry.extended = True
        for column in range(first, last + 1):
            frame.current_tags[column] = index + 1

    def resolve(self, tag):
        entries = self.frame.entries
        index = tag - 1
        if entries[index].state == "alias":
            index = entries[index].target
        assert entries[index].state == "open", f"tag {tag} leads to a {entries[index].state} entry"
        return index

    def merge(self, other, survivor):
        frame = self.frame
        absorbed = frame.entries[other]
        frame.entries[survivor].add(absorbed.size, absorbed.sum_x, absorbed.sum_y,
                                    absorbed.x_min, absorbed.x_max, absorbed.y_min, absorbed.y_max)
        absorbed.state = "alias"
        absorbed.target = survivor
        absorbed.alias_row = frame.row_sequence
        for entry in frame.entries:
            if entry.state == "alias" and entry.target == other:
                entry.target = survivor


# STREAM
def simulate(transfers, ct_entries=CT_ENTRIES):
    """Run (control, data) transfers; return one Section per reset section."""
    encoders = [Encoder(ct_entries)]
    for control, data in transfers:
        if control & CONTROL_RESET:
            encoders.append(Encoder(ct_entries))
        encoders[-1].transfer(data, strobe=bool(control & CONTROL_STROBE))
    return [encoder.section() for encoder in encoders]


def read_stimulus(path):
    transfers = []
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if ended:
                raise ValueError(f"{path}:{number}: transfer after the end of stimulus")
            if len(text) != 13 or any(digit not in "0123456789abcdefABCDEF" for digit in text):
                raise ValueError(f"{path}:{number}: expected 13 hex digits, got {text!r}")
            value = int(text, 16)
            if value == END_OF_STIMULUS:
                ended = True
                continue
            control = value >> 48
            if control > (CONTROL_STROBE | CONTROL_RESET):
                raise ValueError(f"{path}:{number}: control digit {control:X} is not 0 to 3")
            transfers.append((control, value & ((1 << 48) - 1)))
    if not ended:
        raise ValueError(f"{path}: no end-of-stimulus line")
    return transfers


def write_files(sections, exp_path, records_path=None):
    if len(sections) > MAX_SECTIONS:
        raise ValueError(f"{len(sections)} sections do not fit a single hex digit")
    with open(exp_path, "w") as stream:
        for number, section in enumerate(sections):
            for word in section.words:
                stream.write(f"{number:X}{word:016X}\n")
        stream.write(END_OF_WORDS + "\n")
    if records_path:
        with open(records_path, "w") as stream:
            for number, section in enumerate(sections):
                for kind, payload in section.tokens:
                    stream.write(f"{number:X}{kind:X}{payload:027X}\n")
            stream.write(END_OF_TOKENS + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the cluster encoder.")
    parser.add_argument("stimulus")
    parser.add_argument("--exp", required=True, help="expected output words")
    parser.add_argument("--records", help="record stream dump")
    parser.add_argument("--ct-entries", type=int, default=CT_ENTRIES)
    args = parser.parse_args(argv)
    if args.ct_entries < 1:
        parser.error("--ct-entries must be at least 1")

    try:
        transfers = read_stimulus(args.stimulus)
        sections = simulate(transfers, args.ct_entries)
        write_files(sections, args.exp, args.records)
    except (OSError, ValueError) as error:
        print(f"clenc_model: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
