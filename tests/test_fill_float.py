"""The floating-fill reduction of scripts/fill_float.py on small extractions."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "fill_float.py")

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 w
*2 FLOAT_0
*3 v
*4 u1

"""

# Net w couples 0.002 pF to box FLOAT_0 at node *1:2 and 0.001 pF at *1:3;
# the box has 0.003 pF to ground and 0.001 pF to net v.
NETS = """*D_NET *1 0.010
*CONN
*I *4:Y O
*CAP
1 *4:Y 0.004
2 *1:2 0.003
3 *1:2 *2:1 0.002
4 *1:3 *2:1 0.001
*RES
1 *4:Y *1:2 10
2 *1:2 *1:3 10
*END

*D_NET *2 0.007
*CAP
1 *2:1 0.003
2 *2:1 *1:2 0.002
3 *2:1 *1:3 0.001
4 *2:1 *3:1 0.001
*END

*D_NET *3 0.003
*CAP
1 *3:1 0.002
2 *3:1 *2:1 0.001
*END
"""


def run(tmp_path, text):
    source = tmp_path / "in.spef"
    source.write_text(text)
    result = tmp_path / "out.spef"
    done = subprocess.run([sys.executable, SCRIPT, "spef", str(source), str(result)],
                          capture_output=True, text=True)
    return done, result


def caps(path, net):
    lines = path.read_text().split("\n")
    start = lines.index(next(line for line in lines if line.startswith(f"*D_NET {net} ")))
    found = {}
    mode = None
    for line in lines[start + 1:]:
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            mode = line.split()[0]
            continue
        fields = line.split()
        if mode == "*CAP" and fields:
            assert len(fields) == 3, f"a coupling is left: {line}"
            found[fields[1]] = found.get(fields[1], 0.0) + float(fields[2])
    return found


def test_series_reduction(tmp_path):
    done, result = run(tmp_path, HEADER + NETS)
    assert done.returncode == 0, done.stderr
    # C_wf = 0.003 in all, C_rest = 0.003 + 0.001 = 0.004: each share times 4/7.
    found = caps(result, "*1")
    assert found["*4:Y"] == pytest.approx(0.004)
    assert found["*1:2"] == pytest.approx(0.003 + 0.002 * 4 / 7, rel=1e-5)
    assert found["*1:3"] == pytest.approx(0.001 * 4 / 7, rel=1e-5)
    # v's coupling to the box: C_rest = 0.003 + 0.003 = 0.006, so 6/7 of it.
    assert caps(result, "*3")["*3:1"] == pytest.approx(0.002 + 0.001 * 6 / 7, rel=1e-5)
    text = result.read_text()
    assert "*D_NET *2 " not in text and "FLOAT_0" not in text
    assert "floating" in done.stdout


def test_coupling_listed_by_the_box_alone_is_refused(tmp_path):
    # Net w's section leaves out its couplings, which the box's section lists.
    nets = NETS.replace("3 *1:2 *2:1 0.002\n4 *1:3 *2:1 0.001\n", "")
    done, _ = run(tmp_path, HEADER + nets)
    assert done.returncode != 0 and "lists 0.0 of coupling" in done.stderr


def test_repeated_couplings_between_two_nodes(tmp_path):
    # Two capacitances between the same nodes, listed under both nets.
    nets = NETS.replace("4 *1:3 *2:1 0.001\n", "4 *1:3 *2:1 0.001\n5 *1:3 *2:1 0.0005\n")
    nets = nets.replace("4 *2:1 *3:1 0.001\n", "4 *2:1 *3:1 0.001\n5 *2:1 *1:3 0.0005\n")
    done, result = run(tmp_path, HEADER + nets)
    assert done.returncode == 0, done.stderr
    # C_wf = 0.0035, C_rest = 0.004.
    assert caps(result, "*1")["*1:3"] == pytest.approx(0.0015 * 4 / 7.5, rel=1e-5)


def test_no_floating_box_is_refused(tmp_path):
    text = HEADER.replace("*2 FLOAT_0", "*2 fill_net") + NETS
    done, _ = run(tmp_path, text)
    assert done.returncode != 0 and "holds no FLOAT_ net" in done.stderr


def test_contradicting_couplings_are_refused(tmp_path):
    text = HEADER + NETS.replace("2 *2:1 *1:2 0.002", "2 *2:1 *1:2 0.005")
    done, _ = run(tmp_path, text)
    assert done.returncode != 0 and "of coupling to box" in done.stderr


def test_unparsed_line_is_refused(tmp_path):
    text = HEADER + NETS.replace("*END\n\n*D_NET *3", "*END\ngarbage\n*D_NET *3")
    done, _ = run(tmp_path, text)
    assert done.returncode != 0 and "unparsed line" in done.stderr


# Two boxes beside net w, each 0.002 pF to it and to ground, 0.004 pF to each
# other: they float to the same potential, 0.5 V, and each coupling moves
# half its charge (0.001 pF), where a box in series alone would give 0.0015.
PAIR = """*SPEF "ieee 1481-1999"
*C_UNIT 1 PF

*NAME_MAP
*1 w
*2 FLOAT_0
*5 FLOAT_1

*D_NET *1 0.005
*CAP
1 *1:1 0.001
2 *1:1 *2:1 0.002
3 *1:2 *5:1 0.002
*END

*D_NET *2 0.008
*CAP
1 *2:1 0.002
2 *2:1 *1:1 0.002
3 *2:1 *5:1 0.004
*END

*D_NET *5 0.008
*CAP
1 *5:1 0.002
2 *5:1 *1:2 0.002
3 *5:1 *2:1 0.004
*END
"""


def test_boxes_float_together(tmp_path):
    done, result = run(tmp_path, PAIR)
    assert done.returncode == 0, done.stderr
    found = caps(result, "*1")
    assert found["*1:1"] == pytest.approx(0.001 + 0.001, rel=1e-6)
    assert found["*1:2"] == pytest.approx(0.001, rel=1e-6)


def test_boxes_that_disagree_are_refused(tmp_path):
    done, _ = run(tmp_path, PAIR.replace("3 *5:1 *2:1 0.004", "3 *5:1 *2:1 0.003"))
    assert done.returncode != 0 and "of coupling to box" in done.stderr
