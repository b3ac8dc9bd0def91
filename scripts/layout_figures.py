#!/usr/bin/env python3
# Utilization at the start and on the routed core, and clock insertion delay and skew at two corners.
import argparse
import collections
import re
import statistics
import sys


class MeasureError(Exception):
    pass


# LEF AND DEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if size is None or kind is None:
                raise MeasureError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not masters:
        raise MeasureError("no macros in the LEF files")
    return masters, sites


def read_def(path, sites):
    units = None
    rows = []
    components = collections.Counter()
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("ROW "):
                fields = line.split()
                site, x, y = fields[2], int(fields[3]), int(fields[4])
                count_x, count_y = int(fields[7]), int(fields[9])
                step_x, step_y = int(fields[11]), int(fields[12])
                rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(2)] += 1
    if units is None or not rows or not components:
        raise MeasureError(f"{path} has no units, rows or components")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise MeasureError(f"{path}: site {site} is not in the LEF")
        width, height = sites[site]
        left, bottom = min(left, x / units), min(bottom, y / units)
        right = max(right, x / units + (count_x - 1) * step_x / units + width)
        top = max(top, y / units + (count_y - 1) * step_y / units + height)
    return (right - left) * (top - bottom), components


def read_netlist_cells(path, masters):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                name = match.group(2)
                cells.append((name[1:] if name.startswith("\\") else name, match.group(1)))
    if not cells:
        raise MeasureError(f"{path} has no cells of the LEF")
    return cells


# UTILIZATION
def starting_utilization(cells, masters, twins, exclude, core_area):
    cell_area = scan_growth = macro_area = 0.0
    for name, master in cells:
        area, kind, _ = masters[master]
        if kind == "BLOCK":
            macro_area += area
            continue
        cell_area += area
        twin = twins.get(master)
        if twin and not (exclude and re.search(exclude, name)):
            scan_growth += masters[twin][0] - area
    return cell_area, scan_growth, macro_area, (cell_area + scan_growth + macro_area) / core_area


def final_utilization(components, masters, core_area):
    areas = collections.Counter()
    for master, count in components.items():
        if master not in masters:
            raise MeasureError(f"component master {master} is not in the LEF")
        area, kind, subclass = masters[master]
        if kind == "BLOCK":
            group = "macros"
        elif subclass == "SPACER":
            group = "fill"
        else:
            group = "cells"
        areas[group] += area * count
    return areas, (areas["cells"] + areas["macros"]) / core_area


# CLOCKS
def read_clock_report(path):
    pins = []
    header = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("flop", "macro") and len(fields) == 6:
                kind, clock, pin, latency, source, depth = fields
                value = float(latency) if latency else None
                pins.append((kind, clock, pin, value, source, int(depth)))
            elif len(fields) == 2:
                header[fields[0]] = fields[1]
            else:
                raise MeasureError(f"{path}: line not understood: {line.strip()}")
    if not pins:
        raise MeasureError(f"{path} lists no clock pins")
    return header, pins


