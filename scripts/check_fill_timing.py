#!/usr/bin/env python3
"""Holds every delivered layout to setup with the metal fill.

Two figures a layout, both the worst setup slack at the slow corner:
- with the wire capacitance raised by the fill allowance (make fill-allowance,
  whose log has the line 'worst slack max X' after the line that scales the
  wires), and
- with the drawn fill floating (make fill-float, whose summary has the line
  'NAME: worst setup slack ... , X ns with the fill floating').

Each is given as NAME=FILE. A figure that is missing or unreadable fails, as
does a negative one.
"""
import argparse
import re
import sys

NUMBER = r"([-+]?\d+(?:\.\d+)?)"


def allowance_slack(path):
    with open(path) as handle:
        text = handle.read()
    scaled = re.search(r"^wire capacitance at the slow corner scaled by ([0-9.]+) for fill$", text, re.M)
    if not scaled:
        return None, "no line that scales the wires for the fill"
    slack = re.search(r"^worst slack max " + NUMBER + r"$", text[scaled.end():], re.M)
    if not slack:
        return None, "no worst slack after the scaling"
    return float(slack.group(1)), f"wires x{scaled.group(1)}"


def floating_slack(path, name):
    with open(path) as handle:
        text = handle.read()
    line = re.search(r"^" + re.escape(name) + r": worst setup slack at the slow corner .*?, " + NUMBER
                     + r" ns with the fill floating$", text, re.M)
    if not line:
        return None, f"no line '{name}: worst setup slack ... with the fill floating'"
    return float(line.group(1)), "fill floating"


def pairs(values):
    out = []
    for value in values:
        name, _, path = value.partition("=")
        if not name or not path:
            sys.exit(f"check_fill_timing: '{value}' is not NAME=FILE")
        out.append((name, path))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--allowance", action="append", default=[], metavar="NAME=LOG",
                        help="log of make fill-allowance for one layout")
    parser.add_argument("--floating", action="append", default=[], metavar="NAME=SUMMARY",
                        help="float_summary.txt of make fill-float for one layout")
    args = parser.parse_args()
    if not args.allowance and not args.floating:
        sys.exit("check_fill_timing: nothing to check")
    failed = 0
    checks = [(name, path, "allowance") for name, path in pairs(args.allowance)]
    checks += [(name, path, "floating") for name, path in pairs(args.floating)]
    for name, path, kind in checks:
        try:
            slack, basis = allowance_slack(path) if kind == "allowance" else floating_slack(path, name)
        except OSError as error:
            slack, basis = None, f"cannot read: {error.strerror}"
        if slack is None:
            print(f"FAIL  {name:5s} {kind:9s} {basis} in {path}")
            failed += 1
        elif slack < 0:
            print(f"FAIL  {name:5s} {kind:9s} worst setup slack {slack:+.3f} ns ({basis})")
            failed += 1
        else:
            print(f"PASS  {name:5s} {kind:9s} worst setup slack {slack:+.3f} ns ({basis})")
    print(f"check_fill_timing: {len(checks) - failed} of {len(checks)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
