#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

FILL_DATATYPE = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def fill_boxes(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        sys.exit(f"fill_basis_def: expected the one top cell {top_name} in {gds}, found {[cell.name for cell in tops]}")
    top = tops[0]
    if round(layout.dbu * 1000, 9) != 1:
        sys.exit(f"fill_basis_def: {gds} has a database unit of {layout.dbu} um, not 0.001")
    boxes = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        found = []
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    sys.exit(f"fill_basis_def: a {name} fill shape is no box: {shape}")
                found.append(shape.box)
        boxes[name] = found
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Write a routed DEF with the fill of a filled GDS as a grounded special net.")
    parser.add_argument("gds", help="filled GDS")
    parser.add_argument("def_in", help="routed DEF, 1,000 units per micron")
    parser.add_argument("def_out", help="DEF with the fill")
    parser.add_argument("--top", default="clenc")
    args = parser.parse_args()

    boxes = fill_boxes(args.gds, args.top)
    print("fill boxes: " + ", ".join(f"{name} {len(found)}" for name, found in boxes.items()))

    special_nets = 0
    with open(args.def_in) as source, open(args.def_out + ".part", "w") as out:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
                sys.exit(f"fill_basis_def: {args.def_in} is not in nanometres")
            if line.startswith("SPECIALNETS "):
                special_nets = int(line.split()[1])
                line = f"SPECIALNETS {special_nets + 1} ;\n"
            elif line.startswith("END SPECIALNETS"):
                # The drawn fill floats. Grounded, it gives the most capacitance
                # that it can add to a net.
                out.write("    - FILL + USE GROUND\n")
                for name, found in boxes.items():
                    for box in found:
                        out.write(f"      + RECT {name} ( {box.left} {box.bottom} ) ( {box.right} {box.top} )\n")
                out.write("    ;\n")
            out.write(line)
    if not special_nets:
        sys.exit(f"fill_basis_def: no SPECIALNETS section in {args.def_in}")
    os.replace(args.def_out + ".part", args.def_out)
    print(f"wrote {args.def_out}")


if __name__ == "__main__":
    main()
