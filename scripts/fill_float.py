#!/usr/bin/env python3
"""The metal fill as drawn, floating, priced on the nets of the worst paths.

Two steps, each a subcommand:

def   Writes a copy of the routed DEF in which every fill box near a wire of
      the sampled nets (within --reach of it, on its layer or within
      --layers above or below) is a net of its own, FLOAT_n, with a pin that
      no cell reads, so that the extraction gives its coupling to each wire
      and to everything else. The other fill boxes stay in the grounded
      special net FILL.

spef  Reads the extraction of that DEF and writes one without the FLOAT nets.
      For each net that couples to floating boxes, the boxes within --hops
      box-to-box couplings of it float and all else is ground: the net at
      1 V, the other nets quiet at 0 V, the boxes' potentials v solve
      T_i v_i - sum_j C_ij v_j = C_iw (T_i: box i's capacitance in all,
      C_ij: between boxes, C_iw: to the net). Each coupling c from one of
      the net's nodes to box i becomes c (1 - v_i) to ground at that node.
      With --hops 0 and one box this is the box in series with its
      surroundings.

Why this bounds the floating fill from above: with the net at 1 V and the
other nets at 0 V, the floating boxes settle where the field's energy is
least, and the net's capacitance is twice that energy. Grounding a box that
floats can only raise that least energy. Here the far boxes, and those
beyond the hops, are grounded, so the capacitance can only come out
higher than with all the fill floating. The grounded fill of make
fill-basis is the bound with every box grounded, and lies above this one.
"""

import argparse
import os
import re
import sys

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FLOAT_PREFIX = "FLOAT_"


# DEF STEP

def sample_nets(path):
    """Net names of the sample table (path, slack, net, pin cap, wire cap)."""
    nets = set()
    with open(path) as stream:
        header = stream.readline().split("\t")
        if len(header) < 3 or header[2] != "net":
            sys.exit(f"fill_float: {path} has no net column")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"fill_float: unparsed line in {path}: {line!r}")
            nets.add(fields[2])
    if not nets:
        sys.exit(f"fill_float: {path} names no net")
    return nets


def def_name(name):
    """A DEF net name as the sample table writes it (escapes dropped)."""
    return name.replace("\\", "")


