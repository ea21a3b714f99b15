#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours are handed out in the order of the sorted unit names, so that a unit
# keeps its colour from one grade of the design to the next.
PALETTE = (0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0xad494a, 0x637939)
NEUTRAL = {"clock": 0x000000, "spare": 0x5a5a5a, "tie": 0x9a9a9a, "other": 0xcdcdcd}
CLOCK_PINS = re.compile(r"^(CLK|GCLK|\w+_CLK)$")
ENABLE_PINS = {"GATE", "SCE"}


# LIBRARY
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"^\s*CLASS BLOCK", body, re.M) is not None
            outputs = {pin for pin, direction in
                       re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", body, re.M)
                       if direction in ("OUTPUT", "INOUT")}
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), block, outputs)
    return masters


# DESIGN
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", re.M)
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in row.findall(text)]

    cells = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section(text, "COMPONENTS").split(";"):
        match = component.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name or not place or re.search(r"USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        pins.append((name.group(1), direction.group(1) if direction else "INPUT",
                     int(place.group(1)) / scale, int(place.group(2)) / scale))

    nets = []
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
        body = entry.group(2).split("+")[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                   if inst != "PIN"]
        nets.append(members)
    return die, rows, cells, pins, nets


# UNITS
def drives(cells, masters, name, pin):
    return pin in masters[cells[name][0]][3]


def classify(cells, masters, nets):
    kind = {}
    for name, (master, *_rest) in cells.items():
        if re.match(r"sg13g2_(fill|decap)", master):
            kind[name] = "skip"
        elif masters[master][2]:
            kind[name] = "macro"
        elif name.startswith("spare_"):
            kind[name] = "spare"
        elif re.match(r"sg13g2_tie(hi|lo)", master):
            kind[name] = "tie"
        elif name.startswith(("clkbuf_", "clkload")):
            kind[name] = "clock"

    # Clock cells are those driving a clock pin, then, twice over, those whose
    # loads are all clock cells. Enable pins of the gates do not count, or the
    # enable logic of each gate would turn into clock tree.
    clock_nets = [net for net in nets if any(CLOCK_PINS.match(pin) for _, pin in net)]
    for net in clock_nets:
        for name, pin in net:
            if drives(cells, masters, name, pin) and kind.get(name) is None:
                kind[name] = "clock"
    for _ in range(2):
        for net in nets:
            drivers = [name for name, pin in net if drives(cells, masters, name, pin)]
            loads = [(name, pin) for name, pin in net if not drives(cells, masters, name, pin)]
            if (len(drivers) == 1 and kind.get(drivers[0]) is None and loads
                    and all(kind.get(name) == "clock" and pin not in ENABLE_PINS for name, pin in loads)):
                kind[drivers[0]] = "clock"
    return kind, clock_nets


def vote(free, unit, sources, listeners, rounds):
    pending = set(free)
    for count in range(1, rounds + 1):
        changed = {}
        for name in pending:
            score = collections.Counter()
            for group in sources[name]:
                labels = [unit[other] for other in group if other in unit]
                for label in labels:
                    score[label] += 1.0 / len(labels)
            if score:
                best = max(score.values())
                label = min(label for label, value in score.items() if value == best)
                if unit.get(name) != label:
                    changed[name] = label
        if not changed:
            return count - 1
        unit.update(changed)
        pending = {other for name in changed for other in listeners[name] if other in free}
    return rounds


def assign_units(cells, masters, kind, nets, clock_nets, max_fanout, rounds):
    unit = {}
    for name in cells:
        if kind.get(name) in (None, "macro") and name.startswith("u_"):
            unit[name] = name.split(".")[0]

    # The scan chain's serial input joins units at random, so SCD takes no
    # part in the vote.
    clock = {id(net) for net in clock_nets}
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for net in nets:
        if id(net) in clock or len(net) > max_fanout + 1:
            continue
        members = [(name, pin) for name, pin in net if pin != "SCD" and kind.get(name) in (None, "macro")]
        sources = [name for name, pin in members if drives(cells, masters, name, pin)]
        sinks = [name for name, pin in members if not drives(cells, masters, name, pin)]
        if len(sources) != 1 or not sinks:
            continue
        fanout[sources[0]].append(sinks)
        for sink in sinks:
            fanin[sink].append([sources[0]])
            drivers[sink].add(sources[0])
            loads[sources[0]].add(sink)

    # A gate belongs with the registers it feeds, as a unit's logic sits
    # before its own flops. Cells whose fan-out reaches no register or macro,
    # such as output buffers, then take the unit of their fan-in.
    free = {name for name in cells if kind.get(name) is None and name not in unit}
    forward = vote(free, unit, fanout, drivers, rounds)
    free = {name for name in free if name not in unit}
    backward = vote(free, unit, fanin, loads, rounds)

    result = {}
    for name in cells:
        if kind.get(name) in ("clock", "spare", "tie", "macro"):
            result[name] = kind[name]
        elif kind.get(name) is None:
            result[name] = unit.get(name, "other")
    return result, (forward, backward)


