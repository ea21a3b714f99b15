#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from bisect import bisect_left

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]  # the tables' layers 1 to 7
GDS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN, FILL = 0, 2, 22
STEP = 100  # nm along a wire
# Closer shapes are the wire's own via pads, which stand out of it by a few nm.
MIN_GAP = 100  # nm
SPACING_BINS = [(450, 600), (600, 1000), (1000, None)]  # nm, fill nearest on a side


# RULES
def read_rules(path):
    """{(layer, below, above): [(distance um, pF/um)]} with below 0 for the substrate and above 0 for none."""
    tables = {}
    heading = re.compile(r"^Metal (\d+)(?: OVER (\d+))?(?: UNDER (\d+))?$")
    with open(path) as stream:
        lines = iter(stream.read().splitlines())
    for line in lines:
        match = heading.match(line.strip())
        if not match or not (match.group(2) or match.group(3)):
            continue
        following = next(lines).split()
        if following[:2] != ["DIST", "count"]:
            continue
        count = int(following[2])
        rows = []
        for _ in range(count):
            distance, coupling, fringe, _ = (float(value) for value in next(lines).split())
            rows.append((distance, coupling + fringe))
        if rows:
            key = (int(match.group(1)), int(match.group(2) or 0), int(match.group(3) or 0))
            tables[key] = sorted(rows)
    if not tables:
        sys.exit(f"fill_basis_geometry: no tables in {path}")
    return tables


def price(tables, layer, below, above, distance):
    """pF/um of a wire with a neighbour at distance (um, None for none) on one side."""
    key = (layer, below, above)
    while key not in tables:
        # A context without a table takes the nearest one that has one.
        if key[2] and key[2] < len(LAYERS):
            key = (key[0], key[1], key[2] + 1)
        elif key[2]:
            key = (key[0], key[1], 0)
        elif key[1]:
            key = (key[0], key[1] - 1, 0)
        else:
            sys.exit(f"fill_basis_geometry: no table for Metal {layer}")
    rows = tables[key]
    if distance is None or distance >= rows[-1][0]:
        return rows[-1][1]
    if distance <= rows[0][0]:
        return rows[0][1]
    at = bisect_left([row[0] for row in rows], distance)
    (d0, c0), (d1, c1) = rows[at - 1], rows[at]
    return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)


# ROUTED WIRES
def lef_widths(path):
    widths = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer in GDS and words[:1] == ["WIDTH"] and len(words) >= 2 and layer not in widths:
                widths[layer] = int(round(float(words[1].rstrip(";")) * 1000))
    return widths


def net_wires(def_path, wanted):
    """{net: [(layer, x1, y1, x2, y2)]} of the routed segments, and {net: [patch boxes]}."""
    wires = {name: [] for name in wanted}
    patches = {name: [] for name in wanted}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as stream:
        in_nets = False
        current = None
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
                continue
            if current is None:
                continue
            for keyword in ("+ ROUTED ", "+ FIXED ", "NEW "):
                if keyword in line:
                    body = line.split(keyword, 1)[1]
                    break
            else:
                continue
            layer = body.split()[0]
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
            points = []
            last = None
            for x, y in point.findall(body.split("RECT")[0]):
                x = int(last[0] if x == "*" else x)
                y = int(last[1] if y == "*" else y)
                last = (x, y)
                points.append(last)
            if rect and points:
                x, y = points[0]
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                patches[current].append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if (x1, y1) != (x2, y2):
                    wires[current].append((layer, x1, y1, x2, y2))
    missing = [name for name, found in wires.items() if not found]
    if missing:
        sys.exit(f"fill_basis_geometry: no routed wire for {missing} in {def_path}")
    return wires, patches


# LAYOUT
class Layout:
    def __init__(self, gds, top_name):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"fill_basis_geometry: no cell {top_name} in {gds}")

    def shapes(self, layer, datatypes, box, flat=True):
        found = db.Region()
        for datatype in datatypes:
            index = self.layout.find_layer(GDS[layer], datatype)
            if index is None:
                continue
            shapes = db.RecursiveShapeIterator(self.layout, self.top, index, box, False)
            if not flat:
                shapes.max_depth = 0
            found.insert(shapes)
        return found & db.Region(box)