def wire_boxes(def_path, nets, half_width):
    """Boxes of the routed wires of the named nets, by layer, in DEF units.

    Each segment becomes its centre line widened by half_width on each side;
    RECT patches are taken as drawn. Vias are left out: each lies on a wire's
    end, which the segments cover."""
    boxes = {name: [] for name in METALS}
    found = set()
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"fill_float: {def_path} has no NETS section")
    for statement in text[start:end].split(";"):
        tokens = statement.split()
        if "-" not in tokens:
            continue
        name = def_name(tokens[tokens.index("-") + 1])
        if name not in nets:
            continue
        found.add(name)
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1] if index + 1 < len(tokens) else None
                last = None
                index += 2
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    sys.exit(f"fill_float: unparsed point in net {name}: {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer in boxes:
                    boxes[layer].append((min(x, last[0]) - half_width, min(y, last[1]) - half_width,
                                         max(x, last[0]) + half_width, max(y, last[1]) + half_width))
                last = (x, y)
                index = close + 1
                continue
            if token == "RECT" and layer is not None:
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if last is None or len(values) != 4:
                    sys.exit(f"fill_float: unparsed RECT in net {name}")
                if layer in boxes:
                    boxes[layer].append((last[0] + values[0], last[1] + values[1],
                                         last[0] + values[2], last[1] + values[3]))
                index += 7
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
    missing = sorted(nets - found)
    if missing:
        sys.exit(f"fill_float: {len(missing)} sampled nets not in {def_path}, such as {missing[0]}")
    return boxes


def near_fill(gds, top, wires, reach, layers):
    """Fill boxes of the GDS within reach of a sampled wire on the same layer
    or within the given number of layers above or below."""
    import klayout.db as db
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from fill_basis_def import fill_boxes

    fill = fill_boxes(gds, top)
    near = {}
    far = {}
    for position, name in enumerate(METALS):
        region = db.Region()
        for other in METALS[max(0, position - layers):position + layers + 1]:
            for box in wires[other]:
                region.insert(db.Box(*box))
        region = region.sized(reach)
        boxes = db.Region()
        boxes.merged_semantics = False
        for box in fill[name]:
            boxes.insert(box)
        chosen = boxes.interacting(region)
        chosen.merged_semantics = False
        picked = set()
        for polygon in chosen.each():
            box = polygon.bbox()
            picked.add((box.left, box.bottom, box.right, box.top))
        near[name] = sorted(picked)
        far[name] = [box for box in fill[name] if (box.left, box.bottom, box.right, box.top) not in picked]
    return near, far


def write_def(def_in, def_out, near, far):
    floats = sum(len(boxes) for boxes in near.values())
    special_nets = nets = pins = 0
    with open(def_in) as source, open(def_out + ".part", "w") as out:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
                sys.exit(f"fill_float: {def_in} is not in nanometres")
            if line.startswith("SPECIALNETS "):
                special_nets = int(line.split()[1])
                line = f"SPECIALNETS {special_nets + 1} ;\n"
            elif line.startswith("END SPECIALNETS"):
                out.write("    - FILL + USE GROUND\n")
                for name, boxes in far.items():
                    for box in boxes:
                        out.write(f"      + RECT {name} ( {box.left} {box.bottom} ) ( {box.right} {box.top} )\n")
                out.write("    ;\n")
            elif line.startswith("PINS "):
                pins = int(line.split()[1])
                line = f"PINS {pins + floats} ;\n"
            elif line.startswith("END PINS"):
                # A pin on each box, without which the extraction skips its
                # net; no cell reads it.
                number = 0
                for name, boxes in near.items():
                    for left, bottom, right, top in boxes:
                        x, y = (left + right) // 2, (bottom + top) // 2
                        out.write(f"    - {FLOAT_PREFIX}{number} + NET {FLOAT_PREFIX}{number} + DIRECTION INPUT + USE SIGNAL\n"
                                  f"      + PORT + LAYER {name} ( -50 -50 ) ( 50 50 ) + FIXED ( {x} {y} ) N ;\n")
                        number += 1
            elif line.startswith("NETS "):
                nets = int(line.split()[1])
                line = f"NETS {nets + floats} ;\n"
            elif line.startswith("END NETS"):
                number = 0
                for name, boxes in near.items():
                    for left, bottom, right, top in boxes:
                        x, y = (left + right) // 2, (bottom + top) // 2
                        out.write(f"    - {FLOAT_PREFIX}{number} ( PIN {FLOAT_PREFIX}{number} ) + USE SIGNAL\n"
                                  f"      + ROUTED {name} ( {x} {y} ) RECT ( {left - x} {bottom - y} {right - x} {top - y} ) ;\n")
                        number += 1
            out.write(line)
    if not special_nets or not nets or not pins:
        sys.exit(f"fill_float: {def_in} lacks a PINS, SPECIALNETS or NETS section")
    os.replace(def_out + ".part", def_out)


def command_def(args):
    nets = set()
    for sample in args.sample:
        nets |= sample_nets(sample)
    wires = wire_boxes(args.def_in, nets, args.half_width)
    count = sum(len(boxes) for boxes in wires.values())
    if not count:
        sys.exit("fill_float: the sampled nets have no routed wire")
    near, far = near_fill(args.gds, args.top, wires, args.reach, args.layers)
    write_def(args.def_in, args.def_out, near, far)
    print(f"fill_float: {len(nets)} sampled nets, {count} wire boxes; floating boxes: "
          + ", ".join(f"{name} {len(boxes)}" for name, boxes in near.items())
          + f"; grounded boxes: {sum(len(boxes) for boxes in far.values())}")
    if not any(near.values()):
        sys.exit("fill_float: no fill box lies near a sampled wire: the layout holds no fill")


# SPEF STEP

CAP_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)(?:\s+(\S+))?\s*$")


def parse_spef(path):
    """Header lines, name map, and each net's section as (name, total, lines)."""
    text = open(path).read().split("\n")
    header, names, sections = [], {}, []
    index = 0
    while index < len(text) and not text[index].startswith("*D_NET"):
        line = text[index]
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        header.append(line)
        index += 1
    while index < len(text):
        line = text[index]
        if not line.startswith("*D_NET"):
            if line.strip():
                sys.exit(f"fill_float: unparsed line {index + 1} of {path}: {line!r}")
            index += 1
            continue
        fields = line.split()
        body = []
        index += 1
        while index < len(text) and not text[index].startswith("*END"):
            body.append(text[index])
            index += 1
        if index >= len(text):
            sys.exit(f"fill_float: net {fields[1]} in {path} has no *END")
        index += 1
        sections.append([fields[1], float(fields[2]), body])
    return header, names, sections


SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


def is_header(line):
    return line.split()[:1] and line.split()[0] in SECTIONS


def node_net(node):
    return node.split(":")[0]


def owners(sections):
    """The net of each node: a section's pins, resistor ends and grounded
    capacitances, and any node named after the section's net."""
    owner = {}
    for name, total, body in sections:
        mode = None
        for line in body:
            if is_header(line):
                mode = line.split()[0]
                continue
            fields = line.split()
            if mode == "*CONN" and len(fields) > 1 and fields[0] in ("*P", "*I"):
                owner[fields[1]] = name
            elif mode == "*RES" and len(fields) == 4:
                owner[fields[1]] = name
                owner[fields[2]] = name
            elif mode == "*CAP" and len(fields) == 3:
                owner[fields[1]] = name
    return owner