def clock_figures(pins, failures, corner):
    by_clock = collections.defaultdict(list)
    by_source = collections.defaultdict(list)
    for kind, clock, pin, latency, source, depth in pins:
        if kind != "flop":
            continue
        if latency is None:
            failures.append(f"{corner}: {pin} has no clock arrival")
            continue
        by_clock[clock].append((latency, depth))
        by_source[source].append(latency)
    clocks = {}
    for clock, values in sorted(by_clock.items()):
        latencies = [latency for latency, _ in values]
        clocks[clock] = (len(values), min(latencies), statistics.mean(latencies), max(latencies))
        if len(values) > 10 and max(depth for _, depth in values) == 0:
            failures.append(f"{corner}: clock {clock} reaches its {len(values)} registers through no buffer, so it has no tree")
    macros = []
    for kind, clock, pin, latency, source, depth in pins:
        if kind != "macro":
            continue
        if source == "undriven" or source.startswith("port:") and depth == 0:
            failures.append(f"{corner}: {pin} is not on a clock tree ({source})")
            continue
        if latency is None:
            failures.append(f"{corner}: {pin} has no clock arrival")
            continue
        if source not in by_source:
            failures.append(f"{corner}: {pin} shares its clock source {source} with no flop")
            continue
        bank_mean = statistics.mean(by_source[source])
        macros.append((pin, latency, bank_mean, latency - bank_mean, source))
    spreads = {}
    for source, latencies in by_source.items():
        spreads[source] = (len(latencies), max(latencies) - min(latencies))
    return clocks, macros, spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-twins", default="", help="plain:scan pairs")
    parser.add_argument("--scan-exclude", default="", help="instances that stay plain, a regular expression")
    parser.add_argument("--clock-report", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        masters, sites = read_lef(args.lef)
        core_area, components = read_def(args.def_file, sites)
        twins = dict(pair.split(":") for pair in args.scan_twins.split())
        for plain, scan in twins.items():
            if plain not in masters or scan not in masters:
                raise MeasureError(f"scan pair {plain}:{scan} is not in the LEF")
        synthesized = read_netlist_cells(args.synth_netlist, masters)
        cell_area, scan_growth, macro_area, start = starting_utilization(
            synthesized, masters, twins, args.scan_exclude, core_area)
        areas, final = final_utilization(components, masters, core_area)
        corners = {}
        for item in args.clock_report:
            corner, path = item.split("=", 1)
            header, pins = read_clock_report(path)
            corners[corner] = clock_figures(pins, failures, corner)
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"layout-figures: {error}", file=sys.stderr)
        return 1

    lines = [f"Layout {args.def_file}, synthesized netlist {args.synth_netlist}", ""]
    lines.append(f"core area                 {core_area / 1e6:8.3f} mm2")
    lines.append(f"starting utilization      {100 * start:8.1f} %   cells {cell_area / 1e6:.3f} + scan growth "
                 f"{scan_growth / 1e6:.3f} + macros {macro_area / 1e6:.3f} mm2")
    lines.append(f"final utilization         {100 * final:8.1f} %   cells {areas['cells'] / 1e6:.3f} + macros "
                 f"{areas['macros'] / 1e6:.3f} mm2, fill and decap {areas['fill'] / 1e6:.3f} mm2 left out")
    lines.append("")
    lines.append("Insertion delay and skew over register clock pins, ns")
    lines.append(f"{'corner':<7} {'clock':<9} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for corner, (clocks, _, _) in corners.items():
        for clock, (count, low, mean, high) in clocks.items():
            lines.append(f"{corner:<7} {clock:<9} {count:>6} {low:7.3f} {mean:7.3f} {high:7.3f} {high - low:7.3f}")
    lines.append("")
    lines.append("Largest spread among the flops behind one gate or mux, ns")
    for corner, (_, _, spreads) in corners.items():
        source, (count, spread) = max(spreads.items(), key=lambda item: item[1][1])
        lines.append(f"{corner:<7} {spread:7.3f}  {source} ({count} flops)")
    lines.append("")
    lines.append("Macro clock pins against the mean of the flops behind the same gate, ns (negative is earlier)")
    lines.append(f"{'corner':<7} {'macros':>6} {'min':>7} {'mean':>7} {'max':>7}")
    for corner, (_, macros, _) in corners.items():
        if macros:
            offsets = [offset for _, _, _, offset, _ in macros]
            lines.append(f"{corner:<7} {len(macros):>6} {min(offsets):7.3f} {statistics.mean(offsets):7.3f} {max(offsets):7.3f}")
        else:
            lines.append(f"{corner:<7} {0:>6}")
    details = ["", "Macro clock pins, ns: latency, mean of the flops behind the same gate, offset, gate"]
    for corner, (_, macros, _) in corners.items():
        for pin, latency, bank_mean, offset, source in macros:
            details.append(f"  {corner} {pin} {latency:.3f} {bank_mean:.3f} {offset:+.3f} {source}")
    for failure in failures[:40]:
        lines.append(f"FAIL {failure}")
    if len(failures) > 40:
        lines.append(f"FAIL and {len(failures) - 40} more")
    lines.append("LAYOUT FIGURES " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out, "w") as out:
        out.write(text + "\n".join(details) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
