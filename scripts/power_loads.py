#!/usr/bin/env python3
# Power of the bench loads from the timer's reports, and the ratios that the specification limits.
import argparse
import glob
import json
import re
import sys

GROUPS = ("internal", "switching", "leakage", "total")


class MeasureError(Exception):
    pass


def figures(log_path):
    values = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def window(args):
    values = figures(args.log)
    missing = [name for name in (args.start, args.end) if name not in values]
    if missing:
        raise MeasureError(f"{args.log} prints no {' or '.join(missing)}")
    start, end = int(values[args.start]), int(values[args.end])
    if end <= start:
        raise MeasureError(f"{args.log} gives an empty window, {start} ns to {end} ns")
    print(start, end)


def bench_passed(log_path):
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip() and not line.startswith("-")]
    if any("BENCH FAIL" in line for line in lines):
        return False
    return bool(lines) and lines[-1] == "BENCH PASS"


def read_activity(path):
    values = {}
    with open(path) as summary:
        for line in summary:
            key, _, value = line.strip().partition(" ")
            if key != "missing":
                values[key] = value
    for key in ("window_ns", "pins_annotated_pct", "nets_not_in_layout"):
        if key not in values:
            raise MeasureError(f"{path} has no {key}")
    return values


def read_power(path):
    with open(path) as report:
        text = report.read()
    start = text.find("{")
    if start < 0:
        raise MeasureError(f"{path} holds no power report")
    data = json.loads(text[start:])
    result = {}
    for group in ("Total", "Macro", "Pad"):
        if group not in data:
            raise MeasureError(f"{path} has no {group} group")
        result[group] = {}
        for kind in GROUPS:
            if kind not in data[group]:
                raise MeasureError(f"{path} has no {kind} power in {group}")
            result[group][kind] = float(data[group][kind]) * 1e3
    result["Cells"] = {kind: result["Total"][kind] - result["Macro"][kind] - result["Pad"][kind] for kind in GROUPS}
    result["Groups"] = {group: float(data[group]["total"]) * 1e3 for group in ("Sequential", "Combinational", "Clock")
                        if group in data}
    return result


def signoff_power(pattern):
    found = []
    for path in sorted(glob.glob(pattern)):
        try:
            with open(path) as report:
                data = json.load(report)
        except (OSError, ValueError):
            continue
        power = data.get("figures", {}).get("power_mw")
        if power is not None:
            found.append((path, float(power), data.get("figures", {})))
    return found


def report(args):
    loads = dict(item.split("=", 1) for item in args.load)
    logs = dict(item.split("=", 1) for item in args.log)
    targets = {name: float(limit) for name, limit in (item.split("=", 1) for item in args.target)}
    windows = {name: float(span) for name, span in (item.split("=", 1) for item in args.expect_window)}
    reference = args.reference
    if reference not in loads:
        raise MeasureError(f"no power of the reference load {reference}")
    failures = []
    rows = {}
    for name, prefix in loads.items():
        power = read_power(prefix + ".power.json")
        activity = read_activity(prefix + ".activity")
        coverage = float(activity["pins_annotated_pct"])
        if coverage < args.least_annotated:
            failures.append(f"{name}: activity on {coverage:.1f}% of pins, {args.least_annotated:.0f}% needed")
        if int(activity["nets_not_in_layout"]) > 0:
            failures.append(f"{name}: {activity['nets_not_in_layout']} simulated nets are not in the layout")
        window_ns = float(activity["window_ns"])
        if window_ns <= 0 or name in windows and abs(window_ns - windows[name]) > 1.0:
            failures.append(f"{name}: the activity covers {window_ns:.1f} ns, not the window of the run")
        if name in logs and not bench_passed(logs[name]):
            failures.append(f"{name}: the bench run did not pass ({logs[name]})")
        rows[name] = (power, activity)

    lines = []
    lines.append(f"Power at the typical corner, mW ({args.source})")
    lines.append("")
    header = f"{'load':<10} {'window us':>9} {'part':<6} " + " ".join(f"{kind:>10}" for kind in GROUPS)
    lines.append(header)
    lines.append("-" * len(header))
    for name, (power, activity) in rows.items():
        window_us = float(activity["window_ns"]) / 1000
        for part in ("Cells", "Macro", "Total"):
            label = {"Cells": "cells", "Macro": "macros", "Total": "all"}[part]
            values = " ".join(f"{power[part][kind]:>10.3f}" for kind in GROUPS)
            window_text = f"{window_us:.1f}" if part == "Cells" else ""
            lines.append(f"{name if part == 'Cells' else '':<10} {window_text:>9} {label:<6} {values}")
    lines.append("")
    lines.append("Standard-cell power by group, mW")
    for name, (power, _) in rows.items():
        lines.append(f"  {name:<10} " + ", ".join(f"{group.lower()} {value:.3f}" for group, value in power["Groups"].items()))
    lines.append("")

    full_cells = rows[reference][0]["Cells"]["total"]
    full_all = rows[reference][0]["Total"]["total"]
    if full_cells <= 0:
        raise MeasureError(f"the {reference} load has no standard-cell power")
    lines.append(f"Ratios to {reference}, standard cells (with macros in parentheses)")
    for name, limit in targets.items():
        if name not in rows:
            raise MeasureError(f"no power of the load {name}")
        ratio = 100 * rows[name][0]["Cells"]["total"] / full_cells
        ratio_all = 100 * rows[name][0]["Total"]["total"] / full_all
        verdict = "met" if ratio < limit else "MISSED"
        lines.append(f"  {name:<10} {ratio:6.1f}% ({ratio_all:5.1f}%)  target under {limit:g}%  {verdict}")
        if ratio >= limit:
            failures.append(f"{name}: {ratio:.1f}% of {reference}, target under {limit:g}%")
    lines.append("")

    found = signoff_power(args.signoff) if args.signoff else []
    if found:
        for path, power_mw, values in found:
            window_ns = values.get("workload_ns")
            lines.append(f"Sign-off power_mw {power_mw:.3f} ({path}), here {full_all:.3f} for {reference}"
                         + (f", sign-off workload {window_ns} ns" if window_ns else ""))
    else:
        lines.append("No sign-off report with power_mw was found, so the full-load total stands alone.")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("POWER LOADS " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("window")
    window_parser.add_argument("log")
    window_parser.add_argument("--start", default="full_load_start_ns")
    window_parser.add_argument("--end", default="full_load_end_ns")

    report_parser = commands.add_parser("report")
    report_parser.add_argument("--load", action="append", required=True, help="NAME=PREFIX of NAME.power.json")
    report_parser.add_argument("--log", action="append", default=[], help="NAME=bench log that must pass")
    report_parser.add_argument("--target", action="append", default=[], help="NAME=PERCENT of the reference")
    report_parser.add_argument("--expect-window", action="append", default=[], help="NAME=NS that the activity covers")
    report_parser.add_argument("--reference", default="full_load")
    report_parser.add_argument("--least-annotated", type=float, default=95.0)
    report_parser.add_argument("--signoff", help="glob of sign-off report.json files")
    report_parser.add_argument("--source", default="", help="layout and parasitics, for the heading")
    report_parser.add_argument("--out")

    args = parser.parse_args()
    try:
        if args.command == "window":
            window(args)
            return 0
        return report(args)
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"power: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
