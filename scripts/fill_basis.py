#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys


def read_spef(path):
    """{net name: total capacitance in pF} of every *D_NET, and the scale of the file's capacitance unit."""
    unit = None
    names = {}
    totals = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] != "PF":
                    sys.exit(f"fill_basis: {path}: capacitance unit not in PF: {line.strip()}")
                unit = float(words[1])
            elif line.startswith("*NAME_MAP"):
                for line in stream:
                    if not line.strip():
                        continue
                    if not line.startswith("*") or not line[1].isdigit():
                        break
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"fill_basis: {path}: unparsed line: {line.strip()}")
                totals[names.get(words[1], words[1].replace("\\", ""))] = float(words[2])
    if unit is None or not totals:
        sys.exit(f"fill_basis: {path} has no capacitance unit or no nets")
    return {name: value * unit for name, value in totals.items()}, unit


def read_sample(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"fill_basis: {path} holds no net")
    return rows


def summary(values):
    return statistics.mean(values), statistics.median(values), statistics.quantiles(values, n=10)[-1], max(values)


def main():
    parser = argparse.ArgumentParser(description="Fill capacitance on the nets of the worst setup paths.")
    parser.add_argument("sample", help="nets of the worst paths (path, slack_ns, net, pin_cap_pf, wire_cap_pf)")
    parser.add_argument("without", help="slow-corner SPEF without fill")
    parser.add_argument("with_fill", help="slow-corner SPEF with the fill")
    parser.add_argument("--table", help="per-net table to write")
    parser.add_argument("--label", default="", help="name of the layout in the printed lines")
    parser.add_argument("--allowance", type=float, default=0.10, help="the allowance to compare with")
    parser.add_argument("--expect-fill", type=float, metavar="FRACTION",
                        help="fail when the mean wire increase over the sample is under FRACTION")
    args = parser.parse_args()

    sample = read_sample(args.sample)
    without, scale = read_spef(args.without)
    with_fill, _ = read_spef(args.with_fill)
    if set(without) != set(with_fill):
        sys.exit(f"fill_basis: the two extractions hold different nets ({len(without)} and {len(with_fill)})")

    # Per net, counted once
    nets = {}
    for row in sample:
        name = row["net"]
        if name in nets:
            continue
        if name not in without:
            sys.exit(f"fill_basis: {name} is not in {args.without}")
        wire, filled, pins = without[name], with_fill[name], float(row["pin_cap_pf"])
        # The timer's wire capacitance must be the one read here.
        timed = float(row["wire_cap_pf"])
        if abs(timed - wire) > max(1e-5, 0.01 * wire):
            sys.exit(f"fill_basis: {name}: the timer had {timed} pF of wire, the SPEF {wire} pF")
        nets[name] = dict(wire=wire, added=filled - wire, pins=pins, path=int(row["path"]))
    for entry in nets.values():
        entry["of_wire"] = entry["added"] / entry["wire"] if entry["wire"] > 0 else 0.0
        entry["of_total"] = entry["added"] / (entry["wire"] + entry["pins"])

    # Per path, over all of its nets
    paths = {}
    for row in sample:
        entry = nets[row["net"]]
        path = paths.setdefault(int(row["path"]), dict(slack=float(row["slack_ns"]), wire=0.0, added=0.0, pins=0.0))
        path["wire"] += entry["wire"]
        path["added"] += entry["added"]
        path["pins"] += entry["pins"]

    label = f"{args.label}: " if args.label else ""
    slacks = [path["slack"] for path in paths.values()]
    print(f"{label}{len(nets)} nets on the {len(paths)} worst setup paths (slack {min(slacks):.3f} to {max(slacks):.3f} ns)")
    of_wire = [entry["of_wire"] for entry in nets.values()]
    of_total = [entry["of_total"] for entry in nets.values()]
    worst_wire = max(nets, key=lambda name: nets[name]["of_wire"])
    worst_total = max(nets, key=lambda name: nets[name]["of_total"])
    for title, values, worst in (("of wire", of_wire, worst_wire), ("of total", of_total, worst_total)):
        mean, median, ninetieth, high = summary(values)
        print(f"{label}net increase {title}: mean {mean:.1%}, median {median:.1%}, 90th percentile {ninetieth:.1%}, "
              f"worst {high:.1%} ({worst})")
    over = sum(value > args.allowance for value in of_wire)
    print(f"{label}nets whose wire increase exceeds {args.allowance:.0%}: {over} of {len(nets)}")
    path_wire = [path["added"] / path["wire"] for path in paths.values()]
    path_total = [path["added"] / (path["wire"] + path["pins"]) for path in paths.values()]
    print(f"{label}path increase of wire: mean {statistics.mean(path_wire):.1%}, worst {max(path_wire):.1%}; "
          f"of total: mean {statistics.mean(path_total):.1%}, worst {max(path_total):.1%}")
    sample_wire = sum(entry["wire"] for entry in nets.values())
    sample_added = sum(entry["added"] for entry in nets.values())
    design_wire = sum(without.values())
    design_added = sum(with_fill.values()) - design_wire
    print(f"{label}summed over the sample: {sample_added / sample_wire:.1%} of {sample_wire:.3f} pF of wire; "
          f"over all {len(without)} nets: {design_added / design_wire:.1%} of {design_wire:.1f} pF")

    if args.table:
        with open(args.table, "w") as stream:
            stream.write("net\tpath\twire_pf\tpins_pf\tadded_pf\tof_wire\tof_total\tspef_scale\n")
            for name, entry in sorted(nets.items(), key=lambda item: -item[1]["of_wire"]):
                stream.write(f"{name}\t{entry['path']}\t{entry['wire']:.6f}\t{entry['pins']:.6f}\t{entry['added']:.6f}\t"
                             f"{entry['of_wire']:.4f}\t{entry['of_total']:.4f}\t{scale}\n")

    if args.expect_fill is not None and statistics.mean(of_wire) < args.expect_fill:
        sys.exit(f"fill_basis: {label}mean wire increase {statistics.mean(of_wire):.1%} is under {args.expect_fill:.1%}: "
                 "the layout holds no fill, or the extraction does not see it")


if __name__ == "__main__":
    main()
