import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import clenc_decode  # noqa: E402
from clenc_model import (  # noqa: E402
    KIND_BODY, KIND_FIRST, KIND_LAST, REC_CLUSTER, REC_CONFIG, REC_FRAME_END, REC_FRAME_START,
    Cluster, Encoder, Packer, config_word, segment_word, simulate,
)

STROBE = 0x1
RESET = 0x2
MODEL = ROOT / "model" / "clenc_model.py"


# STIMULUS HELPERS
def frame_transfers(pixels, strobe=True):
    """First, body and last transfers of one frame holding the (row, column) hits."""
    groups = {}
    for row, column in sorted(set(pixels)):
        key = (row, column // 32)
        groups[key] = groups.get(key, 0) | 1 << (column % 32)
    segments = sorted(groups.items()) or [((0, 0), 0)]
    if len(segments) == 1:
        segments.append((segments[0][0], 0))

    transfers = []
    for position, ((row, segment), hits) in enumerate(segments):
        kind = KIND_FIRST if position == 0 else KIND_LAST if position == len(segments) - 1 else KIND_BODY
        control = STROBE if strobe and position == 0 else 0
        transfers.append((control, segment_word(kind, row, segment, hits)))
    return transfers


def code_entry(candidate, shape, length, codeword):
    return (0, config_word(0x0400 + 256 * candidate + shape, length << 12 | codeword))


def records_of(frame):
    return [(record.shape, record.xq, record.yq, record.size) for record in frame.records]


def only_section(transfers, **options):
    sections = simulate(transfers, **options)
    assert len(sections) == 1
    return sections[0]


def bits_to_word(bits):
    assert len(bits) <= 64
    return int(bits.ljust(64, "0"), 2)


# HAND-WORKED FRAMES
def test_single_pixel():
    section = only_section(frame_transfers([(10, 37)]))

    # shape 0 with the default code, xq 148, yq 40, n 1, then the end code 0xFF
    assert section.words == [0xA500010000000000, 0x000940500003FE00, 0x5A00010001000000]
    assert records_of(section.frames[0]) == [(0, 148, 40, 1)]


def test_empty_frame():
    section = only_section(frame_transfers([]))
    assert section.words == [0xA500010000000000, 0xFF00000000000000, 0x5A00010000000000]


@pytest.mark.parametrize("pixels", [
    [(20, 31), (21, 32)],
    [(20, 32), (21, 31)],
])
def test_diagonal_join_across_segment_edge(pixels):
    section = only_section(frame_transfers(pixels))

    # n 2, sums 63 and 41, box 2 x 2, so shape 32 + 4 + 1
    assert records_of(section.frames[0]) == [(37, 126, 82, 2)]


def test_row_join_across_segment_edge():
    section = only_section(frame_transfers([(5, 31), (5, 32)]))
    assert records_of(section.frames[0]) == [(36, 126, 20, 2)]


def test_run_across_halves():
    section = only_section(frame_transfers([(5, column) for column in range(14, 18)]))
    assert records_of(section.frames[0]) == [(76, 62, 20, 4)]


def test_merge_keeps_earliest_seed():
    pixels = [(0, 2), (0, 20), (1, 20), (2, 5), (2, 19), (2, 20), (2, 21)]
    pixels += [(3, column) for column in range(6, 19)]
    pixels += [(4, 12), (4, 100), (5, 200)]
    section = only_section(frame_transfers(pixels))

    # Row 3 joins entry 0 (seed row 2) to entry 1 (seed row 0), so entry 0
    # becomes the alias. It is freed at the end of row 4, and column 200 of
    # row 5 takes it, ahead of the merged cluster in entry 1.
    assert records_of(section.frames[0]) == [
        (0, 8, 0, 1),
        (0, 800, 20, 1),
        (159, 54, 10, 20),
        (0, 400, 16, 1),
    ]
    merged = section.frames[0].records[2].cluster
    assert merged == Cluster(size=20, sum_x=273, sum_y=52, x_min=5, x_max=21, y_min=0, y_max=4)


def test_alias_blocks_allocation_for_one_row():
    pixels = [(0, 0), (0, 4), (1, 1), (1, 2), (1, 3), (1, 10), (2, 20), (3, 30)]
    section = only_section(frame_transfers(pixels), ct_entries=2)
    frame = section.frames[0]

    # Row 1 makes entry 1 an alias, so columns 10 (row 1) and 20 (row 2)
    # find no free entry. Row 3 finds entry 0 free again.
    assert frame.dropped == 2
    assert records_of(frame) == [(81, 8, 2, 5), (0, 120, 12, 1)]
    assert section.words[-1] == 0x5A00010002000200


def test_row_gap_closes_everything():
    gap = only_section(frame_transfers([(0, 5), (2, 5)]))
    assert records_of(gap.frames[0]) == [(0, 20, 0, 1), (0, 20, 8, 1)]

    transfers = [
        (STROBE, segment_word(KIND_FIRST, 0, 0, 1 << 5)),
        (0, segment_word(KIND_BODY, 1, 0, 0)),
        (0, segment_word(KIND_LAST, 2, 0, 1 << 5)),
    ]
    empty_row = only_section(transfers)
    assert records_of(empty_row.frames[0]) == [(0, 20, 0, 1), (0, 20, 8, 1)]

    backwards = only_section(frame_transfers([(5, 5)])[:1] + [(0, segment_word(KIND_LAST, 4, 0, 1 << 5))])
    assert records_of(backwards.frames[0]) == [(0, 20, 20, 1), (0, 20, 16, 1)]


def test_unextended_cluster_closes_at_row_end():
    transfers = [
        (STROBE, segment_word(KIND_FIRST, 0, 0, 1 << 5)),
        (0, segment_word(KIND_BODY, 0, 1, 1 << 18)),
        (0, segment_word(KIND_BODY, 1, 1, 1 << 18)),
        (0, config_word(0x0000, 1)),
        (0, segment_word(KIND_LAST, 2, 1, 1 << 18)),
    ]
    section = only_section(transfers)
    assert records_of(section.frames[0]) == [(0, 20, 0, 1), (34, 200, 4, 3)]

    # The first cluster closes when row 2 arrives, after the CTRL write
    kinds = [kind for kind, _ in section.tokens]
    assert kinds == [REC_FRAME_START, REC_CONFIG, REC_CLUSTER, REC_CLUSTER, REC_FRAME_END]


def test_full_table_drops_run():
    pixels = [(0, 2 * index) for index in range(29)]
    section = only_section(frame_transfers(pixels))
    assert section.frames[0].dropped == 1
    assert len(section.frames[0].records) == 28

    pixels = [(0, 0), (0, 2), (0, 4), (0, 5), (0, 6), (1, 5)]
    section = only_section(frame_transfers(pixels), ct_entries=2)
    assert section.frames[0].dropped == 4
    assert records_of(section.frames[0]) == [(0, 0, 0, 1), (0, 8, 0, 1)]
    assert section.words[-1] == 0x5A00010002000400


def test_half_without_neighbour_is_dropped():
    # The run 14 to 17 is taken as 14-15, which finds no entry, then 16-17,
    # which reaches column 18 of row 0
    pixels = [(0, 18), (1, 14), (1, 15), (1, 16), (1, 17)]
    section = only_section(frame_transfers(pixels), ct_entries=1)
    assert section.frames[0].dropped == 2
    assert records_of(section.frames[0]) == [(41, 68, 2, 3)]


def test_sums_saturate_on_their_own():
    pixels = [(row, column) for row in range(512) for column in range(128)]
    section = only_section(frame_transfers(pixels))
    cluster = section.frames[0].records[0].cluster
    assert cluster.size == 65535
    assert (cluster.sum_x, cluster.sum_y) == (512 * 8128, 128 * 130816)
    assert records_of(section.frames[0]) == [(254, 254, 1022, 65535)]


def test_full_matrix_reaches_limits():
    pixels = [(row, column) for row in range(512) for column in range(1024)]
    section = only_section(frame_transfers(pixels))
    cluster = section.frames[0].records[0].cluster
    assert (cluster.size, cluster.sum_x, cluster.sum_y) == (65535, 2**26 - 1, 2**25 - 1)
    assert records_of(section.frames[0]) == [(254, 4095, 2047, 65535)]


def test_one_segment_frame():
    transfers = [
        (STROBE, segment_word(KIND_FIRST, 7, 3, 0b1011)),
        (0, segment_word(KIND_LAST, 7, 3, 0)),
    ]
    section = only_section(transfers)
    assert records_of(section.frames[0]) == [(36, 386, 28, 2), (0, 396, 28, 1)]

    transfers = [
        (STROBE, segment_word(KIND_FIRST, 7, 3, 0b01)),
        (0, segment_word(KIND_LAST, 8, 3, 0b10)),
    ]
    section = only_section(transfers)
    assert records_of(section.frames[0]) == [(37, 386, 30, 2)]


# CONFIGURATION
def cheap_code():
    """Candidate code with a 1-bit codeword for shape 0 and 2 bits for the end."""
    code = [(12, 0xC00 | shape) for shape in range(256)]
    code[0] = (1, 0)
    code[255] = (2, 0b10)
    return code


def test_code_load_commit_and_costing():
    code = cheap_code()
    transfers = frame_transfers([(0, 0), (0, 10), (0, 20)])
    transfers[1:1] = [code_entry(1, shape, length, codeword) for shape, (length, codeword) in enumerate(code)]
    transfers.append((0, config_word(0x0001, 0b0010)))
    transfers += frame_transfers([(0, 0), (0, 10), (0, 20)])
    transfers += frame_transfers([(10, 37)])
    section = only_section(transfers)

    # Frame 1 sees candidate 1 ineligible, the COMMIT after its last transfer
    # only counts for frame 2, whose counts are 1 + 3 for shape 0
    assert [frame.serving for frame in section.frames] == [0, 0, 1]
    record_and_end = "0" + f"{148:012b}" + f"{40:011b}" + f"{1:016b}" + "10"
    assert section.words[-3:] == [0xA500034000000000, bits_to_word(record_and_end), 0x5A00030001000000]

    decoded = clenc_decode.decode(section.words, [clenc_decode.DEFAULT_CODE, code] + [clenc_decode.DEFAULT_CODE] * 2)
    assert [frame.records for frame in decoded] == [records_of(frame) for frame in section.frames]


def test_equal_cost_goes_to_lower_index():
    code = cheap_code()
    transfers = []
    for candidate in (3, 2):
        transfers += [code_entry(candidate, shape, length, codeword) for shape, (length, codeword) in enumerate(code)]
    transfers.append((0, config_word(0x0001, 0b1100)))
    transfers += frame_transfers([(0, 0)]) + frame_transfers([(0, 0)])
    section = only_section(transfers)
    assert [frame.serving for frame in section.frames] == [0, 2]


def test_counts_halve_after_costing():
    encoder = Encoder()
    for _ in range(2):
        for control, data in frame_transfers([(0, 0), (0, 10), (0, 20)]):
            encoder.transfer(data, strobe=bool(control & STROBE))
    assert encoder.shape_counts[0] == (3 + 3 // 2) // 2


def test_refused_writes():
    encoder = Encoder()
    first, last = frame_transfers([(1, 1)])
    encoder.transfer(first[1], strobe=True)
    for candidate, length in ((0, 8), (2, 0), (3, 13), (1, 12)):
        encoder.transfer(code_entry(candidate, 9, length, 0x123)[1])
    encoder.transfer(config_word(0x0000, 0xFF))
    encoder.transfer(config_word(0x0800, 0x8001))
    encoder.transfer(last[1])

    assert encoder.eligible == 0b1101
    assert encoder.codes[1][9] == (12, 0x123)
    assert encoder.codes[0][9] == (8, 9)
    assert encoder.frames[0].refused == 3

    for control, data in frame_transfers([]):
        encoder.transfer(data)
    assert encoder.frames[1].refused == 0
    assert encoder.packer.words[-1] & 0xFF == 0


def test_refused_count_saturates():
    transfers = [code_entry(0, 0, 8, 0)] * 300 + frame_transfers([])
    section = only_section(transfers)
    assert section.words[-1] == 0x5A000100000000FF


# FRAMES AND RESET
def test_frame_numbers_and_recovery():
    transfers = [
        (STROBE, config_word(0x0000, 0)),
        (STROBE, segment_word(KIND_BODY, 3, 0, 1)),
        (0, segment_word(KIND_FIRST, 0, 0, 1)),
        (STROBE, segment_word(KIND_LAST, 0, 1, 0)),
        (STROBE, segment_word(KIND_LAST, 9, 0, 0)),
    ]
    section = only_section(transfers)
    assert [frame.number for frame in section.frames] == [2, 2, 4]
    assert [len(frame.records) for frame in section.frames] == [1, 1, 0]
    headers = [word for word in section.words if word >> 56 == 0xA5]
    assert [header >> 40 & 0xFFFF for header in headers] == [2, 2, 4]


def test_frame_counter_wraps():
    encoder = Encoder()
    for _ in range(65537):
        encoder.transfer(config_word(0x0000, 0), strobe=True)
    for control, data in frame_transfers([], strobe=False):
        encoder.transfer(data)
    assert encoder.frames[0].number == 1


def test_reset_starts_a_clean_section():
    code = cheap_code()
    transfers = [code_entry(1, shape, length, codeword) for shape, (length, codeword) in enumerate(code)]
    transfers.append((0, config_word(0x0001, 0b0010)))
    transfers += frame_transfers([(0, 0)])
    transfers += frame_transfers([(2, 40), (2, 50), (4, 40), (9, 1)])[:2]
    transfers.append((RESET | STROBE, segment_word(KIND_FIRST, 0, 0, 1)))
    transfers.append((0, segment_word(KIND_LAST, 0, 0, 0)))
    sections = simulate(transfers)

    assert [frame.serving for frame in sections[0].frames] == [0, 1]
    assert sections[0].frames[1].complete is False
    # The cut frame keeps its header and the one full word of its two records
    assert len(sections[0].words) == 3 + 2
    assert sections[1].words[0] == 0xA500010000000000
    assert records_of(sections[1].frames[0]) == [(0, 0, 0, 1)]


# FILES
def write_stimulus(path, transfers, end=True):
    lines = ["// test stimulus"] + [f"{control:X}{data:012X}" for control, data in transfers]
    if end:
        lines.append("F000000000000")
    path.write_text("\n".join(lines) + "\n")


def run_model(*arguments):
    return subprocess.run([sys.executable, str(MODEL), *map(str, arguments)], capture_output=True, text=True)


def test_command_line_files(tmp_path):
    transfers = frame_transfers([(10, 37)]) + [(RESET, config_word(0x0000, 0))] + frame_transfers([(0, 0)])
    write_stimulus(tmp_path / "case.stim", transfers)
    result = run_model(tmp_path / "case.stim", "--exp", tmp_path / "case.exp", "--records", tmp_path / "case.rec")
    assert result.returncode == 0, result.stderr

    assert (tmp_path / "case.exp").read_text().split() == [
        "0A500010000000000", "0000940500003FE00", "05A00010001000000",
        "1A500010000000000", "1000000000003FE00", "15A00010001000000",
        "F0000000000000000",
    ]
    tokens = (tmp_path / "case.rec").read_text().split()
    assert all(len(token) == 29 for token in tokens)
    assert [token[:2] for token in tokens] == ["01", "00", "02", "13", "11", "10", "12", "F0"]
    assert tokens[1] == "00" + f"{Cluster(1, 37, 10, 37, 37, 10, 10).payload():027X}"


@pytest.mark.parametrize("text", [
    "0400000000001\n",
    "04000000000001\nF000000000000\n",
    "4400000000001\nF000000000000\n",
    "04000000000G1\nF000000000000\n",
    "F000000000000\n0400000000001\n",
])
def test_command_line_rejects_malformed_input(tmp_path, text):
    (tmp_path / "bad.stim").write_text(text)
    result = run_model(tmp_path / "bad.stim", "--exp", tmp_path / "bad.exp")
    assert result.returncode != 0


def test_cluster_payload_matches_package():
    text = (ROOT / "rtl" / "clenc_pkg.sv").read_text()
    widths = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
    body = re.search(r"typedef struct packed \{(.*?)\} cluster_t;", text, re.S).group(1)
    fields = re.findall(r"logic \[(\w+)-1:0\] (\w+);", body)

    cluster = Cluster(size=3, sum_x=5, sum_y=7, x_min=11, x_max=13, y_min=17, y_max=19)
    expected = 0
    for width_name, name in fields:
        expected = expected << widths[width_name] | getattr(cluster, name)
    assert [name for _, name in fields] == ["size", "sum_x", "sum_y", "x_min", "x_max", "y_min", "y_max"]
    assert cluster.payload() == expected


# ROUND TRIPS AND CROSS-CHECKS
def test_packer_round_trip():
    generator = random.Random(7)
    code = cheap_code()
    records = []
    for _ in range(200):
        shape = generator.choice([0, 1, 77, 254])
        records.append((shape, generator.randrange(4096), generator.randrange(2048), generator.randrange(1, 65536)))

    packer = Packer()
    packer.put(0xA5 << 56 | 42 << 40 | 1 << 38, 64)
    for shape, xq, yq, size in records:
        length, codeword = code[shape]
        for value, width in ((codeword, length), (xq, 12), (yq, 11), (size, 16)):
            packer.put(value, width)
    packer.put(0b10, 2)
    packer.pad()
    packer.put(0x5A << 56 | 42 << 40 | len(records) << 24, 64)

    (frame,) = clenc_decode.decode(packer.words, [clenc_decode.DEFAULT_CODE, code] * 2)
    assert (frame.number, frame.serving, frame.records) == (42, 1, records)


def random_pixels(generator, density, rows=40, columns=200):
    origin = generator.randrange(0, 1024 - columns)
    return [(row, origin + column) for row in range(rows) for column in range(columns)
            if generator.random() < density]


def connected_clusters(pixels):
    remaining = set(pixels)
    clusters = []
    while remaining:
        stack = [remaining.pop()]
        members = []
        while stack:
            row, column = stack.pop()
            members.append((row, column))
            for neighbour in ((row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)):
                if neighbour in remaining:
                    remaining.remove(neighbour)
                    stack.append(neighbour)
        rows = [row for row, _ in members]
        columns = [column for _, column in members]
        clusters.append(Cluster(len(members), sum(columns), sum(rows),
                                min(columns), max(columns), min(rows), max(rows)))
    return Counter(clusters)


@pytest.mark.parametrize("seed", range(6))
def test_clusters_are_connected_components(seed):
    generator = random.Random(seed)
    pixels = random_pixels(generator, density=0.05 + 0.06 * seed)
    section = only_section(frame_transfers(pixels), ct_entries=1024)
    frame = section.frames[0]
    assert frame.dropped == 0
    assert Counter(record.cluster for record in frame.records) == connected_clusters(pixels)


@pytest.mark.parametrize("seed", range(4))
def test_decode_of_model_output(seed):
    generator = random.Random(100 + seed)
    transfers = []
    for _ in range(5):
        transfers += frame_transfers(random_pixels(generator, density=0.15))
    section = only_section(transfers)
    decoded = clenc_decode.decode(section.words)
    assert [frame.records for frame in decoded] == [records_of(frame) for frame in section.frames]
    assert [frame.dropped for frame in decoded] == [frame.dropped for frame in section.frames]
    assert any(frame.dropped for frame in section.frames)


@pytest.mark.parametrize("seed", range(3))
def test_random_streams_keep_frame_structure(seed):
    # Rows, segments and kinds in any order give unspecified records, but
    # every frame must still decode and match its trailer. The frame left
    # open at the end only has the records that fill whole words.
    generator = random.Random(200 + seed)
    transfers = []
    for _ in range(400):
        kind = generator.choice([KIND_BODY] * 6 + [KIND_FIRST, KIND_LAST])
        row = generator.choice([generator.randrange(512), 511, 0, 1])
        hits = generator.getrandbits(32) & generator.getrandbits(32)
        transfers.append((generator.random() < 0.1, segment_word(kind, row, generator.randrange(32), hits)))
    section = only_section(transfers)
    decoded = clenc_decode.decode(section.words, partial=True)
    assert [frame.complete for frame in decoded] == [frame.complete for frame in section.frames]
    for decoded_frame, frame in zip(decoded, section.frames):
        records = records_of(frame)
        if frame.complete:
            assert decoded_frame.records == records
        else:
            assert decoded_frame.records == records[:len(decoded_frame.records)]
            assert len(records) - len(decoded_frame.records) <= 2


@pytest.mark.parametrize("word, value", [
    (1, 0x000940500003FE01),   # padding not zero
    (2, 0x5A00010002000000),   # record count
    (2, 0x5A00020001000000),   # frame number
    (0, 0xA400010000000000),   # header mark
])
def test_decoder_rejects_corrupt_stream(word, value):
    words = only_section(frame_transfers([(10, 37)])).words
    clenc_decode.decode(words)
    words[word] = value
    with pytest.raises(clenc_decode.FormatError):
        clenc_decode.decode(words)