def boxes_of(region):
    return [(box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox() for polygon in region.merged().decompose_trapezoids_to_region().each())]


def side_distance(boxes, position, edge, direction, horizontal, reach):
    """Distance in nm from the wire edge to the nearest box across position, or None within reach."""
    best = None
    for left, bottom, right, top in boxes:
        low, high, near, far = (left, right, bottom, top) if horizontal else (bottom, top, left, right)
        if not low <= position <= high:
            continue
        gap = near - edge if direction > 0 else edge - far
        if MIN_GAP <= gap <= reach and (best is None or gap < best):
            best = gap
    return best


def covered(boxes, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)


def measure(layout, tables, widths, layer, segment, own):
    """Capacitance (pF) of one segment without and with the fill, and its coverage counts.

    Each step takes the sum of its two sides' table values (coupling plus
    fringe, every neighbour taken as ground) in the context of the nearest
    covering layers above and below. Vias, pin access and diagonal coupling
    are left out, so the figures run below the extraction's and only the
    fractions compare.
    """
    _, x1, y1, x2, y2 = segment
    horizontal = y1 == y2
    if not horizontal and x1 != x2:
        return None
    level = LAYERS.index(layer) + 1
    half = widths[layer] // 2
    reach = int(max(distance for key, rows in tables.items() if key[0] == level for distance, _ in rows) * 1000)
    low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
    low, high = low - half, high + half
    middle = y1 if horizontal else x1
    box = (db.Box(low, middle - half - reach, high, middle + half + reach) if horizontal
           else db.Box(middle - half - reach, low, middle + half + reach, high))

    same_drawn = boxes_of(layout.shapes(layer, [DRAWN, PIN], box) - own.get(layer, db.Region()))
    same_fill = boxes_of(layout.shapes(layer, [FILL], box, flat=False))
    footprint = (db.Box(low, middle - half, high, middle + half) if horizontal
                 else db.Box(middle - half, low, middle + half, high))
    others = {}
    for other in LAYERS:
        if other == layer:
            continue
        others[other] = (boxes_of(layout.shapes(other, [DRAWN, PIN], footprint)),
                         boxes_of(layout.shapes(other, [FILL], footprint, flat=False)))

    result = dict(length=0, without=0.0, with_fill=0.0, above=0, below=0,
                  sides=0, bins=[0] * len(SPACING_BINS))
    for position in range(low + STEP // 2, high, STEP):
        x, y = (position, middle) if horizontal else (middle, position)
        contexts = []
        for include_fill in (False, True):
            below = above = 0
            for number in range(level - 1, 0, -1):
                drawn, fill = others[LAYERS[number - 1]]
                if covered(drawn, x, y) or (include_fill and covered(fill, x, y)):
                    below = number
                    break
            for number in range(level + 1, len(LAYERS) + 1):
                drawn, fill = others[LAYERS[number - 1]]
                if covered(drawn, x, y) or (include_fill and covered(fill, x, y)):
                    above = number
                    break
            contexts.append((below, above))
        if contexts[1][0] != contexts[0][0]:
            result["below"] += 1
        if contexts[1][1] != contexts[0][1]:
            result["above"] += 1
        totals = [0.0, 0.0]
        for direction in (1, -1):
            edge = middle + direction * half
            plain = side_distance(same_drawn, position, edge, direction, horizontal, reach)
            filler = side_distance(same_fill, position, edge, direction, horizontal, reach)
            nearest = min(value for value in (plain, filler, reach + 1) if value is not None)
            with_fill = nearest if nearest <= reach else None
            result["sides"] += 1
            if filler is not None and (plain is None or filler < plain):
                for at, (start, end) in enumerate(SPACING_BINS):
                    if filler >= start and (end is None or filler < end):
                        result["bins"][at] += 1
            for at, distance in enumerate((plain, with_fill)):
                totals[at] += price(tables, level, *contexts[at], None if distance is None else distance / 1000)
        step = STEP / 1000
        result["without"] += totals[0] * step
        result["with_fill"] += totals[1] * step
        result["length"] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description="Price the fill beside a few routed nets with the kit's extraction tables.")
    parser.add_argument("gds", help="filled GDS")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("nets", help="per-net table of the extraction (net, wire_pf, added_pf, of_wire)")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
    parser.add_argument("--count", type=int, default=6, help="nets with the most added capacitance")
    parser.add_argument("--top", default="clenc")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""

    with open(args.nets) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    rows = sorted(rows, key=lambda row: -float(row["added_pf"]))[:args.count]
    if not rows:
        sys.exit(f"fill_basis_geometry: no nets in {args.nets}")
    names = [row["net"] for row in rows]
    tables = read_rules(args.rules)
    widths = lef_widths(args.lef)
    wires, patches = net_wires(args.def_file, set(names))
    layout = Layout(args.gds, args.top)

    print(f"{label}{'net':34s} {'layer':9s} {'um':>7s} {'side fill':>9s} {'0.45-0.6':>8s} {'0.6-1':>6s} {'>1':>6s} "
          f"{'above':>6s} {'below':>6s} {'tables':>7s} {'extracted':>9s}")
    print(f"{label}side fill: share of the sides' length whose nearest metal within reach is fill, by its spacing in um; "
          "above, below: share of the length whose nearest covering layer is fill; tables, extracted: added capacitance "
          "as a fraction of the wire's")
    for row in rows:
        name = row["net"]
        own = {}
        for layer, *box in wires[name]:
            half = widths[layer] // 2
            x1, y1, x2, y2 = box
            own.setdefault(layer, db.Region()).insert(
                db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half).enlarged(5, 5))
        for layer, *box in patches[name]:
            own.setdefault(layer, db.Region()).insert(db.Box(*box).enlarged(5, 5))
        per_layer = {}
        for segment in wires[name]:
            if segment[0] not in widths:
                continue
            found = measure(layout, tables, widths, segment[0], segment, own)
            if found is None:
                sys.exit(f"fill_basis_geometry: {name} has a diagonal segment {segment}")
            total = per_layer.setdefault(segment[0], dict(length=0, without=0.0, with_fill=0.0, above=0, below=0,
                                                           sides=0, bins=[0] * len(SPACING_BINS)))
            for key in ("length", "without", "with_fill", "above", "below", "sides"):
                total[key] += found[key]
            total["bins"] = [sum(pair) for pair in zip(total["bins"], found["bins"])]
        without = sum(entry["without"] for entry in per_layer.values())
        with_fill = sum(entry["with_fill"] for entry in per_layer.values())
        for layer, entry in sorted(per_layer.items(), key=lambda item: LAYERS.index(item[0])):
            if not entry["length"]:
                continue
            sides = entry["sides"]
            print(f"{label}{name:34s} {layer:9s} {entry['length'] * STEP / 1000:7.1f} {sum(entry['bins']) / sides:9.0%} "
                  + " ".join(f"{count / sides:>{width}.0%}" for count, width in zip(entry["bins"], (8, 6, 6)))
                  + f" {entry['above'] / entry['length']:6.0%} {entry['below'] / entry['length']:6.0%}"
                  + f" {(entry['with_fill'] - entry['without']) / entry['without']:7.1%}")
        print(f"{label}{name:34s} {'all':9s} {sum(entry['length'] for entry in per_layer.values()) * STEP / 1000:7.1f} "
              f"{'':46s} {(with_fill - without) / without:7.1%} {float(row['of_wire']):9.1%}   "
              f"({without * 1000:.2f} fF by the tables, {float(row['wire_pf']) / float(row['spef_scale']) * 1000:.2f} fF extracted)")


if __name__ == "__main__":
    main()
