#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_loads  # noqa: E402

RAILS = ("VDD", "VSS")
REPORT_FIELDS = {
    "net": r"Net\s*:\s*(\S+)",
    "power_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "average_drop_v": r"Average IR drop\s*:\s*(\S+) V",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
}


class MeasureError(Exception):
    pass


def solver_reports(log_path):
    with open(log_path) as log:
        text = log.read()
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S):
        figures = {}
        for name, pattern in REPORT_FIELDS.items():
            match = re.search(pattern, block)
            if not match:
                rail = figures.get("net", "unnamed")
                raise MeasureError(f"the solver's {rail} report in {log_path} has no {name}")
            figures[name] = match.group(1) if name == "net" else float(match.group(1))
        reports[figures["net"]] = figures
    return reports


def read_taps(path):
    taps = {rail: [] for rail in RAILS}
    with open(path) as tap_list:
        for line in tap_list:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in taps:
                raise MeasureError(f"{path}: line not understood: {line.strip()}")
            taps[fields[0]].append(tuple(float(value) for value in fields[1:]))
    return taps


# Worst instance pin of a rail: lowest voltage on VDD, highest on VSS
def worst_pin(path, rail, supply):
    worst = None
    with open(path, newline="") as voltages:
        rows = csv.DictReader(voltages)
        for row in rows:
            try:
                voltage = float(row["Voltage"])
                drop = supply - voltage if rail == "VDD" else voltage
            except (KeyError, TypeError, ValueError):
                raise MeasureError(f"{path}: line {rows.line_num} not understood")
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Terminal"], row["Layer"],
                         float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise MeasureError(f"{path} lists no instance pin")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of ir_drop.tcl")
    parser.add_argument("--folder", required=True, help="output folder of ir_drop.tcl")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--taps", type=int, required=True, help="taps on each rail")
    parser.add_argument("--scale", type=float, required=True, help="power of the limit over the measured load")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply at the scaled power")
    parser.add_argument("--least-annotated", type=float, default=95.0)
    parser.add_argument("--power", help="power.json of the same load from power-loads, for comparison")
    parser.add_argument("--source", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Static drop, {args.source}", ""]
    failures = []
    try:
        activity = power_loads.read_activity(os.path.join(args.folder, "activity.txt"))
        pins, total = int(activity["pins_annotated"]), int(activity["pins_total"])
        share = float(activity["pins_annotated_pct"])
        lines.append(f"activity {activity['saif']}, {float(activity['window_ns']):.1f} ns, "
                     f"{pins} of {total} instance pins ({share:.1f}%)")
        if share < args.least_annotated:
            failures.append(f"activity on {share:.1f}% of instance pins, {args.least_annotated:.0f}% needed")
        if int(activity["nets_not_in_layout"]) > 0:
            failures.append(f"{activity['nets_not_in_layout']} simulated nets are not in the layout")

        taps = read_taps(os.path.join(args.folder, "taps.txt"))
        reports = solver_reports(args.log)
        lines.append(f"supply {args.supply:.3f} V, limit {args.limit:.2f}% at {args.scale:.2f} x the load, "
                     "the measured drop scaled by the same factor")
        lines.append("")
        for rail in RAILS:
            places = ", ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in taps[rail])
            lines.append(f"{rail} taps {len(taps[rail])}: {places} um")
            if len(taps[rail]) != args.taps:
                failures.append(f"{rail} has {len(taps[rail])} taps, {args.taps} expected")
            if rail not in reports:
                failures.append(f"the solver reported nothing for {rail}")
                continue
            report = reports[rail]
            pin_drop, instance, terminal, layer, x, y = worst_pin(
                os.path.join(args.folder, f"{rail}.voltage.csv"), rail, args.supply)
            # The solver prints three digits and the pin file 1 uV, so the larger of the two is taken.
            drop = max(report["worst_drop_v"], pin_drop)
            scaled = args.scale * drop
            percent = 100.0 * scaled / args.supply
            lines.append(f"{rail} power {1e3 * report['power_w']:.1f} mW, average drop "
                         f"{1e3 * report['average_drop_v']:.2f} mV, worst node {1e3 * report['worst_drop_v']:.2f} mV")
            lines.append(f"{rail} worst pin {instance}/{terminal} on {layer} at ({x:.2f}, {y:.2f}) um, "
                         f"{1e3 * pin_drop:.3f} mV")
            lines.append(f"{rail} at the load: {1e3 * drop:.2f} mV, {100.0 * drop / args.supply:.3f}% of {args.supply:.2f} V")
            lines.append(f"{rail} at {args.scale:.2f} x: {1e3 * scaled:.2f} mV, {percent:.3f}% of {args.supply:.2f} V, "
                         f"{100.0 * percent / args.limit:.1f}% of the limit")
            if abs(report["supply_v"] - (args.supply if rail == "VDD" else 0.0)) > 1e-3:
                failures.append(f"{rail} was solved at {report['supply_v']} V")
            if report["power_w"] <= 0 or drop <= 0:
                failures.append(f"{rail} shows no power or no drop")
            if percent > args.limit:
                failures.append(f"{rail}: {percent:.3f}% at {args.scale:.2f} x the load, limit {args.limit:.2f}%")
            lines.append("")

        if args.power:
            reference = power_loads.read_power(args.power)["Total"]["total"]
            solved = 1e3 * reports.get("VDD", {}).get("power_w", 0.0)
            lines.append(f"power-loads gave {reference:.2f} mW for the same load")
            if reference <= 0 or abs(solved - reference) > 0.01 * reference:
                failures.append(f"the solver drew {solved:.2f} mW, power-loads {reference:.2f} mW")
    except (OSError, KeyError, ValueError, MeasureError, power_loads.MeasureError) as error:
        failures.append(str(error))

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("IR DROP " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out, "w") as out:
        out.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
