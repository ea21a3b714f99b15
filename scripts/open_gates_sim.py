#!/usr/bin/env python3
"""Runs the bench with chosen clock gates held open, to test the clock gating plan's rule.

The plan (section Clock gating) asks that every register behind a gate of
release 1.1 keep its own load condition, so that an enable wider than needed
costs power but never function. This check holds the output of each such
gate at the clock, as an always-open gate would give, and runs every bench
run of the design description, which must all pass. Gates of release 1.0
are not under that rule: the cluster table's entries load at every edge
that their gate passes. Held open as a bad input, they must fail the first
run.

The gates are found by instance name in the elaborated design: a first run
prints the path of every clenc_clock_gate. The forces reach inside the
design, so this is a probe of our own, not a bench run of the sign-off.
"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Gate instances added by release 1.1 (plan, section Clock gating).
NEW_GATES = ["u_older_gate", "u_cost_gate", "u_product_gate", "u_queue_gate", "u_first_gate",
             "u_job_gate", "u_last_gate", "u_rest_gate", "u_tail_gate", "u_valid_gate",
             "u_skid_gate", "u_slot_gate"]
# Counts of the current RTL, whose eight job slots and sixteen tail words
# have a gate each (39 and 77 with four slots and ten tail words). The head
# register's gate, like the step register's, loads only when the head
# changes, so it counts with the gates of release 1.0's kind, which may not
# be held open.
NEW_COUNT = 49
ALL_COUNT = 96

PRINTER = """// Written by scripts/open_gates_sim.py: prints every clock gate's path.
module open_gates_printer;
  initial $display("CLOCK GATE %m");
endmodule

bind clenc_clock_gate open_gates_printer u_open_gates_printer ();
"""


def forcer(paths):
    lines = ["// Written by scripts/open_gates_sim.py: these gates pass every clock edge.",
             "module open_gates_forcer;", "  initial begin"]
    lines += [f"    force {path}.gated_clk = {path}.clk;" for path in paths]
    lines += ["  end", "endmodule", "", "bind clenc_tb open_gates_forcer u_open_gates_forcer ();", ""]
    return "\n".join(lines)


def run(template, files, extra, args, work, name):
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [extra]) + "\n")
    command = shlex.split(template.format(files=file_list, top="clenc_tb", args=args))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(log)
    verdict = [line for line in log.splitlines() if line.startswith("BENCH")]
    return result.returncode, verdict[-1] if verdict else "no verdict", log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True,
                        help="command template with {files}, {top} and {args}")
    parser.add_argument("--model", action="append", default=[], help="a model file of the kit")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    cases = os.path.join(ROOT, design["bench"]["data"][0])
    files = [os.path.abspath(f) for f in args.model]
    files += [os.path.join(ROOT, f) for f in design["files"] + design["bench"]["files"]]
    runs = design["bench"]["plusargs"]

    printer = os.path.join(work, "printer.sv")
    with open(printer, "w") as handle:
        handle.write(PRINTER)
    _, _, log = run(args.simulate, files, printer, f"{runs[0]} +max_cycles=10 +cases={cases}", work, "list")
    paths = sorted(set(re.findall(r"^CLOCK GATE (\S+)\.u_open_gates_printer$", log, re.M)))
    new = [p for p in paths if p.rsplit(".", 1)[-1] in NEW_GATES]
    old = [p for p in paths if p not in new]
    print(f"open-gates: {len(paths)} gates found, {len(new)} of release 1.1")
    if len(paths) != ALL_COUNT or len(new) != NEW_COUNT:
        print(f"open-gates: FAIL, expected {ALL_COUNT} gates and {NEW_COUNT} of release 1.1")
        return 1

    good = True
    forces = os.path.join(work, "open_new.sv")
    with open(forces, "w") as handle:
        handle.write(forcer(new))
    for number, plusargs in enumerate(runs):
        status, verdict, _ = run(args.simulate, files, forces, f"{plusargs} +cases={cases}", work, f"run{number}")
        passed = status == 0 and verdict == "BENCH PASS"
        good &= passed
        print(f"open-gates: release 1.1 gates open, {plusargs}: {verdict} (exit {status})")

    forces = os.path.join(work, "open_old.sv")
    with open(forces, "w") as handle:
        handle.write(forcer(old))
    status, verdict, _ = run(args.simulate, files, forces, f"{runs[1]} +cases={cases}", work, "fault")
    caught = verdict.startswith("BENCH FAIL")
    good &= caught
    print(f"open-gates: release 1.0 gates open (must fail), {runs[1]}: {verdict} (exit {status})")

    print("open-gates: pass" if good else "open-gates: FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
