#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# Clocks and the mode in which each one clocks the registers
CLOCKS = (("clk", "func"), ("scan_clk", "shift"))
CORNER_ORDER = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}
NEEDED_CHECKS = ("slack", "clocks", "power", "ir")


class SourceError(Exception):
    pass


def positive(figures, key, where):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SourceError(f"{where}: figure {key} is missing or not a number ({value!r})")
    if value <= 0:
        raise SourceError(f"{where}: figure {key} is {value}, not a positive number")
    return float(value)


def finite(figures, key, where):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SourceError(f"{where}: figure {key} is missing or not a number ({value!r})")
    return float(value)


def corner_label(corner):
    match = re.fullmatch(r"(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        raise SourceError(f"corner {corner} has no kind, supply and temperature in its name")
    kind, volts, fraction, minus, degrees = match.groups()
    temperature = ("-" if minus else "") + degrees
    return f"{CORNER_NAMES[kind]} ({volts}.{fraction} V, {temperature} C)"


def corner_key(corner):
    return CORNER_ORDER.index(corner.split("_")[0])


def item(check, name, where):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            if entry.get("status") != "pass":
                raise SourceError(f"{where}: item {name} is {entry.get('status')}")
            return entry.get("text", "")
    raise SourceError(f"{where}: item {name} is missing")


# IR DROP
# The sign-off's item gives the drop of each net, and the solver's log of
# that net must have finished with the same worst drop.
def read_drop(folder, check, where):
    drops = {}
    for entry in check.get("items", []):
        name = entry.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        text = item(check, name, where)
        match = re.match(r"([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at ", text)
        if not match:
            raise SourceError(f"{where}: item {name} is not read: {text!r}")
        percent, millivolts = float(match.group(1)), float(match.group(2))

        log = folder / "ir" / f"{net}.log"
        if not log.is_file():
            raise SourceError(f"{log}: missing")
        log_text = log.read_text(errors="replace")
        worst = re.search(r"^Worstcase IR drop: *([0-9.eE+-]+) V$", log_text, re.MULTILINE)
        if not worst or not re.search(r"^SCRIPT FINISHED$", log_text, re.MULTILINE):
            raise SourceError(f"{log}: no finished drop analysis")
        log_millivolts = float(worst.group(1)) * 1000.0
        if abs(log_millivolts - millivolts) > max(0.01 * millivolts, 0.0005):
            raise SourceError(f"{log}: worst drop {log_millivolts:.4g} mV, the report says {millivolts} mV")
        if millivolts <= 0 or percent <= 0:
            raise SourceError(f"{where}: item {name} gives no drop: {text!r}")
        drops[net] = (millivolts, percent)
    if not drops:
        raise SourceError(f"{where}: no drop/NET item in check ir")
    return drops


# ONE CONFIGURATION
def read_configuration(build, config):
    folder = build / "signoff" / config
    path = folder / "report.json"
    if not path.is_file():
        raise SourceError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except (ValueError, UnicodeDecodeError) as error:
        raise SourceError(f"{path}: not read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise SourceError(f"{path}: no figures")
    where = str(path)

    if report.get("name") != config:
        raise SourceError(f"{where}: the run is of {report.get('name')!r}, not {config}")
    if report.get("verdict") not in ("PASS", "OPEN"):
        raise SourceError(f"{where}: verdict {report.get('verdict')}, not that of a whole clean run")
    if report.get("not_run"):
        raise SourceError(f"{where}: checks not run: {', '.join(report['not_run'])}")
    checks = report.get("checks", {})
    for name in NEEDED_CHECKS:
        status = checks.get(name, {}).get("status")
        if status != "pass":
            raise SourceError(f"{where}: check {name} is {status or 'missing'}")
    figures = report["figures"]

    corners = sorted(
        (match.group(1) for key in figures if (match := re.fullmatch(r"setup_slack_func_(.+)_ns", key))),
        key=corner_key)
    if not corners:
        raise SourceError(f"{where}: no functional setup slack at any corner")

    result = {"commit": report.get("commit"), "corners": corners, "arrival": {}, "setup": {}, "hold": {}}
    for clock, mode in CLOCKS:
        result["arrival"][clock] = {
            corner: positive(figures, f"clock_arrival_{clock}_{mode}_{corner}_ns", where) for corner in corners}
    for corner in corners:
        result["setup"][corner] = finite(figures, f"setup_slack_func_{corner}_ns", where)
        result["hold"][corner] = finite(figures, f"hold_slack_func_{corner}_ns", where)

    result["period"] = positive(figures, "period_clk_ns", where)
    result["power"] = positive(figures, "power_mw", where)
    result["clock_power"] = positive(figures, "clock_power_mw", where)
    result["macro_power"] = positive(figures, "macro_power_mw", where)
    total = item(checks["power"], "total", where)
    match = re.search(r", mode (\S+), corner (\S+)$", total)
    if not match or match.group(1) != "func":
        raise SourceError(f"{where}: item total of check power names no functional corner: {total!r}")
    result["power_corner"] = match.group(2)
    item(checks["power"], "period/clk", where)

    result["drop"] = read_drop(folder, checks["ir"], where)
    worst = max(millivolts for millivolts, _ in result["drop"].values())
    if abs(worst - positive(figures, "ir_drop_mv", where)) > 1e-6:
        raise SourceError(f"{where}: ir_drop_mv is {figures['ir_drop_mv']}, the worst net {worst} mV")
    return result


# TABLES
def signed(value):
    text = f"{value:+.3f}"
    return "+0.000" if text == "-0.000" else text


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def write_tables(configs, runs, folder, commit, label):
    header_configs = [f"``{config}``" for config in configs]
    corners = runs[configs[0]]["corners"]
    power_corner = runs[configs[0]]["power_corner"]
    nets = list(runs[configs[0]]["drop"])

    timing_rows = []
    figures = [("Mean ``clk`` arrival at the registers, from the pin", lambda run, c: f"{run['arrival']['clk'][c]:.3f} ns"),
               ("Mean ``scan_clk`` arrival at the registers, from the pin (shift mode)",
                lambda run, c: f"{run['arrival']['scan_clk'][c]:.3f} ns"),
               ("Setup slack, functional mode", lambda run, c: f"{signed(run['setup'][c])} ns"),
               ("Hold slack, functional mode", lambda run, c: f"{signed(run['hold'][c])} ns")]
    for name, cell in figures:
        for corner in corners:
            timing_rows.append([name if corner == corners[0] else "", corner_label(corner)]
                               + [cell(runs[config], corner) for config in configs])

    supply_rows = [
        ["``clk`` period of the workload"] + [f"{runs[config]['period']:g} ns" for config in configs],
        [f"Workload power, {corner_label(power_corner).split(' (')[0].lower()} corner"]
        + [f"{runs[config]['power']:.2f} mW" for config in configs],
        ["Of it in the clock network"]
        + [f"{runs[config]['clock_power']:.2f} mW ({100 * runs[config]['clock_power'] / runs[config]['power']:.1f}%)"
           for config in configs],
        ["Of it in the macros"]
        + [f"{runs[config]['macro_power']:.2f} mW ({100 * runs[config]['macro_power'] / runs[config]['power']:.1f}%)"
           for config in configs],
    ]
    for net in nets:
        supply_rows.append([f"Static drop on {net}"]
                           + [f"{runs[config]['drop'][net][0]:.3f} mV ({runs[config]['drop'][net][1]:.3f}%)"
                              for config in configs])

    run_text = f" ({label})" if label else ""
    lines = [f".. Generated by scripts/integration_figures.py from the sign-off run {folder} "
             f"at commit {commit}{run_text}. Do not edit.", ""]
    lines += table("Clock arrival and slack", ["Figure", "Corner"] + header_configs, timing_rows)
    lines += table("Power and static drop", ["Figure"] + header_configs, supply_rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Write the integration note's Figures from one whole sign-off run.")
    parser.add_argument("configs", nargs="+", help="configurations, one column each")
    parser.add_argument("--build", default="build", help="the run's build root, holding signoff/CONFIG")
    parser.add_argument("--commit", help="commit of the run, where its report records none")
    parser.add_argument("--run", default="", help="name of the run, for the file's first line")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    runs, errors = {}, []
    for config in arguments.configs:
        try:
            runs[config] = read_configuration(build, config)
        except SourceError as error:
            errors.append(f"{config}: {error}")
    if not errors:
        first = arguments.configs[0]
        for config in arguments.configs[1:]:
            for part in ("corners", "power_corner"):
                if runs[config][part] != runs[first][part]:
                    errors.append(f"{config}: {part} {runs[config][part]} differ from {first}'s {runs[first][part]}")
            if list(runs[config]["drop"]) != list(runs[first]["drop"]):
                errors.append(f"{config}: drop nets {list(runs[config]['drop'])} differ from {first}'s")

    # Commit of the run
    commit = arguments.commit
    recorded = {run["commit"] for run in runs.values() if run["commit"]}
    if len(recorded) > 1:
        errors.append(f"the reports record several commits: {', '.join(sorted(recorded))}")
    elif recorded and commit and not (next(iter(recorded)).startswith(commit) or commit.startswith(next(iter(recorded)))):
        errors.append(f"--commit {commit} differs from the commit {next(iter(recorded))} that the reports record")
    commit = commit or next(iter(recorded), None)
    if not commit or not re.fullmatch(r"\S+", commit):
        errors.append("the reports record no commit: give the run's commit with --commit")

    if errors:
        for error in errors:
            print(f"integration_figures: {error}", file=sys.stderr)
        print(f"integration_figures: nothing written to {arguments.out}", file=sys.stderr)
        return 1

    text = write_tables(arguments.configs, runs, build / "signoff", commit, arguments.run)
    out = Path(arguments.out)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text(text)
    os.replace(temporary, out)
    print(f"integration_figures: {', '.join(arguments.configs)} from {build / 'signoff'} written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
