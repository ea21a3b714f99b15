#!/usr/bin/env python3
import argparse
import re
import sys


# NETS SECTION
# Entries start at a line "- NAME" and end at the line that closes with ";".
def nets_section(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("eco_splice: no NETS section")
    return match


def entries(body):
    found = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1].replace("\\", "")
        found[name] = entry
    return found


def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description="Puts the routed changed nets into the edited DEF.")
    parser.add_argument("edit_def")
    parser.add_argument("routed_def")
    parser.add_argument("nets")
    parser.add_argument("out_def")
    arguments = parser.parse_args()

    edit = open(arguments.edit_def).read()
    routed = open(arguments.routed_def).read()
    changed = [line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()]
    match = nets_section(edit)
    edit_entries = entries(match.group(2))
    routed_entries = entries(nets_section(routed).group(2))

    body = match.group(2)
    spliced = 0
    for name in changed:
        if name not in edit_entries or name not in routed_entries:
            sys.exit(f"eco_splice: {name} is missing from a DEF")
        if pins(edit_entries[name]) != pins(routed_entries[name]):
            sys.exit(f"eco_splice: {name} has other pins in the routed DEF")
        if "ROUTED" not in routed_entries[name] and len(pins(routed_entries[name])) > 1:
            sys.exit(f"eco_splice: {name} has no wires in the routed DEF")
        body = body.replace(edit_entries[name], routed_entries[name], 1)
        spliced += 1

    with open(arguments.out_def, "w") as handle:
        handle.write(edit[:match.start(2)] + body + edit[match.end(2):])
    print(f"eco_splice: {spliced} nets spliced into {arguments.out_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
