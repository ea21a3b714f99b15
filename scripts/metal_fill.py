#!/usr/bin/env python3
# The kit's filler rules, with their spaces taken a little over the rules':
# Metal filler 1 to 5 um wide, 0.42 um apart and from metal (MFil.a1, a2,
# b, c), TopMetal1 filler 5 to 10 um wide, 3 um apart and from metal
# (TM1Fil.a, a1, b, c). TopMetal2 is the chip's and gets none.

import argparse
import multiprocessing
import os
import re
import resource
import sys
import time

import klayout.db as db

UM = 1000  # database units per micron; checked against the layout

GRID = 5  # dbu: the kit's drawing grid of 5 nm, which the filler layers must keep too

# name: gds layer, vias below and above, space to metal and to the die edge,
# space to TRANS, space between fill boxes, and the boxes (w, h) that each pass
# draws into what the passes before it left. Lengths in um. The spaces are a
# little over the rules': 0.45 for 0.42 um (MFil.b, MFil.c), 3.1 for 3.0 um
# (TM1Fil.b, TM1Fil.c). Boxes are 1 to 5 um wide (MFil.a1, a2) and 5 to 10 um
# on TopMetal1 (TM1Fil.a, a1); the 3 um boxes fill the gaps that 4 um boxes
# leave, which keeps every metal over the kit's 35% global density. Metal1's
# free strips between the cells' rails are 3.34 - 2 x 0.45 = 2.44 um high.
METAL_PASSES = [(4.0, 4.0), (3.0, 4.0), (4.0, 3.0), (3.0, 3.0), (2.0, 4.0), (4.0, 2.0), (3.0, 2.0), (2.0, 3.0), (2.0, 2.0),
                (1.0, 5.0), (5.0, 1.0), (1.0, 3.0), (3.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
LAYERS = {
    "Metal1": dict(layer=8, vias=(6, 19), space=0.45, trans=1.0, gap=0.45, passes=[(4.0, 2.4), (2.0, 2.4), (2.0, 2.0), (1.0, 5.0), (5.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]),
    "Metal2": dict(layer=10, vias=(19, 29), space=0.45, trans=1.0, gap=0.45, passes=METAL_PASSES),
    "Metal3": dict(layer=30, vias=(29, 49), space=0.45, trans=1.0, gap=0.45, passes=METAL_PASSES),
    "Metal4": dict(layer=50, vias=(49, 66), space=0.45, trans=1.0, gap=0.45, passes=METAL_PASSES),
    "Metal5": dict(layer=67, vias=(66, 125), space=0.45, trans=1.0, gap=0.45, passes=METAL_PASSES),
    "TopMetal1": dict(layer=126, vias=(125, 133), space=3.1, trans=4.9, gap=3.1, passes=[(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)]),
    # Activ fill stays off every cell, since no device layer may lie over a
    # cell, so it goes only into the die's margin and the macros' halos. The
    # 1.5 um from a cell covers the space to its Activ, GatPoly, Cont and
    # NWell (AFil.c, c1, d). Boxes 1 to 5 um wide, 1 um apart (AFil.a, a1, b).
    "Activ": dict(layer=1, vias=(), space=1.5, trans=1.0, gap=1.0, cells=1.5,
                  passes=[(3.4, 3.4), (2.0, 3.4), (3.4, 2.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]),
}
FILLED_BY_DEFAULT = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Activ"]
# Datatypes of a metal: drawing, pin, filler, nofill, slit
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS, NOMETFILLER, BOUNDARY = (26, 0), (160, 0), (189, 4)
REPORTED = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
MACRO_MARGIN = 1.0    # um between a macro's extent and any fill
WINDOW, STEP = 800.0, 400.0
TILE = 200.0          # um, at most, of a tile's side
GLOBAL_LIMITS = {"Metal1": (0.35, 0.60), "TopMetal1": (0.25, 0.70), "Activ": (0.35, 0.55), "GatPoly": (0.15, None)}
WINDOW_LIMITS = (0.25, 0.75)  # MFil.h, MFil.k; Activ has AFil.g2/g3 (0.25, 0.65)

LAYOUT = TOP = None  # the layout, shared with the workers by fork


def um(value):
    return int(round(value * UM))


def cuts(start, end, windows):
    """Tile edges along one axis: every window's edges, then at most TILE apart."""
    edges = sorted({start, end} | {edge for low in windows for edge in (low, low + um(WINDOW)) if start < edge < end})
    out = [edges[0]]
    for edge in edges[1:]:
        pieces = -(-(edge - out[-1]) // um(TILE))
        out += [out[-1] + (edge - out[-1]) * k // pieces for k in range(1, pieces)] + [edge]
    return out


def window_origins(low, high):
    """The deck's window origins along one axis: every STEP, and one ending at the far edge."""
    size, step = um(WINDOW), um(STEP)
    if high - low <= size:
        return [low]
    origins = list(range(low, high - size + 1, step))
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def die_of(args, top):
    if args.def_file:
        with open(args.def_file) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    x1, y1, x2, y2 = (int(v) * UM // units for v in match.groups())
                    return db.Box(x1, y1, x2, y2), "the DEF's DIEAREA"
                if line.startswith("COMPONENTS"):
                    break
        sys.exit(f"metal_fill: no rectangular DIEAREA in {args.def_file}")
    for layer in (BOUNDARY, (189, 0)):
        index = LAYOUT.find_layer(*layer)
        if index is not None and not top.shapes(index).is_empty():
            return top.shapes(index).bbox(), f"the boundary shape on {layer[0]}/{layer[1]}"
    return top.bbox(), "the layout's extent"


def macros_of(top, exclude_prefixes):
    """Boxes of the placed cells that are neither standard cells nor vias."""
    boxes = []
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(tuple(exclude_prefixes)):
            boxes.append((name, instance.bbox()))
    return boxes


def region(layers, box):
    """Shapes of the given (layer, datatype)s from the whole hierarchy that touch box, flat."""
    found = db.Region()
    for layer, datatype in layers:
        index = LAYOUT.find_layer(layer, datatype)
        if index is not None:
            found.insert(db.RecursiveShapeIterator(LAYOUT, TOP, index, box, False))
    return found


def pattern(scratch, name, width, height):
    cell = scratch.create_cell(name)
    cell.shapes(scratch.layer(1, 0)).insert(db.Box(0, 0, um(width), um(height)))
    return cell.cell_index()


def place(scratch, target, area, fill, width, height, gap):
    """Fill area with boxes, each polygon on a grid of its own; returns (their boxes, what is left at gap from them).

    The fill tool puts a polygon's grid anywhere, so the boxes are placed in
    the area shrunk by the drawing grid, then moved up and right onto it.
    """
    inner = area.sized(-GRID)
    target.fill_region(inner, fill, db.Box(0, 0, um(width), um(height)), db.Vector(um(width + gap), 0), db.Vector(0, um(height + gap)),
                       None, None, db.Vector(), None)
    boxes = []
    for instance in target.each_inst():
        for trans in instance.cell_inst.each_trans():
            x, y = -(-trans.disp.x // GRID) * GRID, -(-trans.disp.y // GRID) * GRID
            boxes.append((x, y, x + um(width), y + um(height)))
    target.clear_insts()
    if boxes:
        # Boxes of two free polygons that touch at a corner, or of two pieces
        # of one that the shrinking split, lie on grids of their own and may
        # come closer than the filler space (MFil.b): such boxes are dropped.
        placed = db.Region([db.Box(*box) for box in boxes])
        close = placed.space_check(um(gap), False, db.Metrics.Euclidian)
        if not close.is_empty():
            placed = placed.not_interacting(close.edges())
            boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())]
        area = area - placed.sized(um(gap))
    return boxes, area


def fill_tile(job):
    """Fill one tile on every layer: {layer name: (boxes, drawn area, filled area)}; the areas are the tile's."""
    tile, die, keep_out, names, extra = job
    tile = db.Box(*tile)
    die = db.Box(*die)
    scratch = db.Layout()
    scratch.dbu = 1.0 / UM
    target = scratch.create_cell("T")
    tile_region = db.Region(tile)
    out = {}
    for name in names:
        rule = LAYERS[name]
        layer, space, reach = rule["layer"], rule["space"], max(rule["space"], rule["trans"], MACRO_MARGIN) + 1.0
        seen = tile.enlarged(um(reach), um(reach))
        metal = region([(layer, DRAWING), (layer, PIN), (layer, FILLER)] + [(via, 0) for via in rule["vias"]], seen)
        blocked = metal.sized(um(space))
        blocked += region([(layer, NOFILL), (layer, SLIT), NOMETFILLER], seen)
        blocked += region([TRANS], seen).sized(um(rule["trans"]))
        blocked += db.Region([db.Box(*box) for box in keep_out]).sized(um(MACRO_MARGIN))
        if "cells" in rule:
            blocked += db.Region([instance.bbox() for instance in TOP.each_overlapping_inst(seen)]).sized(um(rule["cells"]))
        inside = db.Region(die.enlarged(-um(space), -um(space))) & tile_region
        free = inside - blocked
        # Each free polygon takes its own grid, so a box keeps half the space
        # between boxes from the tile's edge, where the next tile's boxes may come.
        gap = rule["gap"]
        half = -(-um(gap) // 2 // GRID) * GRID
        left = free & db.Region(tile.enlarged(-half, -half))
        filled = []
        for at, (width, height) in enumerate(rule["passes"]):
            if left.is_empty():
                break
            boxes, left = place(scratch, target, left, pattern(scratch, f"{name}_{at}", width, height), width, height, gap)
            filled += boxes
        drawn = region([(layer, DRAWING), (layer, FILLER)], tile)
        drawn -= region([(layer, SLIT)], tile)
        drawn_area = (drawn.merged() & tile_region).area()
        out[name] = (filled, drawn_area, sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in filled))
    for name, layers in extra.items():
        drawn = region(layers, tile)
        out[name] = ([], (drawn.merged() & tile_region).area(), 0)
    return tile.left, tile.bottom, tile.right, tile.top, out


def densities(results, die, names):
    """{name: (global before, global after, [(window box, before, after)])} from the tiles' areas."""
    xs, ys = window_origins(die.left, die.right), window_origins(die.bottom, die.top)
    size = um(WINDOW)
    windows = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in xs for y in ys]
    figures = {}
    for name in names:
        before = [0] * len(windows)
        after = [0] * len(windows)
        total_before = total_after = 0
        for x1, y1, x2, y2, out in results:
            _, drawn, filled = out[name]
            total_before += drawn
            total_after += drawn + filled
            for at, window in enumerate(windows):
                if window.contains(db.Point(x1, y1)) and window.contains(db.Point(x2, y2)):
                    before[at] += drawn
                    after[at] += drawn + filled
        area = die.area()
        figures[name] = (total_before / area, total_after / area,
                         [(window, b / window.area(), a / window.area()) for window, b, a in zip(windows, before, after)])
    return figures


def report(figures, die, changed):
    print("density (the kit's deck: drawing and filler on the die's area)")
    print(f"{'layer':10s} {'global':>15s} {'worst window low':>32s} {'worst window high':>32s}")
    for name, (before, after, windows) in figures.items():
        low = min(windows, key=lambda entry: entry[2])
        high = max(windows, key=lambda entry: entry[2])
        def where(window):
            return f"({window.left / UM:.0f},{window.bottom / UM:.0f})"
        arrow = "->" if name in changed else "  "
        print(f"{name:10s} {before * 100:5.1f}% {arrow} {after * 100:5.1f}%   "
              f"{low[1] * 100:5.1f}% {arrow} {low[2] * 100:5.1f}% at {where(low[0]):14s} "
              f"{high[1] * 100:5.1f}% {arrow} {high[2] * 100:5.1f}% at {where(high[0]):14s}")
    problems = []
    for name, (_, after, windows) in figures.items():
        low_limit, high_limit = GLOBAL_LIMITS.get(name, (0.35, 0.60))
        if name in changed and after < low_limit:
            problems.append(f"{name} global {after * 100:.1f}% under {low_limit * 100:.0f}%")
        if name in changed and high_limit and after > high_limit:
            problems.append(f"{name} global {after * 100:.1f}% over {high_limit * 100:.0f}%")
        if name in changed and name.startswith("Metal"):
            for window, _, value in windows:
                if not WINDOW_LIMITS[0] <= value <= WINDOW_LIMITS[1]:
                    problems.append(f"{name} window at ({window.left / UM:.0f},{window.bottom / UM:.0f}) {value * 100:.1f}%")
    return problems


def main():
    global LAYOUT, TOP
    parser = argparse.ArgumentParser(description="Draw the kit's metal fill (Metal1 to Metal5, TopMetal1) into the top cell of a merged GDS.")
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("out", help="filled GDS")
    parser.add_argument("--top", default="clenc", help="top cell")
    parser.add_argument("--def", dest="def_file", help="routed DEF, whose DIEAREA bounds the fill (else the GDS's boundary shape)")
    parser.add_argument("--layers", default=",".join(FILLED_BY_DEFAULT), help="layers to fill, of " + ", ".join(LAYERS))
    parser.add_argument("--jobs", type=int, default=4, help="processes")
    parser.add_argument("--strict", action="store_true", help="fail when a density figure of a filled layer is out of the kit's limits")
    args = parser.parse_args()
    start = time.time()
    names = [name for name in args.layers.split(",") if name]
    if unknown := [name for name in names if name not in LAYERS]:
        sys.exit(f"metal_fill: unknown layers {unknown}")

    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    if round(LAYOUT.dbu * UM, 9) != 1:
        sys.exit(f"metal_fill: the database unit is {LAYOUT.dbu} um, not {1 / UM}")
    tops = LAYOUT.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit(f"metal_fill: expected the one top cell {args.top}, found {[cell.name for cell in tops]}")
    TOP = tops[0]
    for name in names:
        index = LAYOUT.find_layer(LAYERS[name]["layer"], FILLER)
        if index is not None and not TOP.shapes(index).is_empty():
            sys.exit(f"metal_fill: {args.gds} has {name} fill in {args.top} already")
    LAYOUT.update()
    die, source = die_of(args, TOP)
    macros = macros_of(TOP, ["sg13g2_", "VIA_", "via"])
    print(f"read {args.gds} in {time.time() - start:.0f} s; die {die.to_dtype(LAYOUT.dbu)} from {source}; "
          f"{len(macros)} macros kept clear: {', '.join(sorted({name for name, _ in macros}))}")
    if any(name.startswith("VIA") or name.startswith("via") for name, _ in macros):
        sys.exit("metal_fill: a via cell was taken for a macro")

    xs = cuts(die.left, die.right, window_origins(die.left, die.right))
    ys = cuts(die.bottom, die.top, window_origins(die.bottom, die.top))
    keep_out = [(box.left, box.bottom, box.right, box.top) for _, box in macros]
    jobs = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            tile = db.Box(x1, y1, x2, y2)
            near = [box for box in keep_out if db.Box(*box).enlarged(um(MACRO_MARGIN + 1), um(MACRO_MARGIN + 1)).overlaps(tile)]
            extra = {name: layers for name, layers in REPORTED.items() if name not in names}
            jobs.append(((x1, y1, x2, y2), (die.left, die.bottom, die.right, die.top), near, names, extra))
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)
    print(f"filled {len(jobs)} tiles in {time.time() - start:.0f} s")

    counts = {}
    for name in names:
        shapes = TOP.shapes(LAYOUT.layer(LAYERS[name]["layer"], FILLER))
        boxes = [db.Box(*box) for *_, out in results for box in out[name][0]]
        for box in boxes:
            shapes.insert(box)
        counts[name] = len(boxes)
    print("fill boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    # Written beside the target and then renamed, so that a run cut short leaves no GDS.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    part = args.out + ".part"
    LAYOUT.write(part, options)
    os.replace(part, args.out)

    figures = densities(results, die, names + [name for name in REPORTED if name not in names])
    problems = report(figures, die, names)
    used = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss)
    print(f"wrote {args.out} in {time.time() - start:.0f} s; largest process {used / 1024 / 1024:.1f} GB")
    for problem in problems:
        print(f"out of the kit's limits: {problem}")
    if problems and args.strict:
        sys.exit(1)


if __name__ == "__main__":
    main()
