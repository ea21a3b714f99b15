#!/usr/bin/env python3
"""Power by class and by unit from the sign-off's per-instance power table,
with the clock gates and the flops behind them from the routed DEF."""
import argparse
import collections
import csv
import re


def read_def(path):
    masters, nets, net = {}, {}, None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "components" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "nets":
            if words[0] == "-":
                net = words[1]
                nets[net] = []
            if net is not None:
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    nets[net].append((owner.replace("\\", ""), pin))
    return masters, nets


def classify(name, cell):
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if cell.startswith("RM_"):
        return "macros"
    if name.startswith("clkbuf") or name.startswith("clkload") or "_clock_buffer_" in name:
        return "clock tree buffers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table (tab-separated, watts)")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.layout)
    # Buffer outputs, by driver, for the walk below a gate.
    output_net = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if pin in ("X", "Y", "GCLK"):
                output_net[owner] = net
    behind_gate = set()
    gates = [name for name, master in masters.items() if master.startswith("sg13g2_slgcp")]
    for gate in gates:
        frontier, seen = [output_net.get(gate)], set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in nets.get(net, []):
                master = masters.get(owner, "")
                if pin == "CLK" and re.match(r"sg13g2_s?df", master):
                    behind_gate.add(owner)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)", master):
                    frontier.append(output_net.get(owner))

    by_class = collections.defaultdict(lambda: [0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0])
    gated = [0.0, 0]
    free = [0.0, 0]
    for row in csv.DictReader(open(arguments.instances), delimiter="\t"):
        name, cell, power = row["instance"], row["cell"], float(row["total_w"]) * 1e3
        if power == 0.0 and cell.startswith("sg13g2_fill"):
            continue
        kind = classify(name, cell)
        by_class[kind][0] += power
        by_class[kind][1] += 1
        unit = name.split(".")[0] if name.startswith("u_") else "top and tree"
        by_unit[unit][0] += power
        by_unit[unit][1] += 1
        if kind == "flops":
            target = gated if name in behind_gate else free
            target[0] += power
            target[1] += 1

    total = sum(value[0] for value in by_class.values())
    print(f"{arguments.label} total {total:.2f} mW")
    print("class\tpower_mw\tshare\tinstances")
    for kind, (power, count) in sorted(by_class.items(), key=lambda item: -item[1][0]):
        print(f"{kind}\t{power:.2f}\t{100 * power / total:.0f}%\t{count}")
    print("unit\tpower_mw\tinstances")
    for unit, (power, count) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        print(f"{unit}\t{power:.2f}\t{count}")
    print(f"clock gates\t{len(gates)}")
    print(f"flops behind a gate\t{gated[1]}\t{gated[0]:.2f} mW")
    print(f"flops on a free clock\t{free[1]}\t{free[0]:.2f} mW")


if __name__ == "__main__":
    main()