# PIN GROUPS
def pin_groups(pins, die, gap):
    def edge(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    sides = collections.defaultdict(list)
    for name, direction, x, y in pins:
        side = edge(x, y)
        along = x if side in ("north", "south") else y
        sides[side].append((along, name, direction, x, y))

    groups = []
    for side, members in sides.items():
        members.sort()
        current = [members[0]]
        for member in members[1:]:
            if member[0] - current[-1][0] > gap:
                groups.append((side, current))
                current = []
            current.append(member)
        groups.append((side, current))
    return groups


def group_label(members):
    bases = sorted({re.sub(r"\[.*", "", name) for _, name, *_rest in members})
    prefixes = collections.Counter(base.split("_")[0] for base in bases if "_" in base)
    words = []
    for base in bases:
        prefix = base.split("_")[0]
        if "_" in base and prefixes[prefix] > 1:
            word = prefix + "_*"
        else:
            word = base
        if word not in words:
            words.append(word)
    inputs = sum(1 for _, _, direction, *_rest in members if direction == "INPUT")
    outputs = len(members) - inputs
    directions = []
    if inputs:
        directions.append(f"{inputs} in")
    if outputs:
        directions.append(f"{outputs} out")
    return ", ".join(words), ", ".join(directions)


# DRAWING
# Labels use the view's bitmap font, which keeps one size in pixels whatever
# the zoom. A character is about 11 pixels wide and 19 high at font size 2.
FONT_SIZE = 2
CHARACTER = 11
LINE = 19


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("unit_map")
        self.layers = {}

    def layer(self, name, colour, fill=True, width=1):
        if name not in self.layers:
            self.layers[name] = (self.layout.layer(len(self.layers) + 1, 0), colour, fill, width)
        return self.layers[name][0]

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, align="left", valign="centre"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), 1.0, -1)
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "centre": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[valign]
        self.top.shapes(layer).insert(text)

    def save(self, path, world, width):
        view = lay.LayoutView()
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        # The first entry of the layer list is painted last, so the list is
        # built in the reverse of the drawing order.
        for name, (layer, colour, fill, line) in reversed(list(self.layers.items())):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = line
            properties.name = name
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(FONT_SIZE))
        height = int(round(width * world.height() / world.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, world, False)


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells by unit, with the macros and pin groups.")
    parser.add_argument("def_file")
    parser.add_argument("out_png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--max-fanout", type=int, default=32)
    parser.add_argument("--rounds", type=int, default=60)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    die, rows, cells, pins, nets = read_def(arguments.def_file)
    unknown = sorted({master for master, *_rest in cells.values()} - set(masters))
    if unknown:
        print(f"unit_map: no LEF for {', '.join(unknown)}", file=sys.stderr)
        return 1
    kind, clock_nets = classify(cells, masters, nets)
    unit, rounds = assign_units(cells, masters, kind, nets, clock_nets, arguments.max_fanout, arguments.rounds)

    counts = collections.Counter(label for label in unit.values() if label != "macro")
    units = sorted(label for label in counts if label.startswith("u_"))
    colours = {label: PALETTE[index % len(PALETTE)] for index, label in enumerate(units)}
    colours.update(NEUTRAL)

    # SCALE
    # Spacing on the page is set in pixels and turned into microns here.
    margin = 40.0
    pixel = (die[2] - die[0] + 2 * margin) / arguments.width
    tick = 6 * pixel
    line = LINE * pixel

    canvas = Canvas()
    ink = canvas.layer("ink", 0x202020)
    pin_ink = canvas.layer("pins", 0xb00000)
    macro_text = canvas.layer("macro text", 0x101010)
    macro_frame = canvas.layer("macro frame", 0x404040, fill=False, width=2)
    macro_fill = canvas.layer("macro", 0xeeeeee)
    core = canvas.layer("core", 0x808080, fill=False, width=1)
    die_frame = canvas.layer("die", 0x202020, fill=False, width=2)
    cell_layers = {label: canvas.layer(label, colours[label]) for label in units + list(NEUTRAL)}

    # CELLS
    for name, (master, x, y, orient) in cells.items():
        label = unit.get(name)
        if label is None:
            continue
        width, height = masters[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if label == "macro":
            canvas.box(macro_fill, x, y, x + width, y + height)
            canvas.box(macro_frame, x, y, x + width, y + height)
            canvas.text(macro_text, name, x + width / 2, y + height / 2, "centre")
        else:
            canvas.box(cell_layers[label], x, y, x + width, y + height)

    # OUTLINES
    canvas.box(die_frame, *die)
    if rows:
        bottoms = sorted({y for _, y, _ in rows})
        row_pitch = min((b - a for a, b in zip(bottoms, bottoms[1:])), default=0.0)
        left = min(x for x, _, _ in rows)
        right = max(x + length for x, _, length in rows)
        canvas.box(core, left, bottoms[0], right, bottoms[-1] + row_pitch)

    # PINS
    spread = 2 * pixel
    for side, members in pin_groups(pins, die, 100.0):
        for along, *_rest in members:
            if side == "north":
                canvas.box(pin_ink, along - spread / 2, die[3], along + spread / 2, die[3] + tick)
            elif side == "south":
                canvas.box(pin_ink, along - spread / 2, die[1] - tick, along + spread / 2, die[1])
            elif side == "east":
                canvas.box(pin_ink, die[2], along - spread / 2, die[2] + tick, along + spread / 2)
            else:
                canvas.box(pin_ink, die[0] - tick, along - spread / 2, die[0], along + spread / 2)
        names, count = group_label(members)
        label = f"{names} ({count})"
        middle = (members[0][0] + members[-1][0]) / 2
        half = len(label) * CHARACTER * pixel / 2
        if side in ("north", "south"):
            x = min(max(middle, die[0] + half), die[2] - half)
            y = die[3] + tick + 2 * pixel if side == "north" else die[1] - tick - 2 * pixel
            canvas.text(pin_ink, label, x, y, "centre", "bottom" if side == "north" else "top")
        else:
            # East and west labels go inside the die, for lack of room beside it.
            x = die[2] - 4 * pixel if side == "east" else die[0] + 4 * pixel
            canvas.text(pin_ink, label, x, middle, "right" if side == "east" else "left")

    # TITLE
    title_y = die[3] + tick + 2 * pixel + line + 10 * pixel
    if arguments.title:
        canvas.text(ink, arguments.title, die[0], title_y, "left", "bottom")
    world_top = title_y + line + 10 * pixel

    # LEGEND
    entries = [(label, counts[label]) for label in sorted(units, key=lambda item: -counts[item])]
    entries += [(label, counts[label]) for label in NEUTRAL if counts[label]]
    names = {"clock": "clock tree", "spare": "spare cells", "tie": "tie cells", "other": "other (no vote)"}
    columns = 4
    column_width = (die[2] - die[0]) / columns
    row_height = 26 * pixel
    swatch = 14 * pixel
    legend_top = die[1] - tick - 2 * pixel - line - 30 * pixel
    for position, (label, count) in enumerate(entries):
        column, row = position % columns, position // columns
        x = die[0] + column * column_width
        y = legend_top - row * row_height
        canvas.box(cell_layers[label], x, y - swatch / 2, x + 2 * swatch, y + swatch / 2)
        canvas.text(ink, f"{names.get(label, label)}  {count:,}", x + 2 * swatch + 8 * pixel, y)
    macros = sum(1 for label in unit.values() if label == "macro")
    note_y = legend_top - ((len(entries) + columns - 1) // columns) * row_height - 6 * pixel
    canvas.text(ink, f"{sum(counts.values()):,} cells and {macros} macros, fill not drawn. Unnamed cells take the "
                "unit of the registers they feed, or else of those feeding them.", die[0], note_y)
    world_bottom = note_y - line / 2 - 10 * pixel

    world = db.DBox(die[0] - margin, world_bottom, die[2] + margin, world_top)
    canvas.save(arguments.out_png, world, arguments.width)
    summary = ", ".join(f"{label} {count}" for label, count in entries)
    print(f"unit_map: {arguments.out_png}: {summary}; {macros} macros; "
          f"vote settled in {rounds[0]} rounds by fan-out and {rounds[1]} by fan-in")
    if max(rounds) >= arguments.rounds:
        print(f"unit_map: the vote had not settled after {arguments.rounds} rounds", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
