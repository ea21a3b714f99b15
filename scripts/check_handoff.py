#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks  # noqa: E402
from routing_demand import read_settings  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
VIEWS = ["clenc.odb", "clenc.def", "clenc.gds", "clenc.lef", "clenc.v"] + \
    [f"clenc_{corner}.lib" for corner in CORNERS] + [f"clenc_{corner}.spef" for corner in CORNERS] + \
    [f"clenc_{mode}.sdc" for mode in MODES]
SESSIONS = ["views_func", "views_shift", "model_slow", "model_fast", "readback_func", "readback_shift"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


# INPUTS
def read_text(path):
    with open(path) as handle:
        return handle.read()


def read_pin_order(path):
    order = []
    for line in read_text(path).splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            order.append(words[1])
    return order


def read_abstract(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*\n(.*?)^  END \1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        use = re.search(r"USE (\w+)", match.group(2))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else None, "shapes": shapes}
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return {"name": macro.group(1), "block": "CLASS BLOCK" in body, "size": (width, height),
            "pins": pins, "obstructed": obstructed}


def read_liberty(path):
    """Pins of the one cell, each with its direction, clock flag and timing groups."""
    text = read_text(path)
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    pins = {}
    pin = timing = None
    for line in text.splitlines():
        if re.match(r'\s*bus\(', line):
            pin = timing = None
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": []})
            timing = None
            continue
        if pin is None:
            continue
        if re.match(r"\s*timing\(\)", line):
            timing = {"related": None, "type": None, "early": False, "values": []}
            pin["arcs"].append(timing)
        elif match := re.match(r"\s*direction : (\w+);", line):
            pin["direction"] = match.group(1)
        elif re.match(r"\s*clock : true;", line):
            pin["clock"] = True
        elif timing and (match := re.match(r'\s*related_pin : "([^"]+)";', line)):
            timing["related"] = match.group(1)
        elif timing and (match := re.match(r"\s*timing_type : (\w+);", line)):
            timing["type"] = match.group(1)
        elif timing and re.match(r"\s*sdf_cond :", line):
            timing["early"] = True
        elif timing and re.match(r"\s*values\(", line):
            timing["values"] += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", line.split("(", 1)[1])]
    return cell.group(1) if cell else None, pins


def read_spef(path):
    """Design name, port count and total capacitance in pF."""
    design, unit, ports, total = None, None, 0, 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                section = None
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports" and line.strip():
                ports += 1
            elif section == "ports":
                section = None
    return design, ports, total * (unit or 0.0)


def read_session(path):
    """Worst slacks, drivers without parasitics and other findings of a session report."""
    slack, bare, findings = {}, None, []
    if not os.path.isfile(path):
        return slack, bare, [f"no report {path}"]
    for line in read_text(path).splitlines():
        if match := re.match(r"worst slack (max|min) (\S+)", line):
            slack[match.group(1)] = float(match.group(2))
        elif match := re.match(r"loaded drivers without parasitics (\d+)", line):
            bare = int(match.group(1))
        elif line.strip() and not re.match(r"tns |Found \d+ (partially )?unannotated drivers", line):
            findings.append(line.strip())
        if re.match(r"Found [1-9]\d* partially unannotated", line):
            findings.append(line.strip())
    return slack, bare, findings


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of one revision.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("work", help="folder of the session reports")
    parser.add_argument("settings")
    parser.add_argument("pin_order")
    arguments = parser.parse_args()

    checks = Checks()
    settings = read_settings(arguments.settings)
    north = read_pin_order(arguments.pin_order)
    south = settings["south_pins"]
    view = lambda name: os.path.join(arguments.views, name)  # noqa: E731

    # FILES
    missing = [name for name in VIEWS if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    checks.expect(not missing, f"all {len(VIEWS)} views written", f"missing or empty: {missing}")
    for name in VIEWS:
        if name not in missing:
            print(f"note  {name:18} {os.path.getsize(view(name)):>12,} bytes")
    if missing:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    # ABSTRACT
    abstract = read_abstract(view("clenc.lef"))
    checks.expect(abstract is not None and abstract["name"] == "clenc" and abstract["block"], "LEF has the block clenc")
    if abstract:
        height = abstract["size"][1]
        pins = abstract["pins"]
        supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        signals = set(pins) - supplies
        checks.expect(signals == set(north) | set(south), f"LEF has every port ({len(signals)})",
                      f"missing {sorted((set(north) | set(south)) - signals)[:5]}, extra {sorted(signals - set(north) - set(south))[:5]}")
        shapeless = sorted(name for name in signals if not pins[name]["shapes"])
        checks.expect(not shapeless, "every port has a pin shape", f"{shapeless[:5]}")
        on_north = [name for name in north if name in pins and
                    any(abs(shape[4] - height) < 1e-3 for shape in pins[name]["shapes"])]
        checks.expect(len(on_north) == len(north), f"seg_* and pk_* on the north edge ({len(on_north)})",
                      f"{sorted(set(north) - set(on_north))[:5]}")
        on_south = [name for name in south if name in pins and
                    any(abs(shape[2]) < 1e-3 for shape in pins[name]["shapes"])]
        checks.expect(len(on_south) == len(south), f"clock, reset and scan pins on the south edge ({len(on_south)})",
                      f"{sorted(set(south) - set(on_south))[:5]}")
        if len(on_north) == len(north):
            xs = [min(shape[1] for shape in pins[name]["shapes"]) for name in north]
            checks.expect(all(a < b for a, b in zip(xs, xs[1:])), "north pins in the order of the pin-order file")
        layers = {shape[0] for name in signals for shape in pins[name]["shapes"]}
        checks.expect(layers == {settings["pin_layer_vertical"]}, f"signal pins on {sorted(layers)}")
        checks.expect(supplies == {"VDD", "VSS"} and
                      all({shape[0] for shape in pins[name]["shapes"]} == {settings["strap_layer"]} for name in supplies),
                      f"VDD and VSS pins on {settings['strap_layer']}", f"{sorted(supplies)}")
        checks.expect(set(SIGNAL_LAYERS) <= abstract["obstructed"],
                      f"obstructions on {sorted(abstract['obstructed'])}")
        checks.expect("TopMetal2" not in abstract["obstructed"], "TopMetal2 left to the chip")

    # SESSIONS
    sessions = {name: read_session(os.path.join(arguments.work, f"{name}.rpt")) for name in SESSIONS}
    for name, (slack, bare, findings) in sessions.items():
        checks.expect(bare == 0 and not findings, f"{name}: parasitics on every loaded driver, no constraint gaps",
                      f"{bare} drivers without parasitics, {findings[:3]}")

    # SDC
    constraints = {mode: read_text(view(f"clenc_{mode}.sdc")) for mode in MODES}
    clocks = {mode: re.findall(r"create_clock -name (\S+)", text) for mode, text in constraints.items()}
    checks.expect(clocks == {"func": ["clk"], "shift": ["scan_clk"]}, f"SDC clocks {clocks}")
    outside = [mode for mode, text in constraints.items() if re.search(r"^\s*source\b", text, re.M)]
    checks.expect(not outside, "SDC stands alone", f"{outside} source other files")
    for mode in MODES:
        source = sessions[f"views_{mode}"][0]
        readback = sessions[f"readback_{mode}"][0]
        same = set(source) == {"max", "min"} and all(abs(source[key] - readback.get(key, 1e9)) <= 0.001 for key in source)
        checks.expect(same, f"{mode} SDC read back on the netlist and SPEF, same slack {readback}",
                      f"routed database {source}")
    held = set(re.findall(r"set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", constraints["func"]))
    other_clocks = {port for mode in MODES for port in re.findall(r"create_clock .*\[get_ports \{?([^}\]]+)\}?\]",
                                                                     constraints[mode])} - {"clk"}

    # TIMING MODELS
    models = {}
    for corner in CORNERS:
        cell, model = read_liberty(view(f"clenc_{corner}.lib"))
        models[corner] = model
        checks.expect(cell == "clenc", f"{corner} model has the cell clenc", f"{cell}")
        if abstract:
            directions = {name: pins[name]["direction"].lower() for name in signals}
            wrong = sorted(name for name in directions if model.get(name, {}).get("direction") != directions[name])
            checks.expect(not wrong, f"{corner} model has every port with its direction", f"{wrong[:5]}")
        checks.expect(model.get("clk", {}).get("clock"), f"{corner} model has the clock clk")
        inputs = [name for name, pin in model.items() if pin["direction"] == "input"
                  and name != "clk" and name not in held and name not in other_clocks]
        unchecked = [name for name in inputs
                     if not {"setup_rising", "hold_rising"} <= {arc["type"] for arc in model[name]["arcs"] if arc["related"] == "clk"}]
        checks.expect(inputs and not unchecked, f"{corner} model has setup and hold on {len(inputs)} inputs",
                      f"{unchecked[:5]}")
        outputs = [name for name, pin in model.items() if pin["direction"] == "output"]
        launched = [name for name in outputs
                    if any(arc["type"] == "rising_edge" and arc["related"] == "clk" for arc in model[name]["arcs"])]
        checks.expect(outputs and len(launched) == len(outputs),
                      f"{corner} model has clock-to-output on {len(launched)} of {len(outputs)} outputs",
                      f"{sorted(set(outputs) - set(launched))[:5]}")
    print(f"note  inputs without checks in the functional model: {sorted(held | other_clocks)}")

    # A fast model written with the slow corner also loaded takes slow
    # figures, which would hide hold misses at the chip.
    def latest(model, name, kind):
        values = [value for arc in model.get(name, {}).get("arcs", []) if arc["type"] == kind and not arc["early"]
                  for value in arc["values"]]
        return max(values) if values else None
    ratios = {}
    for name, pin in models["slow"].items():
        if pin["direction"] == "output":
            slow, fast = latest(models["slow"], name, "rising_edge"), latest(models["fast"], name, "rising_edge")
            ratios[name] = fast / slow if slow and fast else None
    worst = max((name for name in ratios if ratios[name]), key=ratios.get, default=None)
    checks.expect(ratios and all(ratio and ratio < 1.0 for ratio in ratios.values()),
                  f"fast clock-to-output below slow on {len(ratios)} outputs"
                  + (f", at most {ratios[worst]:.2f} of it ({worst})" if worst else ""))
    for kind in ("minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
        slow, fast = latest(models["slow"], "clk", kind), latest(models["fast"], "clk", kind)
        checks.expect(slow and fast and fast < slow, f"fast {kind} of clk below slow ({fast} against {slow} ns)")

    # PARASITICS
    spef = {corner: read_spef(view(f"clenc_{corner}.spef")) for corner in CORNERS}
    for corner, (design, ports, total) in spef.items():
        checks.expect(design == "clenc" and ports == len(north) + len(south),
                      f"{corner} SPEF of clenc, {ports} ports, {total:.1f} pF in all")
    checks.expect(spef["slow"][2] > spef["fast"][2], "SPEF per corner, slow above fast",
                  f"{spef['slow'][2]:.1f} and {spef['fast'][2]:.1f} pF")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
