#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routing_demand import read_lef, read_settings  # noqa: E402

DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# INPUTS
# Instances of the synthesized netlist by master.
def read_netlist_masters(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($", line.rstrip())
            if match and match.group(1) != "module":
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def read_placed_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) for v in halo.groups()] if halo else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
        pins[match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": x,
            "y": y,
            "bottom": y + int(layer.group(3)) if place and layer else None,
            "top": y + int(layer.group(5)) if place and layer else None,
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = match.group(2).split("+", 1)[0]
            nets[match.group(1)] = [(owner.replace("\\", ""), pin)
                                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    special_layers = set()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        special_layers = {layer for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", match.group(1))
                          if int(width) > 0}
    return units, die, components, pins, nets, special_layers, text


# CHECKS
class Checks:
    def __init__(self, misses=()):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.misses = set(misses)  # keys of checks that stand as listed misses

    def expect(self, condition, label, detail="", key=None):
        if key is not None and key in self.misses:
            # A listed miss prints as such while it is missed, and fails the
            # run once it is met, so that the list is mended.
            if condition:
                self.failed += 1
                print(f"FAIL  {label}: met, but listed as a miss ({key})")
            else:
                self.missed += 1
                print(f"MISS  {label}{': ' + detail if detail else ''} (listed miss {key})")
            return
        if condition:
            self.passed += 1
            print(f"pass  {label}")
        else:
            self.failed += 1
            print(f"FAIL  {label}{': ' + detail if detail else ''}")

    def summary(self):
        misses = f", {self.missed} listed misses" if self.missed else ""
        return f"{self.passed} passed, {self.failed} failed{misses}"


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_inside(box, boxes):
    total = 0
    for other in boxes:
        width = min(box[2], other[2]) - max(box[0], other[0])
        height = min(box[3], other[3]) - max(box[1], other[1])
        if width > 0 and height > 0:
            total += width * height
    return total


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("pin_order")
    parser.add_argument("--density_margin", type=float, default=5.0,
                        help="points that legalization may add to a channel's density cap")
    parser.add_argument("--clock_tree", action="store_true",
                        help="the layout has its clock tree: check the leaves and the spare sink")
    parser.add_argument("--eco_flop",
                        help="the layout carries the ECO: this flop took the spare sink and lengthened the short chain")
    parser.add_argument("--synthesis", required=True,
                        help="the synthesized netlist, whose cells with scan the outline holds")
    parser.add_argument("--limits", required=True,
                        help="the specification's limits, whose cells figure is the planned ceiling")
    parser.add_argument("--miss", action="append", default=[], choices=["cells", "starting", "placed"],
                        help="a check that stands as a listed miss: printed as MISS while missed, a failure once met")
    parser.add_argument("--pins_like",
                        help="a placed DEF of another outline whose pins this one must keep, at the same x and edge")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers, masters = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
    units, die, components, pins, nets, special_layers, text = read_placed_def(arguments.def_file)
    um = lambda value: value / units  # noqa: E731
    dbu = lambda value: round(float(value) * units)  # noqa: E731
    checks = Checks(arguments.miss)

    def box_of(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        return (component["x"], component["y"], component["x"] + dbu(width), component["y"] + dbu(height))

    core = (die[0] + dbu(settings["core_margin_x"]), die[1] + dbu(settings["core_margin_y"]),
            die[2] - dbu(settings["core_margin_x"]), die[3] - dbu(settings["core_margin_y"]))
    macros = {name: box_of(name) for name, component in components.items() if masters[component["master"]]["block"]}
    # Fill cells of a routed layout take no part in the densities.
    cells = {name: box_of(name) for name, component in components.items()
             if not masters[component["master"]]["block"] and component["x"] is not None
             and not fnmatch.fnmatchcase(component["master"], "sg13g2_fill_*")}

    # UTILIZATION
    # The outline holds the synthesis, every flop counted as its scan twin, at
    # the starting utilization; repair then adds buffers up to a ceiling.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    synthesized = read_netlist_masters(arguments.synthesis)
    unknown = sorted(master for master in synthesized if master not in masters)
    checks.expect(not unknown, f"synthesized netlist: every master in the libraries",
                  f"unknown {', '.join(unknown[:5])}")
    cell_masters = {master: count for master, count in synthesized.items()
                    if master in masters and not masters[master]["block"]}
    cell_count = sum(cell_masters.values())
    flops = cell_masters.get("sg13g2_dfrbpq_1", 0)
    checks.expect(cell_count > 0 and flops > 0, f"synthesized netlist: {cell_count:,} cells, {flops:,} flops")
    with open(arguments.limits, "rb") as handle:
        planned = int(tomllib.load(handle)["cells"])
    checks.expect(cell_count <= planned, f"synthesized cells {cell_count:,} (at most {planned:,} planned)", key="cells")
    area_of = lambda master: masters[master]["size"][0] * masters[master]["size"][1]  # noqa: E731
    cell_area = sum(count * area_of(master) for master, count in cell_masters.items())
    scan_area = cell_area + flops * (area_of("sg13g2_sdfrbpq_1") - area_of("sg13g2_dfrbpq_1"))
    starting = 100.0 * (dbu(scan_area) * dbu(1) + macro_area) / core_area
    target = 100.0 * float(settings["core_utilization"])
    checks.expect(abs(starting - target) <= 0.5,
                  f"starting utilization {starting:.1f}% (target {target:.0f}%), "
                  f"{scan_area:,.0f} um2 of cells with scan from {cell_count:,} synthesized cells", key="starting")
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for box in list(macros.values()) + list(cells.values()))
    utilization = 100.0 * used / core_area
    ceiling = float(settings["placed_utilization_max"])
    checks.expect(utilization <= ceiling, f"placed utilization {utilization:.1f}% (at most {ceiling:.0f}%)", key="placed")
    width, height = um(core[2] - core[0]), um(core[3] - core[1])
    if "core_sites" in settings:
        sites = round(width / 0.48)
        checks.expect(sites == int(settings["core_sites"]), f"core {width:.2f} x {height:.2f} um, {sites} sites wide",
                      f"{settings['core_sites']} wanted")
    else:
        aspect = float(settings["core_aspect"])
        checks.expect(abs(width / height - aspect) <= 0.05 * aspect, f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")
    unplaced = [name for name, component in components.items() if component["x"] is None]
    checks.expect(not unplaced, f"every instance placed ({len(components)})", f"{len(unplaced)} unplaced, such as {unplaced[:3]}")

    # MACROS
    checks.expect(len(macros) == 8, f"eight macros ({len(macros)})")
    grid = dbu(0.005)
    for name, box in sorted(macros.items()):
        component = components[name]
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        checks.expect(orient in ("R0", "MX"), f"{name} in R0 or MX ({orient})")
        checks.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"{name} fixed ({component['status']})")
        checks.expect(box[0] % grid == 0 and box[1] % grid == 0, f"{name} on the manufacturing grid")
        checks.expect(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                      f"{name} inside the core")
        checks.expect(box[3] <= core[3] - dbu(settings["north_strip"]), f"{name} below the north strip")
        halo = component["halo"]
        checks.expect(halo is not None and min(halo) >= dbu(settings["macro_halo"]),
                      f"{name} halo of {settings['macro_halo']} um", f"halo {halo}")
        flush = box[0] == core[0] or box[1] == core[1] or box[2] == core[2]
        paired = any(box[0] < other[2] and other[0] < box[2] and (other[1] == core[1] or other[0] == core[0] or other[2] == core[2])
                     for other_name, other in macros.items() if other_name != name)
        checks.expect(flush or paired, f"{name} flush with the core edge or paired with a macro that is")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            checks.expect(not boxes_overlap(macros[first], macros[second]), f"{first} clear of {second}")

    # KEEP-OUTS
    intruders = []
    for name, box in macros.items():
        halo = components[name]["halo"] or [0, 0, 0, 0]
        zone = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        intruders += [cell for cell, cell_box in cells.items() if boxes_overlap(zone, cell_box)]
    checks.expect(not intruders, "no cell inside a macro or its halo", f"{len(intruders)}, such as {intruders[:3]}")

    # Facing pairs: the lower macro is MX and faces up, the upper one R0 and
    # faces down, into a channel whose density stays under its cap.
    cell_boxes = list(cells.values())
    back_to_back = int(settings.get("fifo_corner") == "north-east")
    channel_cap = float(settings["channel_density"]) + arguments.density_margin
    facing = 0
    for first in names:
        for second in names:
            low, high = macros[first], macros[second]
            if first == second or not (low[0] < high[2] and high[0] < low[2]) or high[1] <= low[3]:
                continue
            channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
            if any(boxes_overlap(channel, macros[other]) for other in names if other not in (first, second)):
                continue
            if back_to_back and "u_fifo_" in first and "u_fifo_" in second:
                orients = (DEF_ORIENT[components[first]["orient"]], DEF_ORIENT[components[second]["orient"]])
                checks.expect(orients == ("R0", "MX"), f"{first} and {second} back to back, facing out", f"{orients}")
                continue
            facing += 1
            orients = (DEF_ORIENT[components[first]["orient"]], DEF_ORIENT[components[second]["orient"]])
            checks.expect(orients == ("MX", "R0"), f"{first} and {second} face their channel", f"{orients}")
            density = 100.0 * area_inside(channel, cell_boxes) / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
            checks.expect(density <= channel_cap,
                          f"channel {um(channel[3] - channel[1]):.0f} um above {first}: density {density:.0f}% (cap {channel_cap:.0f}%)")
    checks.expect(facing == 4 - back_to_back, f"{4 - back_to_back} facing pairs ({facing})")

    # Escape channel between the code pair and the FIFO pair.
    lookup = {pattern: [name for name in names if f"{pattern}." in name] for pattern in ("u_codes", "u_count", "u_fifo_lo", "u_fifo_hi", "u_lb_a0")}
    if all(len(found) == 1 for found in lookup.values()):
        codes, count = macros[lookup["u_codes"][0]], macros[lookup["u_count"][0]]
        fifo_lo, fifo_hi = macros[lookup["u_fifo_lo"][0]], macros[lookup["u_fifo_hi"][0]]
        if settings.get("fifo_corner") == "north-east":
            checks.expect(fifo_lo[2] == core[2] and fifo_hi[2] == core[2] and fifo_hi[3] > (core[1] + core[3]) / 2,
                          "FIFO pair in the north-east corner")
            checks.expect(um(fifo_lo[0] - max(codes[2], count[2])) >= 60.0 or fifo_lo[1] - max(codes[3], count[3]) >= dbu(60.0),
                          "FIFO pair clear of the code pair by at least 60 um")
        else:
            escape = (max(codes[2], count[2]), core[1], min(fifo_lo[0], fifo_hi[0]), fifo_hi[3] + dbu(settings["escape_overhang"]))
            checks.expect(um(escape[2] - escape[0]) >= 60.0, f"escape channel {um(escape[2] - escape[0]):.0f} um wide (at least 60)")
            checks.expect(not any(boxes_overlap(escape, box) for box in macros.values()),
                          "escape channel free of macros from the south edge to above fifo_hi")
            density = 100.0 * area_inside(escape, cell_boxes) / ((escape[2] - escape[0]) * (escape[3] - escape[1]))
            cap = float(settings["escape_density"]) + arguments.density_margin
            checks.expect(density <= cap, f"escape channel density {density:.0f}% (cap {cap:.0f}%)")
        lb_right = max(box[2] for name, box in macros.items() if "u_lb_" in name)
        labeler_left = lb_right + dbu(settings["macro_halo"])
        labeler = (labeler_left, core[1], labeler_left + dbu(settings["labeler_width"]), core[3] - dbu(settings["north_strip"]))
        density = 100.0 * area_inside(labeler, cell_boxes) / ((labeler[2] - labeler[0]) * (labeler[3] - labeler[1]))
        cap = float(settings["labeler_density"]) + arguments.density_margin
        checks.expect(density <= cap, f"labeler region density {density:.0f}% (cap {cap:.0f}%)")
        # Only registers keep their module's name in the flat netlist.
        registers = {name: box for name, box in cells.items() if components[name]["master"].startswith("sg13g2_sdf")}
        inside = [name for name, box in registers.items() if boxes_overlap(labeler, box)]
        share = sum(fnmatch.fnmatchcase(name, settings["labeler_cells"]) for name in inside) / max(1, len(inside))
        print(f"note  {100 * share:.0f}% of the {len(inside)} registers in the labeler region are the labeler's")
        free_stretch = (lb_right, count[0])
    else:
        checks.expect(False, "macros found by instance name", f"{lookup}")
        free_stretch = (core[0], core[2])

    # PINS
    order = {"west": [], "east": []}
    with open(arguments.pin_order) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                order[words[0]].append(words[1])
    north = order["west"] + order["east"]
    missing = [name for name in north + settings["south_pins"] if name not in pins or pins[name]["x"] is None]
    checks.expect(not missing, "every ordered pin placed", f"{missing[:5]}")
    others = sorted(set(pins) - set(north) - set(settings["south_pins"]))
    checks.expect(not others, "every port in a pin list", f"{others[:5]}")
    if not missing:
        checks.expect(all(pins[name]["top"] == die[3] for name in north), "seg_* and pk_* on the north edge")
        xs = [pins[name]["x"] for name in north]
        checks.expect(all(a < b for a, b in zip(xs, xs[1:])), "north pins in the order of the pin-order file")
        middle = (die[0] + die[2]) / 2
        checks.expect(all(pins[name]["x"] < middle for name in order["west"]), "seg_* in the west half")
        checks.expect(all(pins[name]["x"] > middle for name in order["east"]), "pk_* in the east half")
        south = settings["south_pins"]
        checks.expect(all(pins[name]["bottom"] == die[1] for name in south), "clocks, reset and scan pins on the south edge")
        checks.expect(all(free_stretch[0] <= pins[name]["x"] <= free_stretch[1] for name in south),
                      "south pins between the line buffers and the count macro")
        flush = [box for box in macros.values() if box[1] == core[1]]
        checks.expect(not any(box[0] <= pins[name]["x"] <= box[2] for name in south for box in flush),
                      "no south pin under a macro flush with the edge")
        if arguments.pins_like:
            other_units, other_die, _, other_pins, _, _, _ = read_placed_def(arguments.pins_like)
            moved = [name for name in north + south
                     if name not in other_pins or other_pins[name]["x"] is None
                     or abs(pins[name]["x"] / units - other_pins[name]["x"] / other_units) > 0.001
                     or (name in north) != (other_pins[name]["top"] == other_die[3])]
            checks.expect(not moved, f"north and south pins where {os.path.basename(arguments.pins_like)} has them",
                          f"{len(moved)} moved, such as {moved[:3]}")

    # ROUTING LAYERS
    order_of = {name: index for index, name in enumerate(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"])}
    top_signal = settings["signal_layer_max"]
    checks.expect(top_signal == "Metal5", f"signals end on {top_signal}")
    pin_layers = {pin["layer"] for pin in pins.values()}
    checks.expect(all(order_of.get(layer, 99) <= order_of[top_signal] for layer in pin_layers),
                  f"signal pins on {sorted(pin_layers)}")
    checks.expect("TopMetal2" not in special_layers and not re.search(r"\bTopMetal2\b", text.split("END PINS")[1]),
                  "TopMetal2 empty")
    checks.expect(special_layers <= {"Metal1", "Metal5", "TopMetal1"}, f"supply wires on {sorted(special_layers)}")

    # SCAN
    scan_flops = settings["scan_flops"]
    flops = {name for name, component in components.items() if fnmatch.fnmatchcase(component["master"], scan_flops)}
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_s?df", component["master"]) and name not in flops]
    checks.expect(not plain, f"every flop is a {scan_flops} scan flop ({len(flops)})", f"{len(plain)} others, such as {plain[:3]}")

    # Loads of each net: cell inputs and the scan output ports.
    outputs = ("Q", "X", "Y", "L_HI", "L_LO")
    loads = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if (owner == "PIN" and pin.startswith("scan_out")) or (owner in components and pin not in outputs):
                loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            net_of[(owner, pin)] = net

    def through(owner):
        """The output net of a buffer or inverter that a scan net may pass."""
        master = components[owner]["master"]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return net_of.get((owner, "X"))
        if re.match(r"sg13g2_inv", master):
            return net_of.get((owner, "Y"))
        return None

    def reach(net):
        """Loads of a net and of the buffer and inverter trees behind it."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner != "PIN" and through(owner):
                    frontier.append(through(owner))
                else:
                    found.append((owner, pin))
        return found

    chains = []
    chain_count = int(settings["scan_chains"])
    for chain in range(chain_count):
        members, net, end = [], net_of.get(("PIN", f"scan_in[{chain}]")), None
        while net is not None and end is None and len(members) <= len(flops):
            follow = None
            for owner, pin in reach(net):
                if owner == "PIN" and pin == f"scan_out[{chain}]":
                    end = pin
                elif owner in flops and pin == "SCD":
                    members.append(owner)
                    follow = net_of.get((owner, "Q"))
            net = follow
        chains.append(members)
        checks.expect(end is not None, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(members)} flops)")
        if members:
            tail_bar = settings["scan_chain_tail_bar"]
            checks.expect(not fnmatch.fnmatchcase(members[-1], tail_bar),
                          f"chain {chain} does not end on a synchronizer's first stage ({members[-1]})")
    lengths = [len(members) for members in chains]
    checks.expect(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop {lengths}")
    short_pattern = settings["scan_short_chain"]
    counts = [sum(fnmatch.fnmatchcase(name, short_pattern) for name in members) for members in chains]
    busiest = counts.index(max(counts))
    if arguments.eco_flop:
        owner = [index for index, members in enumerate(chains) if arguments.eco_flop in members]
        checks.expect(len(owner) == 1 and owner[0] == busiest and lengths[busiest] == max(lengths)
                      and max(lengths) - min(lengths) == 1,
                      f"{arguments.eco_flop} lengthened chain {busiest}, with most {short_pattern} flops, by one")
    else:
        checks.expect(lengths[busiest] == min(lengths),
                      f"chain {busiest}, with most {short_pattern} flops ({counts[busiest]}), is a short one")
    stitched = [name for members in chains for name in members]
    checks.expect(len(stitched) == len(set(stitched)) and set(stitched) == flops,
                  f"every scan flop in exactly one chain ({len(set(stitched))} of {len(flops)})")

    # scan_en reaches every scan flop and every clock gate's test enable,
    # uninverted, through a tree of buffers.
    gates = {name for name, component in components.items() if component["master"] == settings["clock_gate_cell"]}
    enable_net = net_of.get(("PIN", "scan_en"))
    reached, inverted, fanout, frontier = set(), set(), 0, [(enable_net, False)]
    while frontier:
        net, inverting = frontier.pop()
        sinks = loads.get(net, [])
        fanout = max(fanout, len(sinks))
        for owner, pin in sinks:
            if (owner in flops or owner in gates) and pin == "SCE":
                (inverted if inverting else reached).add(owner)
            elif owner != "PIN" and through(owner):
                frontier.append((through(owner), inverting != components[owner]["master"].startswith("sg13g2_inv")))
    checks.expect(reached & flops == flops and not inverted,
                  f"scan_en reaches every scan flop ({len(reached & flops)} of {len(flops)}, {len(inverted)} inverted)")
    checks.expect(bool(gates) and reached & gates == gates,
                  f"scan_en reaches the test enable of every clock gate ({len(reached & gates)} of {len(gates)})")
    checks.expect(fanout <= 16, f"scan_en tree fans out at most 16 a net ({fanout})")

    # CLOCK LEAVES
    # Leaves hold at most 8 sinks, and one leaf beside the line buffers keeps
    # a free sink, on a flop of a short chain, for the flop of a later change
    # of the labeler's join.
    if arguments.clock_tree:
        leaf_limit = int(settings["leaf_sinks"])
        reach_um = float(settings["spare_leaf_reach"])
        chain_of = {name: index for index, members in enumerate(chains) for name in members}
        buffers = {name: macros[name] for name in macros if fnmatch.fnmatchcase(name, settings["labeler_macros"])}
        leaves = {}
        for net, terminals in nets.items():
            drivers = [owner for owner, pin in terminals
                       if owner in components and fnmatch.fnmatchcase(owner, "clkbuf_leaf_*") and pin == "X"]
            if drivers:
                sinks = [(owner, pin) for owner, pin in terminals if owner not in drivers]
                leaves[net] = (drivers[0], sinks)
        checks.expect(bool(leaves), f"clock tree leaves found ({len(leaves)})")
        crowded = [net for net, (driver, sinks) in leaves.items() if len(sinks) > leaf_limit]
        checks.expect(not crowded, f"every leaf drives at most {leaf_limit} sinks", f"{len(crowded)}, such as {crowded[:3]}")

        def gated(driver):
            """Whether a clock gate lies between the clock port and a tree cell."""
            seen = set()
            while driver in components and driver not in seen:
                seen.add(driver)
                if components[driver]["master"] == settings["clock_gate_cell"]:
                    return True
                source = net_of.get((driver, "A"))
                upstream = [owner for owner, pin in nets.get(source, [])
                            if owner in components and pin in outputs + ("GCLK",)]
                if not upstream:
                    return False
                driver = upstream[0]
            return False

        def distance_um(name):
            x, y = components[name]["x"], components[name]["y"]
            gaps = [math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for box in buffers.values()]
            return um(min(gaps)) if gaps else float("inf")

        # Spare flops load on every edge whatever the clock gates do.
        spare_flops = {name for name in flops if fnmatch.fnmatchcase(name, "spare_*")}
        hosted = {owner: driver for net, (driver, sinks) in leaves.items() for owner, pin in sinks if owner in spare_flops}
        stray = sorted(name for name in spare_flops if name not in hosted or gated(hosted[name]))
        checks.expect(bool(spare_flops) and not stray,
                      f"every spare flop sits on an ungated leaf ({len(spare_flops) - len(stray)} of {len(spare_flops)})",
                      f"{stray[:3]}")

        if arguments.eco_flop:
            hosts = [(net, driver) for net, (driver, sinks) in leaves.items()
                     if any(owner == arguments.eco_flop for owner, pin in sinks)]
            checks.expect(len(hosts) == 1 and distance_um(hosts[0][1]) <= reach_um,
                          f"{arguments.eco_flop} sits on a leaf within {reach_um:.0f} um of the line buffers",
                          f"{hosts}")
            checks.expect(len(hosts) == 1 and not gated(hosts[0][1]),
                          f"{arguments.eco_flop} sits on a leaf with no clock gate above it", f"{hosts}")
            print(checks.summary())
            return 1 if checks.failed else 0

        # The new flop joins the short chain by stitching, whatever chains
        # the other sinks of its leaf are on.
        spares = []
        for net, (driver, sinks) in leaves.items():
            if len(sinks) < leaf_limit and distance_um(driver) <= reach_um and not gated(driver):
                spares.append((distance_um(driver), net, len(sinks)))
        spares.sort()
        checks.expect(bool(spares), f"an ungated leaf within {reach_um:.0f} um of the line buffers has a free sink",
                      "none found")
        if spares:
            gap, net, used = spares[0]
            print(f"      spare sink: {net}, {used} of {leaf_limit} sinks, {gap:.1f} um from a line buffer")

    print(checks.summary())
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
