#!/usr/bin/env python3
import argparse
import os
import re
import struct
import subprocess
import sys
import zlib

import numpy as np

ORIENT_MIRROR = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}


# SETTINGS
def read_settings(path):
    """The flow's Tcl settings, read by tclsh itself."""
    script = (f"source {{{os.path.abspath(path)}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc tcl_interactive auto_path env}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split() if name in ("south_pins", "macro_masters", "macro_lefs", "macro_libs", "dont_use") else value
    return settings


# LEF
def read_lef(paths):
    layers, macros = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
            pitch = re.search(r"PITCH\s+([\d.]+)", body)
            layers[match.group(1)] = (direction, float(pitch.group(1)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins = {}
            for pin in re.finditer(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            block = re.search(r"CLASS BLOCK", body) is not None
            obstructed = set(re.findall(r"LAYER (\S+) ", body.split("OBS", 1)[1])) if "OBS" in body else set()
            macros[match.group(1)] = {"size": (width, height), "pins": pins, "block": block,
                                      "obstructed": obstructed}
    return layers, macros


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units)

    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
        if len(terminals) >= 2:
            nets.append(terminals)

    wires = []
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+ SHAPE \S+ )?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                   match.group(1)):
            layer, width, x0, y0, x1, y1 = segment.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / units / 2
            xs = sorted((float(x0) / units, float(x1) / units))
            ys = sorted((float(y0) / units, float(y1) / units))
            wires.append((layer, xs[0] - half if xs[0] == xs[1] else xs[0], ys[0] - half if ys[0] == ys[1] else ys[0],
                          xs[1] + half if xs[0] == xs[1] else xs[1], ys[1] + half if ys[0] == ys[1] else ys[1]))
    return die, components, pins, nets, wires


def pin_place(component, pin, macros):
    master, x, y, orient = component
    cell = macros[master]
    width, height = cell["size"]
    if cell["block"] and pin in cell["pins"]:
        px, py = cell["pins"][pin]
        mirror_x, mirror_y = ORIENT_MIRROR.get(orient, (False, False))
        return x + (width - px if mirror_x else px), y + (height - py if mirror_y else py)
    return x + width / 2, y + height / 2


# BINS
def overlap(low, high, edges):
    """Length of [low, high] inside each bin along one axis."""
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0, None)


def spread(grid, box, total, xedges, yedges):
    x0, y0, x1, y1 = box
    area = (x1 - x0) * (y1 - y0)
    if area <= 0:
        return
    grid += total / area * np.outer(overlap(y0, y1, yedges), overlap(x0, x1, xedges))