def command_spef(args):
    header, names, sections = parse_spef(args.spef_in)
    floating = {name for name in (section[0] for section in sections)
                if names.get(name, name).startswith(FLOAT_PREFIX)}
    if not floating:
        sys.exit(f"fill_float: {args.spef_in} holds no {FLOAT_PREFIX} net")
    section_names = {section[0] for section in sections}
    owner = owners(sections)

    def net_of(node):
        if node in owner:
            return owner[node]
        net = node_net(node)
        if net in section_names:
            return net
        sys.exit(f"fill_float: node {node} belongs to no net of {args.spef_in}")

    # Each section's capacitances: a floating box's in all, each box's
    # coupling to the other boxes, and each signal net's coupling to each
    # box. The extraction lists a coupling under both of its nets, and the
    # two lists must agree.
    box_total = {name: 0.0 for name in floating}
    to_box = {}       # (signal net, box) -> coupling, from the net's section
    from_box = {}     # the same, from the box's section
    between = {}      # (box, other box) -> coupling, from the first's section
    for name, total, body in sections:
        mode = None
        for line in body:
            if is_header(line):
                mode = line.split()[0]
                continue
            if mode != "*CAP" or not line.strip():
                continue
            match = CAP_LINE.match(line)
            if not match:
                sys.exit(f"fill_float: unparsed capacitance in net {name}: {line!r}")
            value = float(match.group(4) if match.group(4) is not None else match.group(3))
            if name in floating:
                box_total[name] += value
            if match.group(4) is None:
                continue
            first, second = match.group(2), match.group(3)
            nets = (net_of(first), net_of(second))
            if name not in nets:
                sys.exit(f"fill_float: coupling {first} {second} listed under net {name}")
            other = nets[1] if nets[0] == name else nets[0]
            if name in floating and other in floating:
                between[(name, other)] = between.get((name, other), 0.0) + value
            elif name in floating:
                from_box[(other, name)] = from_box.get((other, name), 0.0) + value
            elif other in floating:
                to_box[(name, other)] = to_box.get((name, other), 0.0) + value
    for key in set(to_box) | set(from_box):
        mine, theirs = to_box.get(key, 0.0), from_box.get(key, 0.0)
        if abs(mine - theirs) > 1e-6 * max(mine, theirs, 1e-9):
            sys.exit(f"fill_float: net {key[0]} lists {mine} of coupling to box {key[1]}, which lists {theirs}")
    neighbours = {}
    for (first, second), value in between.items():
        theirs = between.get((second, first), 0.0)
        if abs(value - theirs) > 1e-6 * max(value, theirs, 1e-9):
            sys.exit(f"fill_float: box {first} lists {value} of coupling to box {second}, which lists {theirs}")
        neighbours.setdefault(first, {})[second] = value

    # The boxes' potentials for each net that couples to them.
    coupled_boxes = {}
    for (net, box), value in to_box.items():
        coupled_boxes.setdefault(net, {})[box] = value
    potentials = {}
    largest = 0
    for net, direct in coupled_boxes.items():
        chosen = list(direct)
        seen = set(chosen)
        frontier = list(chosen)
        for _ in range(args.hops):
            following = []
            for box in frontier:
                for other in neighbours.get(box, {}):
                    if other not in seen and len(chosen) < args.most:
                        seen.add(other)
                        chosen.append(other)
                        following.append(other)
            frontier = following
        index = {box: number for number, box in enumerate(chosen)}
        matrix = numpy.zeros((len(chosen), len(chosen)))
        drive = numpy.zeros(len(chosen))
        for box, number in index.items():
            matrix[number, number] = box_total[box]
            for other, value in neighbours.get(box, {}).items():
                if other in index:
                    matrix[number, index[other]] -= value
            drive[number] = direct.get(box, 0.0)
        solved = numpy.linalg.solve(matrix, drive)
        if numpy.any(solved < -1e-9) or numpy.any(solved > 1 + 1e-9):
            sys.exit(f"fill_float: box potentials for net {net} fall outside 0 to 1 V")
        potentials[net] = {box: float(solved[index[box]]) for box in direct}
        largest = max(largest, len(chosen))

    # Each signal net's coupling to a box becomes the charge that it moves,
    # to ground at the same node.
    written = 0
    grounded_sum = floating_sum = 0.0
    out_sections = []
    for name, total, body in sections:
        if name in floating:
            continue
        mode = None
        lines = []
        caps = []
        for line in body:
            if is_header(line):
                if mode == "*CAP" and line.split()[0] != "*CAP":
                    lines.append(None)
                mode = line.split()[0]
                lines.append(line)
                continue
            if mode != "*CAP" or not line.strip():
                lines.append(line)
                continue
            match = CAP_LINE.match(line)
            if match.group(4) is None:
                caps.append((match.group(2), float(match.group(3))))
                continue
            first, second, value = match.group(2), match.group(3), float(match.group(4))
            mine, other = (first, second) if net_of(first) == name else (second, first)
            box = net_of(other)
            if box not in floating:
                caps.append((first, second, value))
                continue
            series = value * (1.0 - potentials[name][box])
            grounded_sum += value
            floating_sum += series
            caps.append((mine, series))
            written += 1
        if mode == "*CAP":
            lines.append(None)
        cap_lines = [f"{number} {' '.join(field if isinstance(field, str) else f'{field:.6g}' for field in cap)}"
                     for number, cap in enumerate(caps, 1)]
        body = []
        for line in lines:
            if line is None:
                body.extend(cap_lines)
            else:
                body.append(line)
        out_sections.append((name, sum(cap[-1] for cap in caps), body))

    with open(args.spef_out + ".part", "w") as out:
        for line in header:
            match = re.match(r"^(\*\d+)\s+(\S+)$", line)
            if match and match.group(1) in floating:
                continue
            out.write(line + "\n")
        for name, total, lines in out_sections:
            out.write(f"*D_NET {name} {total:.6g}\n")
            for line in lines:
                out.write(line + "\n")
            out.write("*END\n\n")
    os.replace(args.spef_out + ".part", args.spef_out)
    if not written:
        sys.exit("fill_float: no net couples to a floating box: the extraction did not see the fill")
    unit = re.search(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)\s*$", "\n".join(header), re.M)
    if not unit:
        sys.exit(f"fill_float: {args.spef_in} has no capacitance unit")
    femto = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
    print(f"fill_float: {len(floating)} floating boxes, {written} couplings to them, "
          f"{len(between) // 2} between them; up to {largest} boxes solved for one net; "
          f"as ground {grounded_sum * femto:.1f} fF, floating {floating_sum * femto:.1f} fF "
          f"({100.0 * floating_sum / grounded_sum:.1f}%)")


