#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, read_placed_def  # noqa: E402
from routing_demand import read_lef, read_settings  # noqa: E402

SPARE = "spare_*"
TIE = re.compile(r"^spare_\d+_(low|high)_\d+$")


# INPUTS
# Each pin's net, and the Metal5 shapes of each supply net.
def pin_nets(nets):
    return {(owner, pin): net for net, terminals in nets.items() for owner, pin in terminals}


def metal5_shapes(text):
    shapes = {}
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        return shapes
    for entry in match.group(1).split(";"):
        net = re.search(r"-\s+(\S+)", entry)
        if not net:
            continue
        found = re.findall(r"(?:ROUTED|NEW)\s+Metal5\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)",
                           entry)
        shapes[net.group(1)] = sorted((width, " ".join(points.split())) for width, points in found)
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Holds a metal-only ECO to what the sign-off cannot judge.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("settings")
    parser.add_argument("chains", help="the base's scan chain report")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers, masters = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
    units, die, base, base_ports, base_nets, _, base_text = read_placed_def(arguments.base_def)
    _, _, eco, _, eco_nets, _, eco_text = read_placed_def(arguments.eco_def)
    dbu = lambda value: round(float(value) * units)  # noqa: E731
    checks = Checks()

    def box(name, design):
        component = design[name]
        width, height = masters[component["master"]]["size"]
        return (component["x"], component["y"], component["x"] + dbu(width), component["y"] + dbu(height))

    # LABELER REGION
    # The line-buffer column, the sparse strip east of it, and the box of the
    # labeler's own cells in the base.
    core = (die[0] + dbu(settings["core_margin_x"]), die[1] + dbu(settings["core_margin_y"]),
            die[2] - dbu(settings["core_margin_x"]), die[3] - dbu(settings["core_margin_y"]))
    line_buffers = [box(name, base) for name, component in base.items()
                    if fnmatch.fnmatchcase(name, settings["labeler_macros"]) and masters[component["master"]]["block"]]
    if not line_buffers:
        print(f"FAIL  no line buffer matches {settings['labeler_macros']}")
        return 1
    region = [core[0], core[1], max(found[2] for found in line_buffers) + dbu(settings["macro_halo"])
              + dbu(settings["labeler_width"]), core[3] - dbu(settings["north_strip"])]
    for name, component in base.items():
        if fnmatch.fnmatchcase(name, settings["labeler_cells"]) and not masters[component["master"]]["block"]:
            found = box(name, base)
            region = [min(region[0], found[0]), min(region[1], found[1]),
                      max(region[2], found[2]), max(region[3], found[3])]

    def inside(found):
        return region[0] <= found[0] and found[2] <= region[2] and region[1] <= found[1] and found[3] <= region[3]

    # SPARES USED
    # A spare is in use when any of its pins is on another net than in the
    # base, or when an input has left the group's ties.
    base_pins, eco_pins = pin_nets(base_nets), pin_nets(eco_nets)
    spares = sorted(name for name in base if fnmatch.fnmatchcase(name, SPARE) and not TIE.match(name.rsplit("_", 1)[0]))
    used = sorted({owner for (owner, pin) in set(base_pins) | set(eco_pins)
                   if fnmatch.fnmatchcase(owner, SPARE) and base_pins.get((owner, pin)) != eco_pins.get((owner, pin))})
    by_master = {}
    for name in used:
        by_master[base[name]["master"]] = by_master.get(base[name]["master"], 0) + 1
    print(f"note  {len(used)} spares in use: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    strays = [name for name in used if name not in eco or not inside(box(name, eco))]
    checks.expect(used and not strays, "every spare in use lies in the labeler region",
                  f"{len(strays)}, such as {strays[:3]}")

    # NEW REGISTER
    # The one spare flop whose D has left its tie. Its clock, scan input and
    # output nets are the base's, its leaf has no clock gate above it, and
    # the base's chain report lists it.
    flops = [name for name in used if base[name]["master"] == settings["scan_flop"]]
    untied = [name for name in flops if not TIE.match(eco_pins.get((name, "D"), "") .replace("\\", ""))]
    checks.expect(len(flops) == 1 and untied == flops, "one spare flop holds the new bit", f"{flops}")
    if len(flops) == 1:
        flop = flops[0]
        same = all(base_pins.get((flop, pin)) == eco_pins.get((flop, pin)) for pin in ("CLK", "SCD", "SCE"))
        checks.expect(same, f"{flop} keeps the clock, scan input and scan enable of the base")
        leaf = eco_pins.get((flop, "CLK"))
        drivers = {net: owner for net, terminals in eco_nets.items() for owner, pin in terminals
                   if owner in eco and pin in ("X", "Y", "GCLK", "Q")}
        driver, gated, seen = drivers.get(leaf), False, set()
        while driver and driver in eco and driver not in seen:
            seen.add(driver)
            if eco[driver]["master"] == settings["clock_gate_cell"]:
                gated = True
                break
            driver = drivers.get(eco_pins.get((driver, "A")) or eco_pins.get((driver, "A0")))
        checks.expect(leaf is not None and fnmatch.fnmatchcase(drivers.get(leaf, ""), "clkbuf_leaf_*") and not gated,
                      f"{flop} sits on an ungated leaf ({leaf}, driven by {drivers.get(leaf)})")
        with open(arguments.chains) as handle:
            members = [line.split()[1] for line in handle if line.strip()]
        checks.expect(flop in members, f"{flop} is in a scan chain of the base")

    # SUPPLY STRAPS
    # The sign-off's frozen layers cannot tell Metal5 straps from signal
    # wires on Metal5.
    base_straps, eco_straps = metal5_shapes(base_text), metal5_shapes(eco_text)
    changed = sorted(net for net in set(base_straps) | set(eco_straps) if base_straps.get(net) != eco_straps.get(net))
    checks.expect(any(base_straps.values()) and not changed,
                  f"Metal5 supply straps unchanged ({sum(len(found) for found in base_straps.values())} shapes)",
                  f"{changed}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
