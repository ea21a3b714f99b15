#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routing_demand import read_lef, read_settings  # noqa: E402

FILL = "sg13g2_fill_*"
ADDED_MAX = 150
MOVED_MAX = 300


# INPUTS
# Components with master, status, place and orientation; the die; the pins;
# and the text of each special net, which holds the supply wires.
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name.replace("\\", "")] = (master, place.groups() if place else None)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    special = {}
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            net = re.search(r"-\s+(\S+)", entry)
            if net:
                special[net.group(1)] = " ".join(entry.split())
    return units, die, components, " ".join(pins.split()), special


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {label}")
        else:
            self.failed += 1
            print(f"FAIL  {label}{': ' + detail if detail else ''}")


def main():
    parser = argparse.ArgumentParser(description="Holds an ECO layout to its base: changes only in the labeler.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers, masters = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
    units, die, base, base_pins, base_special = read_def(arguments.base_def)
    eco_units, eco_die, eco, eco_pins, eco_special = read_def(arguments.eco_def)
    dbu = lambda value: round(float(value) * units)  # noqa: E731
    checks = Checks()

    def box(component):
        master, place = component
        width, height = masters[master]["size"]
        x, y = int(place[1]), int(place[2])
        return (x, y, x + dbu(width), y + dbu(height))

    # LABELER REGION
    # The line-buffer column, over which most of the labeler's logic sits,
    # the strip east of it that the floorplan keeps sparse, and wherever else
    # the labeler's own cells lie in the base.
    core = (die[0] + dbu(settings["core_margin_x"]), die[1] + dbu(settings["core_margin_y"]),
            die[2] - dbu(settings["core_margin_x"]), die[3] - dbu(settings["core_margin_y"]))
    line_buffers = [box(component) for name, component in base.items()
                    if fnmatch.fnmatchcase(name, settings["labeler_macros"]) and masters[component[0]]["block"]]
    if not line_buffers:
        print(f"FAIL  no line buffer matches {settings['labeler_macros']}")
        return 1
    strip = max(found[2] for found in line_buffers) + dbu(settings["macro_halo"])
    region = [core[0], core[1], strip + dbu(settings["labeler_width"]), core[3] - dbu(settings["north_strip"])]
    for name, component in base.items():
        if fnmatch.fnmatchcase(name, settings["labeler_cells"]) and not masters[component[0]]["block"]:
            found = box(component)
            region = [min(region[0], found[0]), min(region[1], found[1]),
                      max(region[2], found[2]), max(region[3], found[3])]
    inside = lambda found: (region[0] <= found[0] and found[2] <= region[2]  # noqa: E731
                            and region[1] <= found[1] and found[3] <= region[3])
    labeler = lambda name: fnmatch.fnmatchcase(name, settings["labeler_cells"])  # noqa: E731

    # CHANGES
    # Fill is left out: it follows the cells.
    cells = lambda design: {name: component for name, component in design.items()  # noqa: E731
                            if not fnmatch.fnmatchcase(component[0], FILL)}
    base_cells, eco_cells = cells(base), cells(eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    print(f"note  {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    print(f"note  {sum(inside(box(base_cells[name])) for name in removed)} of the removed cells lay in the labeler region")

    checks.expect(units == eco_units and die == eco_die, "same units and die")
    checks.expect(0 < len(added) <= ADDED_MAX, f"cells added ({len(added)}, at most {ADDED_MAX})")
    checks.expect(len(moved) <= MOVED_MAX, f"cells moved ({len(moved)}, at most {MOVED_MAX})")
    strays = [name for name in added if not (labeler(name) and inside(box(eco_cells[name])))]
    checks.expect(not strays, "every added cell in the labeler, by name and inside the region",
                  f"{len(strays)}, such as {strays[:3]}")
    strays = [name for name in moved + resized
              if not (labeler(name) and inside(box(base_cells[name])) and inside(box(eco_cells[name])))]
    checks.expect(not strays, "every moved cell in the labeler, by name and inside the region",
                  f"{len(strays)}, such as {strays[:3]}")

    # FROZEN
    base_macros = {name: component for name, component in base.items() if masters[component[0]]["block"]}
    eco_macros = {name: component for name, component in eco.items() if masters[component[0]]["block"]}
    shifted = sorted(name for name in base_macros if eco_macros.get(name) != base_macros[name])
    checks.expect(len(base_macros) == 8 and not shifted and len(eco_macros) == len(base_macros),
                  f"macros unmoved ({len(base_macros)})", f"{shifted[:3]}")
    changed = sorted(name for name in base_special if eco_special.get(name) != base_special[name])
    checks.expect(base_special and not changed and set(eco_special) == set(base_special),
                  f"supply wires unchanged ({', '.join(sorted(base_special))})", f"{changed}")
    checks.expect(eco_pins == base_pins, "pins unchanged")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
