#!/usr/bin/env python3
"""Holds a netlist to the join's one place for the previous-row columns.

The runs registers of the labeler (u_labeler.step_runs_q) must read which
previous-row columns hold a tag only through the 18 column nets whose drivers
load tag_present (bits 0 to 17), so that a later revision can take columns
out of the join at one place. Walking back from the D input of every runs
bit, through gates and stopping at those column roots (the first gate that
is neither buffer nor inverter) and at registers, no register that carries
previous-row tags may be reached: the step's tags, the words, the tail, the
result register and the table's entries.
"""
import argparse
import re
import sys

# Registers whose contents are previous-row tags or decide which tags count.
TAG_REGISTERS = ["u_labeler.step_q", "u_labeler.word_q", "u_labeler.tail_word_q", "u_labeler.result_word_q",
                 "u_labeler.last_tag_q", "u_labeler.step_held_q", "u_cluster_table."]
COLUMNS = 18
RUNS_BITS = range(COLUMNS, COLUMNS + 8)  # the untagged bits of the runs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not instances:
        sys.exit(f"check_column_cones: no cell instances in {path}")
    pins, driver = {}, {}
    for master, name, body in instances:
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        pins[name.lstrip("\\")] = (master, connections)
        for pin in ("X", "Y", "Q"):
            if connections.get(pin):
                driver[connections[pin]] = name.lstrip("\\")
    return pins, driver


def register(pins, bit):
    pattern = re.compile(r"^u_labeler\.step_runs_q\[%d\]\$" % bit)
    found = [name for name, (master, _) in pins.items() if pattern.search(name) and "dfrbpq" in master]
    if len(found) != 1:
        sys.exit(f"check_column_cones: {len(found)} registers for step_runs_q[{bit}]")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    pins, driver = read_netlist(arguments.netlist)

    def root(net):
        while net in driver:
            master, connections = pins[driver[net]]
            if not re.match(r"sg13g2_(buf|inv)_", master):
                break
            net = connections["A"]
        return net

    roots = {root(pins[register(pins, bit)][1]["D"]) for bit in range(COLUMNS)}
    failed = 0
    for bit in RUNS_BITS:
        start = pins[register(pins, bit)][1]["D"]
        seen, reached, queue = set(), set(), [start]
        while queue:
            net = queue.pop()
            if net in seen or net in roots:
                continue
            seen.add(net)
            if net not in driver:
                continue
            master, connections = pins[driver[net]]
            if "dfrbpq" in master:
                name = driver[net]
                if any(name.startswith(prefix) for prefix in TAG_REGISTERS):
                    reached.add(re.sub(r"\[\d+\].*|\$.*", "", name))
                continue
            queue += [net for pin, net in connections.items() if pin not in ("X", "Y", "Q")]
        if reached:
            failed += 1
            print(f"FAIL  step_runs_q[{bit}] reads tags past the column nets: {', '.join(sorted(reached))}")
        else:
            print(f"pass  step_runs_q[{bit}] reads the columns only through the column nets")
    print(f"{len(RUNS_BITS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