# COVER STEP

def command_cover(args):
    """Nets of the worst paths with the floating fill that lay in the sample.
    Near an unsampled net the fill stayed grounded, which bounds it from
    above; the share says how much of the worst paths the floating fill
    reached."""
    sampled = set()
    for sample in args.sample:
        sampled |= sample_nets(sample)
    paths = {}
    with open(args.timed) as stream:
        stream.readline()
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"fill_float: unparsed line in {args.timed}: {line!r}")
            paths.setdefault(int(fields[0]), []).append(fields[2])
    if not paths:
        sys.exit(f"fill_float: {args.timed} holds no path")
    worst = paths[min(paths)]
    every = {net for nets in paths.values() for net in nets}
    print(f"fill_float: worst path with the floating fill: {sum(net in sampled for net in worst)} of its "
          f"{len(worst)} nets sampled; the {len(paths)} worst paths: {len(every & sampled)} of {len(every)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("def", help="write the DEF with the near fill boxes as floating nets")
    step.add_argument("gds", help="filled GDS")
    step.add_argument("def_in", help="routed DEF, 1,000 units per micron")
    step.add_argument("def_out")
    step.add_argument("sample", nargs="+", help="sample tables of the nets on the worst paths")
    step.add_argument("--top", default="clenc")
    step.add_argument("--reach", type=int, default=2000, help="DEF units beyond a wire within which a box floats")
    step.add_argument("--layers", type=int, default=1, help="metal layers above and below a wire whose boxes may float")
    step.add_argument("--half-width", type=int, default=150, help="DEF units on each side of a segment's centre line")
    step = steps.add_parser("spef", help="write the SPEF with the floating boxes reduced to ground")
    step.add_argument("spef_in")
    step.add_argument("spef_out")
    step.add_argument("--hops", type=int, default=2, help="box-to-box couplings within which boxes float for a net")
    step.add_argument("--most", type=int, default=2000, help="most boxes that float for one net")
    step = steps.add_parser("cover", help="how many nets of the worst paths with the floating fill were sampled")
    step.add_argument("timed", help="sample table of the worst paths with the floating fill")
    step.add_argument("sample", nargs="+", help="the sample tables that chose the floating boxes")
    args = parser.parse_args()
    if args.step == "def":
        command_def(args)
    elif args.step == "spef":
        command_spef(args)
    else:
        command_cover(args)


if __name__ == "__main__":
    main()
