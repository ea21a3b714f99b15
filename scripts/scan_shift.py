#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HARNESS_TOP = "scan_shift_tb"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
PLAIN_STATE = re.compile(r"sg13g2_(dfr\w*|dl[lh]\w*)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SCAN_IN_WIDTH = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)
RESULT = re.compile(r"^SCAN (OK|FAIL) chain (\d+): (.*)$", re.M)

FAULT_CHAIN = 3
SWAP_DISTANCE = 100


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


# CHAIN REPORT
# One line a flop, "chain name", in shift order from scan_in.
def read_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path}:{number}: not a chain line: {line!r}")
        chains.setdefault(int(fields[0]), []).append(fields[1].strip())
    return chains


# NETLIST
def plain_name(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    width = SCAN_IN_WIDTH.search(text)
    if not width:
        fail(f"{path} has no scan_in port")
    instances = {}
    for match in INSTANCE.finditer(text):
        instances[plain_name(match.group(2))] = match
    return text, int(width.group(1)) + 1, instances


def pin_net(match, pin):
    for name, net in PIN.findall(match.group(3)):
        if name == pin:
            return net.strip()
    fail(f"{plain_name(match.group(2))} has no {pin} connection")


def check_structure(chains, chain_count, instances):
    errors = []
    if sorted(chains) != list(range(chain_count)):
        errors.append(f"report has chains {sorted(chains)}, the netlist has {chain_count} scan inputs")

    listed = {}
    for chain, members in chains.items():
        for name in members:
            if name in listed:
                errors.append(f"{name} is listed in chains {listed[name]} and {chain}")
            listed[name] = chain

    scan_flops = {name for name, match in instances.items() if SCAN_FLOP.match(match.group(1))}
    for name in sorted(scan_flops - listed.keys())[:10]:
        errors.append(f"scan flop {name} is on no chain of the report")
    for name in sorted(listed.keys() - scan_flops)[:10]:
        errors.append(f"{name} of the report is not a scan flop of the netlist")
    for name, match in sorted(instances.items()):
        if PLAIN_STATE.match(match.group(1)):
            errors.append(f"{name} ({match.group(1)}) is a register without scan")

    lengths = [len(chains[chain]) for chain in sorted(chains)]
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chains are not balanced within one flop: {lengths}")

    for message in errors[:20]:
        print(f"scan shift: {message}")
    if errors:
        fail(f"{len(errors)} errors in the chain report or netlist")
    print(f"scan shift: {chain_count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(scan_flops)} scan flops, all on a chain")


# FAULTS
# A copy of the netlist with chain FAULT_CHAIN broken. A swap exchanges the
# scan inputs of two flops, so the chain skips SWAP_DISTANCE of them; a cut
# feeds one flop from its own output, so nothing passes it.

# An escaped net name ends at white space, so it keeps one before the ")".
def replace_pin(match, pin, net, edits):
    body_start = match.start(3)
    for pin_match in PIN.finditer(match.group(3)):
        if pin_match.group(1) == pin:
            start = body_start + pin_match.start()
            end = body_start + pin_match.end()
            ending = " " if net.startswith("\\") else ""
            edits.append((start, end, f".{pin}({net}{ending})"))
            return
    fail(f"{plain_name(match.group(2))} has no {pin} connection")


def write_fault(kind, text, chains, instances, path):
    members = chains[FAULT_CHAIN]
    length = len(members)
    edits = []
    if kind == "swap":
        first = length // 3
        second = first + SWAP_DISTANCE
        early = instances[members[first]]
        late = instances[members[second]]
        replace_pin(early, "SCD", pin_net(late, "SCD"), edits)
        replace_pin(late, "SCD", pin_net(early, "SCD"), edits)
        print(f"scan shift: fault, scan inputs of {members[first]} and {members[second]} swapped "
              f"(chain {FAULT_CHAIN}, positions {first} and {second})")
        expected = f"pattern back after {length - SWAP_DISTANCE} cycles, expected {length}"
    else:
        position = length // 2
        flop = instances[members[position]]
        replace_pin(flop, "SCD", pin_net(flop, "Q"), edits)
        print(f"scan shift: fault, scan input of {members[position]} cut and fed from its own output "
              f"(chain {FAULT_CHAIN}, position {position})")
        expected = "the pattern never came back"

    pieces = []
    last = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    Path(path).write_text("".join(pieces))
    return expected


# SIMULATION
def simulate(template, models, netlist, harness, chains, work, name):
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join([*models, str(netlist), harness]) + "\n")
    plusargs = " ".join(f"+length{chain}={len(chains[chain])}" for chain in sorted(chains))
    command = shlex.split(template.format(files=file_list, top=HARNESS_TOP, args=plusargs))
    log = work / f"{name}.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not end within 1800 s, see {log}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("SCAN"):
            print(line)
    results = {int(chain): (verdict, detail) for verdict, chain, detail in RESULT.findall(text)}
    if sorted(results) != sorted(chains):
        for line in text.splitlines()[-15:]:
            print(line)
        fail(f"the simulation gave no verdict for every chain (exit {status}), see {log}")
    return status, results, text


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the scan stitching")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or memory model")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {args} in place")
    parser.add_argument("--work", required=True, help="folder for file lists, logs and netlist copies")
    parser.add_argument("--fault", choices=["swap", "cut"],
                        help="break one chain in a copy of the netlist; pass only if the fault is reported")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.report, args.harness, *args.model]:
        if not Path(path).is_file():
            fail(f"no file {path}")

    chains = read_report(args.report)
    text, chain_count, instances = read_netlist(args.netlist)
    print(f"scan shift: {args.netlist} against {args.report}")
    check_structure(chains, chain_count, instances)

    if not args.fault:
        status, results, log = simulate(args.simulate, args.model, args.netlist, args.harness,
                                        chains, work, "shift")
        failed = [chain for chain, (verdict, _) in results.items() if verdict != "OK"]
        if status != 0 or failed or "SCAN PASS" not in log:
            fail(f"FAIL, chains {failed} (simulator exit {status})")
        print("scan shift: PASS")
        return

    netlist = work / f"fault_{args.fault}.v"
    expected = write_fault(args.fault, text, chains, instances, netlist)
    status, results, _ = simulate(args.simulate, args.model, netlist, args.harness,
                                  chains, work, f"fault_{args.fault}")
    verdict, detail = results[FAULT_CHAIN]
    others = [chain for chain, (other, _) in results.items() if chain != FAULT_CHAIN and other != "OK"]
    if status != 0 and verdict == "FAIL" and expected in detail and not others:
        print(f"scan shift: the {args.fault} fault in chain {FAULT_CHAIN} was reported")
        return
    fail(f"the {args.fault} fault in chain {FAULT_CHAIN} went unreported "
         f"(verdict {verdict}: {detail!r}, other failing chains {others}, simulator exit {status})")


if __name__ == "__main__":
    main()
