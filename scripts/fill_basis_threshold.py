#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

WINDOW = 0.5  # ns, the window of path_slack.tcl: a layout with more slack lists no endpoint


def worst_slack(command, reports, allowance):
    """Worst setup slack at the slow corner with the wire capacitance raised by allowance."""
    name = f"{allowance:.4f}"
    listing = os.path.join(reports, f"path_slack_{name}.txt")
    log = os.path.join(reports, f"path_slack_{name}.log")
    env = dict(os.environ, PATH_STAGE="final", PATH_FILL_ALLOWANCE=str(allowance), PATH_OUT=listing)
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            sys.stdout.write("".join(stream.readlines()[-20:]))
        sys.exit(f"fill_basis_threshold: the timing run at {allowance} failed ({status}), see {log}")
    with open(listing) as stream:
        lines = stream.read().splitlines()
    named = re.search(r"fill allowance ([0-9.eE+-]+),", lines[0]) if lines else None
    if not named or abs(float(named.group(1)) - allowance) > 1e-9:
        sys.exit(f"fill_basis_threshold: {listing} does not name the allowance {allowance}")
    if len(lines) == 1:
        return WINDOW
    try:
        return float(lines[1].split()[0])
    except (IndexError, ValueError):
        sys.exit(f"fill_basis_threshold: unparsed line in {listing}: {lines[1]}")


def main():
    parser = argparse.ArgumentParser(description="Find the fill allowance at which the worst setup slack reaches a target.")
    parser.add_argument("--command", required=True, help="the timing command that runs flow/path_slack.tcl")
    parser.add_argument("--reports", required=True, help="folder for the listings and logs of each run")
    parser.add_argument("--target", type=float, default=0.0, help="slack to reach, ns")
    parser.add_argument("--resolution", type=float, default=0.01, help="width of the last bracket, as a fraction")
    parser.add_argument("--label", default="")
    parser.add_argument("--start", type=float, default=0.10, help="first allowance above zero")
    parser.add_argument("--limit", type=float, default=2.0, help="largest allowance tried")
    args = parser.parse_args()
    os.makedirs(args.reports, exist_ok=True)
    label = f"{args.label}: " if args.label else ""

    runs = {}

    def slack(allowance):
        allowance = round(allowance, 4)
        if allowance not in runs:
            runs[allowance] = worst_slack(args.command, args.reports, allowance)
            print(f"{label}allowance {allowance:.4f}: worst slack {runs[allowance]:+.3f} ns", flush=True)
        return runs[allowance]

    low = 0.0
    if slack(low) <= args.target:
        sys.exit(f"fill_basis_threshold: {label}slack {runs[low]:+.3f} ns without allowance is at or under the target {args.target:+.3f} ns")
    if runs[low] >= WINDOW:
        sys.exit(f"fill_basis_threshold: {label}no endpoint within {WINDOW} ns without allowance; the listing cannot bracket the target")

    # BRACKET
    high = args.start
    while slack(high) > args.target:
        low, high = high, round(high * 2, 4)
        if high > args.limit:
            sys.exit(f"fill_basis_threshold: {label}slack still over the target at an allowance of {low}")

    # BISECTION
    while high - low > args.resolution:
        middle = round((low + high) / 2, 4)
        if slack(middle) > args.target:
            low = middle
        else:
            high = middle

    ordered = sorted(runs.items())
    for (smaller, before), (larger, after) in zip(ordered, ordered[1:]):
        if after > before + 0.002:
            sys.exit(f"fill_basis_threshold: {label}slack rises from {before:+.3f} to {after:+.3f} ns "
                     f"as the allowance grows from {smaller} to {larger}")
    crossing = low + (high - low) * (runs[low] - args.target) / (runs[low] - runs[high])
    print(f"{label}slack reaches {args.target:+.3f} ns between allowances {low:.4f} and {high:.4f} "
          f"(interpolated {crossing:.3f}) in {len(runs)} timing runs")


if __name__ == "__main__":
    main()
