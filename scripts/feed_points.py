#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routing_demand import read_settings  # noqa: E402


def read_straps(path, layer):
    """Centre x and span in y of each strap of VDD and VSS on the layer, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*- {net}\b(.*?);\s*$", section, re.S | re.M).group(1)
        found = {}
        pattern = rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\1) (\d+) \)"
        for x, y0, y1 in re.findall(pattern, body):
            found[int(x) / units] = (int(y0) / units, int(y1) / units)
        if not found:
            sys.exit(f"feed_points: no {layer} strap of {net} in {path}")
        straps[net] = found
    return straps


def feed_points(straps, offset, pitch):
    """Every crossing of the chip's straps, at offset + k * pitch, with the block's straps, row by row."""
    points = []
    top = max(high for low, high in straps.values())
    y = offset
    while y <= top:
        points.extend((x, y) for x, (low, high) in sorted(straps.items()) if low <= y <= high)
        y += pitch
    return points


def toml_list(net, layer, points):
    lines = [f"sources.{net} = ["]
    for start in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {x:.2f}, {y:.1f}]' for x, y in points[start:start + 4])
        lines.append(f"  {row},")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check or write the sign-off's feed points at the chip's strap crossings.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("settings", help="flow/settings.tcl")
    parser.add_argument("config", help="sign-off configuration with the [power] sources")
    parser.add_argument("--write", action="store_true", help="rewrite the sources in the configuration")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer = settings["strap_layer"]
    pitch = float(settings["chip_strap_pitch"])
    offsets = {"VDD": float(settings["chip_vdd_offset"]), "VSS": float(settings["chip_vss_offset"])}
    straps = read_straps(args.def_file, layer)

    with open(args.config) as handle:
        text = handle.read()
    stale = []
    for net, offset in offsets.items():
        points = feed_points(straps[net], offset, pitch)
        wanted = toml_list(net, layer, points)
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]\n", re.S | re.M)
        if not pattern.search(text):
            sys.exit(f"feed_points: {args.config} has no sources.{net}")
        if pattern.search(text).group(0) != wanted:
            stale.append(net)
            text = pattern.sub(lambda match: wanted, text)
        print(f"{net}: {len(straps[net])} straps, {len(points)} feed points")

    if stale and args.write:
        with open(args.config, "w") as handle:
            handle.write(text)
        print(f"feed_points: wrote the sources of {' and '.join(stale)}")
    elif stale:
        sys.exit(f"feed_points: the sources of {' and '.join(stale)} in {args.config} do not match the straps of "
                 f"{args.def_file}; make feed-points rewrites them")


if __name__ == "__main__":
    main()
