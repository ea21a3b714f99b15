#!/usr/bin/env python3
import argparse
import csv
import subprocess
import sys

FIGURES = ("cells", "flops", "area_um2", "macros")


def read_rows(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        for figure in FIGURES:
            row[figure] = float(row[figure])
    return rows


def rtl_commit():
    # The newest commit that touched rtl/, marked when the tree differs from it.
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with local changes" if changed else "")


def number(value, signed=False):
    text = "{:+,.0f}" if signed else "{:,.0f}"
    return text.format(value)


def table_lines(units, flat):
    total = {figure: sum(row[figure] for row in units) for figure in FIGURES}
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Cells",
        "     - Flops",
        "     - Area (um2)",
        "     - Macros",
    ]

    def add(label, figures, signed=False):
        lines.append("   * - " + label)
        for figure in FIGURES:
            lines.append("     - " + number(figures[figure], signed))

    for row in units:
        add(row["unit"], row)
    add("Sum", total)
    add(flat["unit"], flat)
    add("Sum less flat", {figure: total[figure] - flat[figure] for figure in FIGURES}, signed=True)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Turn the cell count by unit into the plan's table.")
    parser.add_argument("table", help="units.tsv from make unit-cells")
    args = parser.parse_args()

    rows = read_rows(args.table)
    units = [row for row in rows if row["key"] != "flat"]
    flats = [row for row in rows if row["key"] == "flat"]
    if not units or len(flats) != 1:
        sys.exit("%s: needs the unit rows and exactly one flat row" % args.table)

    print(".. Cells by unit, RTL of commit %s (make unit-cells)" % rtl_commit())
    print()
    print("\n".join(table_lines(units, flats[0])))


if __name__ == "__main__":
    main()