# Each signal net spreads its half-perimeter wire length evenly over its
# bounding box (RUDY): the horizontal length over the box height, the
# vertical length over its width. Pins are counted where they stand.
def build_maps(die, components, pins, nets, wires, layers, macros, bin_size, signal_layers):
    xedges = np.arange(die[0], die[2] + bin_size, bin_size)
    yedges = np.arange(die[1], die[3] + bin_size, bin_size)
    shape = (len(yedges) - 1, len(xedges) - 1)
    bin_area = bin_size * bin_size
    horizontal, vertical, pin_count = np.zeros(shape), np.zeros(shape), np.zeros(shape)

    for terminals in nets:
        points = []
        for owner, pin in terminals:
            if owner == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif owner in components:
                points.append(pin_place(components[owner], pin, macros))
        if len(points) < 2:
            continue
        xs, ys = zip(*points)
        for px, py in points:
            column = min(int((px - die[0]) // bin_size), shape[1] - 1)
            row = min(int((py - die[1]) // bin_size), shape[0] - 1)
            pin_count[row, column] += 1
        # A box of zero width or height still needs one track, so it is
        # widened to a tenth of a bin.
        floor = bin_size / 10
        x0, x1 = min(xs), max(xs)
        y0, y1 = min(ys), max(ys)
        if x1 - x0 < floor:
            x0, x1 = (x0 + x1 - floor) / 2, (x0 + x1 + floor) / 2
        if y1 - y0 < floor:
            y0, y1 = (y0 + y1 - floor) / 2, (y0 + y1 + floor) / 2
        spread(horizontal, (x0, y0, x1, y1), max(xs) - min(xs), xedges, yedges)
        spread(vertical, (x0, y0, x1, y1), max(ys) - min(ys), xedges, yedges)

    # Capacity: um of wire that the tracks of each direction hold in a bin,
    # less macro obstructions and supply wires on the signal layers.
    capacity = {"HORIZONTAL": np.zeros(shape), "VERTICAL": np.zeros(shape)}
    for layer in signal_layers:
        direction, pitch = layers[layer]
        free = np.full(shape, bin_area)
        for master, x, y, orient in components.values():
            cell = macros[master]
            if cell["block"] and layer in cell["obstructed"]:
                width, height = cell["size"]
                free -= np.outer(overlap(y, y + height, yedges), overlap(x, x + width, xedges))
        for wire_layer, x0, y0, x1, y1 in wires:
            if wire_layer == layer:
                free -= np.outer(overlap(y0, y1, yedges), overlap(x0, x1, xedges))
        capacity[direction] += np.clip(free, 0, None) / pitch

    macro_boxes = []
    for name, (master, x, y, orient) in components.items():
        if macros[master]["block"]:
            width, height = macros[master]["size"]
            macro_boxes.append((name, x, y, x + width, y + height))
    return xedges, yedges, horizontal, vertical, pin_count, capacity, macro_boxes


def ratio(demand, capacity):
    """Demand over capacity; NaN where macros or supply wires take three
    quarters of the tracks or more, as at a macro's edge."""
    usable = capacity > 0.25 * capacity.max()
    return np.divide(demand, capacity, out=np.full(demand.shape, np.nan), where=usable)


def channels(macro_boxes, reach):
    """Gaps between facing macros: vertical gaps between macros that share x,
    horizontal gaps between macros that share y, with no macro inside."""
    def clear(box):
        x0, y0, x1, y1 = box
        return all(bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1 for _, bx0, by0, bx1, by1 in macro_boxes)

    found = []
    for index, (name_a, ax0, ay0, ax1, ay1) in enumerate(macro_boxes):
        for name_b, bx0, by0, bx1, by1 in macro_boxes[index + 1:]:
            left, right = max(ax0, bx0), min(ax1, bx1)
            if right - left > 0:
                low, high = (ay1, by0) if ay1 <= by0 else (by1, ay0)
                if 0 < high - low <= reach and clear((left, low, right, high)):
                    found.append((f"{name_a} / {name_b}", (left, low, right, high)))
            bottom, top = max(ay0, by0), min(ay1, by1)
            if top - bottom > 0:
                low, high = (ax1, bx0) if ax1 <= bx0 else (bx1, ax0)
                if 0 < high - low <= reach and clear((low, bottom, high, top)):
                    found.append((f"{name_a} | {name_b}", (low, bottom, high, top)))
    return found


# PICTURE
FONT = {
    "A": "01110100011000111111100011000110001", "C": "01110100011000010000100001000101110",
    "D": "11110100011000110001100011000111110", "E": "11111100001000011110100001000011111",
    "H": "10001100011000111111100011000110001", "I": "01110001000010000100001000010001110",
    "L": "10000100001000010000100001000011111", "M": "10001110111010110001100011000110001",
    "N": "10001110011010110011100011000110001", "O": "01110100011000110001100011000101110",
    "P": "11110100011000111110100001000010000", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "T": "11111001000010000100001000010000100",
    "U": "10001100011000110001100011000101110", "V": "10001100011000110001100010101000100",
    "Y": "10001100010101000100001000010000100", "Z": "11111000010001000100010001000011111",
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "/": "00001000010001000100010001000010000",
    " ": "0" * 35, ">": "01000001000001000001000100010001000",
}


def draw_text(image, text, x, y, scale, colour):
    for character in text:
        glyph = FONT.get(character, FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 5)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def colour_ramp(values, top):
    """Black, blue, green, yellow, red, then white above the top."""
    stops = np.array([[0, 0, 0], [20, 40, 160], [30, 170, 60], [230, 220, 40], [220, 30, 30]], float)
    known = np.nan_to_num(values, nan=0.0)
    scaled = np.clip(known / top, 0, 1) * (len(stops) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(stops) - 2)
    fraction = (scaled - low)[..., None]
    rgb = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    rgb[known > top] = 255
    rgb[np.isnan(values)] = 90
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, panels, die, bin_size, macro_boxes, pixels):
    blocks = []
    for title, values, top in panels:
        rgb = colour_ramp(values[::-1], top)
        rgb = np.repeat(np.repeat(rgb, pixels, axis=0), pixels, axis=1)
        height = rgb.shape[0]
        for name, x0, y0, x1, y1 in macro_boxes:
            c0, c1 = int((x0 - die[0]) / bin_size * pixels), int((x1 - die[0]) / bin_size * pixels) - 1
            r0, r1 = height - int((y1 - die[1]) / bin_size * pixels), height - int((y0 - die[1]) / bin_size * pixels) - 1
            rgb[r0:r1 + 1, [c0, c1]] = 255
            rgb[[r0, r1], c0:c1 + 1] = 255
        header = np.zeros((30, rgb.shape[1], 3), np.uint8)
        draw_text(header, title, 6, 6, 2, (255, 255, 255))
        legend_x = rgb.shape[1] - 300
        ramp = colour_ramp(np.linspace(0, top, 200)[None, :].repeat(10, 0), top)
        header[10:20, legend_x + 40:legend_x + 240] = ramp
        draw_text(header, "0", legend_x + 20, 8, 2, (255, 255, 255))
        draw_text(header, f"{top:g}", legend_x + 250, 8, 2, (255, 255, 255))
        blocks += [header, rgb, np.full((6, rgb.shape[1], 3), 80, np.uint8)]
    write_png(path, np.concatenate(blocks))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Routing-demand map of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5", help="signal layers")
    parser.add_argument("--reach", type=float, default=250.0, help="widest macro gap taken as a channel, um")
    parser.add_argument("--pixels", type=int, default=8, help="pixels per bin in the picture")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers, macros = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
    die, components, pins, nets, wires = read_def(arguments.def_file)
    signal_layers = arguments.layers.split(",")
    xedges, yedges, horizontal, vertical, pin_count, capacity, macro_boxes = build_maps(
        die, components, pins, nets, wires, layers, macros, arguments.bin, signal_layers)
    horizontal_ratio = ratio(horizontal, capacity["HORIZONTAL"])
    vertical_ratio = ratio(vertical, capacity["VERTICAL"])
    pin_density = pin_count / (arguments.bin * arguments.bin) * 100

    with open(arguments.table, "w") as table:
        table.write("# bins\n")
        table.write("x_um\ty_um\th_demand_um\th_capacity_um\th_ratio\tv_demand_um\tv_capacity_um\tv_ratio\tpins\tpins_per_100um2\n")
        for row in range(horizontal.shape[0]):
            for column in range(horizontal.shape[1]):
                table.write(f"{xedges[column]:.1f}\t{yedges[row]:.1f}\t{horizontal[row, column]:.1f}\t"
                            f"{capacity['HORIZONTAL'][row, column]:.1f}\t{horizontal_ratio[row, column]:.3f}\t"
                            f"{vertical[row, column]:.1f}\t{capacity['VERTICAL'][row, column]:.1f}\t"
                            f"{vertical_ratio[row, column]:.3f}\t{int(pin_count[row, column])}\t"
                            f"{pin_density[row, column]:.2f}\n")
        table.write("# channels\n")
        table.write("channel\tx0_um\ty0_um\tx1_um\ty1_um\th_ratio_mean\th_ratio_max\tv_ratio_mean\tv_ratio_max\tpins\n")
        summary = []
        for name, (x0, y0, x1, y1) in channels(macro_boxes, arguments.reach):
            columns = (xedges[:-1] + arguments.bin / 2 >= x0) & (xedges[:-1] + arguments.bin / 2 <= x1)
            rows = (yedges[:-1] + arguments.bin / 2 >= y0) & (yedges[:-1] + arguments.bin / 2 <= y1)
            if not columns.any() or not rows.any():
                continue
            inside = np.outer(rows, columns)
            line = (f"{name}\t{x0:.1f}\t{y0:.1f}\t{x1:.1f}\t{y1:.1f}\t"
                    f"{np.nanmean(horizontal_ratio[inside]):.3f}\t{np.nanmax(horizontal_ratio[inside]):.3f}\t"
                    f"{np.nanmean(vertical_ratio[inside]):.3f}\t{np.nanmax(vertical_ratio[inside]):.3f}\t"
                    f"{int(pin_count[inside].sum())}")
            table.write(line + "\n")
            summary.append(line)

    for label, values, demand in (("horizontal", horizontal_ratio, horizontal), ("vertical", vertical_ratio, vertical)):
        finite = np.sort(values[np.isfinite(values)].ravel())[::-1]
        top1 = finite[: max(1, len(finite) // 100)].mean()
        top5 = finite[: max(1, len(finite) // 20)].mean()
        blocked = np.isnan(values) & (demand > 0)
        print(f"{label}: worst bin {finite[0]:.2f}, top 1% {top1:.2f}, top 5% {top5:.2f}, "
              f"{int((finite > 1).sum())} bins over capacity, {int(blocked.sum())} bins over macros with demand")
    print(f"pins: densest bin {pin_density.max():.1f} per 100 um2")
    for line in summary:
        print(line.replace("\t", "  "))

    picture(arguments.picture, [("HORIZONTAL DEMAND / CAPACITY", horizontal_ratio, 1.5),
                                ("VERTICAL DEMAND / CAPACITY", vertical_ratio, 1.5),
                                ("PINS / 100 UM2", pin_density, float(max(1.0, np.ceil(np.percentile(pin_density, 99.5)))))],
            die, arguments.bin, macro_boxes, arguments.pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
