#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# LAYOUT
# The core, the macros, the labeler's region and every spare cell, read
# from the DEF with the cell sizes of the LEF.
def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Draws the spare groups over the floorplan.")
    parser.add_argument("def_file")
    parser.add_argument("out_png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--region", nargs=4, type=float, help="labeler region in um")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    masters = sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clenc")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "macro", "region", "spare", "cell"), 1)}
    box = lambda x0, y0, x1, y1: db.DBox(x0, y0, x1, y1)  # noqa: E731

    def frame(layer, x0, y0, x1, y1, width=4):
        for edge in (box(x0, y0, x1, y0 + width), box(x0, y1 - width, x1, y1),
                     box(x0, y0, x0 + width, y1), box(x1 - width, y0, x1, y1)):
            top.shapes(layer).insert(edge)

    frame(layers["die"], *die)
    if arguments.region:
        frame(layers["region"], *arguments.region, width=6)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    spares = 0
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in masters:
            continue
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if master.startswith("RM_"):
            top.shapes(layers["macro"]).insert(box(x, y, x + width, y + height))
        elif name.startswith("spare_"):
            # Each spare is drawn larger than it is, so that a group shows.
            top.shapes(layers["spare"]).insert(box(x - 3, y - 3, x + width + 3, y + height + 3))
            spares += 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0x4060c0, "region": 0x40a040, "spare": 0xff3030, "cell": 0xc0c0c0}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(*die).enlarged(20, 20))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    height = int(arguments.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(arguments.out_png, arguments.width, height)
    print(f"spare_map: {spares} spare cells drawn into {arguments.out_png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
