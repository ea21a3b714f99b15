#!/usr/bin/env python3
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def inside(names):
    return [str(copy / name) for name in names]


# Paths from the project's root, so that the sign-off reads the copy
design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = str(copy / design["model"])

bench = design["bench"]
bench["files"] = inside(bench["files"])
bench["inc"] = inside(bench["inc"])
bench["data"] = inside(bench["data"])

# The bench runs from the project's root and reads tests/cases unless told
cases = copy / "tests" / "cases"
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

path.write_text(json.dumps(design, indent=2) + "\n")
