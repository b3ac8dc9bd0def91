#!/usr/bin/env python3
# Power of the bench loads from the timer's reports, and the ratios that the specification limits.
import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gated_share  # noqa: E402

GROUPS = ("internal", "switching", "leakage", "total")


class MeasureError(Exception):
    pass


def finish(lines, failures, title, out_path):
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(title + (" FAIL" if failures else " PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out_path:
        with open(out_path, "w") as out:
            out.write(text)
    return 1 if failures else 0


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
    args.start = args.start or f"{args.load}_start_ns"
    args.end = args.end or f"{args.load}_end_ns"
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


def signoff_power(pattern, name=None):
    found = []
    for path in sorted(glob.glob(pattern)):
        try:
            with open(path) as report:
                data = json.load(report)
        except (OSError, ValueError):
            continue
        power = data.get("figures", {}).get("power_mw")
        if name and data.get("name") != name:
            continue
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

    if args.netlist:
        design_groups = {name: dict(power["Groups"], Macro=power["Macro"]["total"]) for name, (power, _) in rows.items()}
        breakdown_text, breakdown_failures = breakdown_lines(args, loads, design_groups)
        lines.extend(breakdown_text)
        failures.extend(breakdown_failures)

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

    found = signoff_power(args.signoff, args.signoff_name) if args.signoff else []
    if found:
        for path, power_mw, values in found:
            window_ns = values.get("workload_ns")
            lines.append(f"Sign-off power_mw {power_mw:.3f} ({path}), here {full_all:.3f} for {reference}"
                         + (f", sign-off workload {window_ns} ns" if window_ns else ""))
    else:
        lines.append("No sign-off report with power_mw was found, so the full-load total stands alone.")
    return finish(lines, failures, "POWER LOADS", args.out)


# BREAKDOWN BY UNIT AND KIND
KINDS = ("clock", "register internal", "register output", "combinational", "leakage")
CLOCK_TREE = "clock tree"
SHARED = "shared logic"


def read_instances(path):
    with open(path) as report:
        text = report.read()
    start = text.find("[")
    if start < 0:
        raise MeasureError(f"{path} holds no instance power report")
    # The timer escapes brackets in instance names, which JSON does not allow.
    text = re.sub(r'\\(?!["\\/bfnrtu])', "", text[start:])
    try:
        entries = json.loads(text)
    except ValueError as error:
        raise MeasureError(f"{path} is not understood: {error}")
    power = {}
    for entry in entries:
        try:
            power[entry["name"]] = tuple(float(entry[kind]) * 1e3 for kind in ("internal", "switching", "leakage"))
        except (KeyError, TypeError, ValueError):
            raise MeasureError(f"{path} has an entry without its three powers: {str(entry)[:120]}")
    if not power:
        raise MeasureError(f"{path} lists no instance")
    return power


class Structure:
    """Kind and unit of every instance of a flat netlist."""

    def __init__(self, netlist_path, top, liberty_paths, clock_ports, macro_cells, units, crossbars):
        cells = gated_share.read_liberty(liberty_paths)
        netlist = gated_share.read_verilog(netlist_path, top)
        self.unit_names = [name for name, _ in units]
        self.unit_bit = {name: 1 << index for index, name in enumerate(self.unit_names)}
        self.failures = []

        # NETS
        alias = dict(netlist.aliases)

        def canonical(bit):
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        self.names = []
        self.cell_names = []
        self.inputs = []
        self.outputs = []
        self.input_pins = []
        driver = {}
        sinks = collections.defaultdict(list)
        unknown = collections.Counter()
        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            if cell is None:
                unknown[cell_name] += 1
                cell = None
            self.names.append(name)
            self.cell_names.append(cell_name)
            inputs, outputs, input_pins = [], [], []
            for pin, bits in connections.items():
                direction = cell.directions.get(pin) if cell else None
                if cell and direction is None:
                    raise MeasureError(f"{name}: cell {cell_name} has no pin {pin} in the Liberty")
                for bit in bits:
                    if bit == "constant":
                        continue
                    net = canonical(bit)
                    if direction == "output":
                        outputs.append(net)
                        driver[net] = index
                    elif direction == "input":
                        inputs.append(net)
                        input_pins.append(pin)
                        sinks[net].append((index, pin))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.input_pins.append(input_pins)
        if unknown:
            raise MeasureError("cells without Liberty: " + ", ".join(f"{cell} ({count})" for cell, count in unknown.items()))
        count = len(self.names)

        # KINDS
        macro_set = set(macro_cells)
        self.kind = []
        for index in range(count):
            cell = cells[self.cell_names[index]]
            if self.cell_names[index] in macro_set:
                self.kind.append("macro")
            elif cell.flop_clocks:
                self.kind.append("register")
            else:
                self.kind.append("logic")
        if "macro" not in self.kind:
            raise MeasureError("no macro of the given cells is in the netlist")

        # UNITS BY NAME
        # The longest prefix wins, so that a unit inside another is counted apart.
        prefixes = sorted(((prefix, name) for name, list_ in units for prefix in list_), key=lambda item: -len(item[0]))
        matched = collections.Counter()
        self.unit = [None] * count
        for index, name in enumerate(self.names):
            for prefix, unit in prefixes:
                if name.startswith(prefix + "."):
                    self.unit[index] = unit
                    matched[prefix] += 1
                    break
        for prefix, unit in prefixes:
            if not matched[prefix]:
                self.failures.append(f"unit {unit}: {prefix} matches no cell")
        nameless = [self.names[index] for index in range(count) if self.kind[index] != "logic" and self.unit[index] is None]
        if nameless:
            self.failures.append(f"{len(nameless)} registers or macros are in no unit, such as {', '.join(nameless[:3])}")

        # CLOCK NETWORK
        # Every net reached from a clock port through cells other than registers and macros, and
        # through a clock gate only by its clock pin.
        clock_nets = set()
        queue = []
        for port in clock_ports:
            for bit in netlist.widths.get(port, [port]):
                if bit not in netlist.ports:
                    raise MeasureError(f"clock port {port} is not in the netlist")
                clock_nets.add(canonical(bit))
                queue.append(canonical(bit))
        while queue:
            net = queue.pop()
            for index, pin in sinks[net]:
                if self.kind[index] != "logic":
                    continue
                cell = cells[self.cell_names[index]]
                if cell.gate_clock and pin != cell.gate_clock:
                    continue
                for output in self.outputs[index]:
                    if output not in clock_nets:
                        clock_nets.add(output)
                        queue.append(output)
        for index in range(count):
            if self.kind[index] == "logic" and any(net in clock_nets for net in self.outputs[index]):
                self.kind[index] = "clock"

        # CLOCK CELLS
        # A clock cell belongs to the unit that owns at least 95% of the clock pins below it, or
        # to the first unit of a group (pipe0 for pipe0.miss_engine) that owns them all, and
        # otherwise to the shared clock tree.
        below = {}

        def clock_sinks(net):
            if net in below:
                return below[net]
            below[net] = collections.Counter()
            total = collections.Counter()
            for index, pin in sinks[net]:
                if self.kind[index] in ("register", "macro"):
                    total[self.unit[index]] += 1
                elif self.kind[index] == "clock":
                    cell = cells[self.cell_names[index]]
                    if cell.gate_clock and pin != cell.gate_clock:
                        continue
                    for output in self.outputs[index]:
                        total.update(clock_sinks(output))
            below[net] = total
            return total

        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
        for index in range(count):
            if self.kind[index] != "clock" or self.unit[index] is not None:
                continue
            total = collections.Counter()
            for output in self.outputs[index]:
                total.update(clock_sinks(output))
            self.unit[index] = CLOCK_TREE
            if total:
                unit, pins = total.most_common(1)[0]
                groups = {name.split(".")[0] for name in total}
                if unit is not None and pins >= 0.95 * sum(total.values()):
                    self.unit[index] = unit
                elif len(groups) == 1 and next(iter(groups)) in self.unit_bit:
                    self.unit[index] = next(iter(groups))

        # LOGIC CONES
        # Each logic cell is judged by the units of the registers, macros and clock-gate enables
        # that its output reaches (sinks) and of the registers and macros that reach its inputs
        # (sources). A cell that links the two sides of a crossbar, and touches nothing else, is
        # the crossbar's. Otherwise a single sink unit, a single source unit or a single group
        # of sink units (pipe0 for pipe0 and pipe0.line_state) takes it.
        fanout = {}
        fanin = {}

        def reaches(net):
            if net in fanout:
                return fanout[net]
            fanout[net] = 0
            mask = 0
            for index, pin in sinks[net]:
                kind = self.kind[index]
                if kind in ("register", "macro"):
                    mask |= self.unit_bit.get(self.unit[index], 0)
                elif kind == "clock":
                    mask |= self.unit_bit.get(self.unit[index], 0)
                else:
                    for output in self.outputs[index]:
                        mask |= reaches(output)
            fanout[net] = mask
            return mask

        def reached_from(net):
            if net in fanin:
                return fanin[net]
            fanin[net] = 0
            mask = 0
            index = driver.get(net)
            if index is not None:
                kind = self.kind[index]
                if kind in ("register", "macro"):
                    mask = self.unit_bit.get(self.unit[index], 0)
                elif kind == "logic":
                    for net_in in self.inputs[index]:
                        mask |= reached_from(net_in)
            fanin[net] = mask
            return mask

        def members(prefix):
            mask = 0
            for name, bit in self.unit_bit.items():
                if name.startswith(prefix):
                    mask |= bit
            if not mask:
                raise MeasureError(f"no unit begins with {prefix}")
            return mask

        crossbar_rules = []
        for name, source, sink in crossbars:
            if name not in self.unit_bit:
                raise MeasureError(f"crossbar {name} is not a unit")
            crossbar_rules.append((name, members(source), members(sink), self.unit_bit[name]))
        unit_of_bit = {bit: name for name, bit in self.unit_bit.items()}
        for index in range(count):
            if self.kind[index] != "logic" or self.unit[index] is not None:
                continue
            sink_mask = 0
            for output in self.outputs[index]:
                sink_mask |= reaches(output)
            source_mask = 0
            for net_in in self.inputs[index]:
                source_mask |= reached_from(net_in)
            unit = None
            for name, source, sink, own in crossbar_rules:
                between = source | sink | own
                if source_mask & source and sink_mask & sink and not (source_mask | sink_mask) & ~between:
                    unit = name
                    break
            if unit is None:
                if sink_mask and sink_mask & (sink_mask - 1) == 0:
                    unit = unit_of_bit[sink_mask]
                elif source_mask and source_mask & (source_mask - 1) == 0:
                    unit = unit_of_bit[source_mask]
                else:
                    groups = {unit_of_bit[bit].split(".")[0] for bit in self.unit_bit.values() if sink_mask & bit}
                    group = next(iter(groups)) if len(groups) == 1 else None
                    unit = group if group in self.unit_bit else SHARED
            self.unit[index] = unit

        self.rows = self.unit_names + [CLOCK_TREE, SHARED]
        used = collections.Counter(self.unit)
        for name in self.unit_names:
            if not used[name]:
                self.failures.append(f"unit {name} has no cell")
        self.flops = collections.Counter(self.unit[index] for index in range(count) if self.kind[index] == "register")
        self.cells = used
        self.index = {name.replace("\\", ""): index for index, name in enumerate(self.names)}

    def breakdown(self, power, load):
        table = {row: dict.fromkeys(KINDS + ("macros",), 0.0) for row in self.rows}
        groups = {"Clock": 0.0, "Sequential": 0.0, "Combinational": 0.0, "Macro": 0.0}
        seen = 0
        for name, (internal, switching, leakage) in power.items():
            index = self.index.get(name)
            if index is None:
                # Fill, tap, decap and antenna cells are in the layout but not in the netlist. A diode on a
                # switching net has a few picowatts of internal power, which is far below what is printed.
                if internal + switching > 1e-6:
                    raise MeasureError(f"{load}: {name} draws {internal + switching:.6f} mW and is not in the netlist")
                groups["Combinational"] += leakage
                table[SHARED]["leakage"] += leakage
                continue
            seen += 1
            kind = self.kind[index]
            row = table[self.unit[index]]
            if kind == "macro":
                row["macros"] += internal + switching + leakage
                groups["Macro"] += internal + switching + leakage
                continue
            row["leakage"] += leakage
            if kind == "clock":
                row["clock"] += internal + switching
                groups["Clock"] += internal + switching + leakage
            elif kind == "register":
                row["register internal"] += internal
                row["register output"] += switching
                groups["Sequential"] += internal + switching + leakage
            else:
                row["combinational"] += internal + switching
                groups["Combinational"] += internal + switching + leakage
        if seen != len(self.names):
            raise MeasureError(f"{load}: {len(self.names) - seen} of {len(self.names)} netlist instances have no power in the timer's report")
        return table, groups


def unit_arguments(items):
    units = []
    for item in items:
        name, _, prefixes = item.partition("=")
        if not name:
            raise MeasureError(f"unit not understood: {item}")
        units.append((name, [prefix for prefix in prefixes.split(",") if prefix]))
    return units


def crossbar_arguments(items):
    crossbars = []
    for item in items:
        match = re.fullmatch(r"(\w+)=(\w+):(\w+)", item)
        if not match:
            raise MeasureError(f"crossbar not understood: {item}")
        crossbars.append(match.groups())
    return crossbars


def breakdown_lines(args, loads, design_groups):
    """Tables of standard-cell power by unit and kind, and the failures found."""
    structure = Structure(args.netlist, args.top, args.liberty, args.clock, args.macro_cell,
                          unit_arguments(args.unit), crossbar_arguments(args.crossbar))
    failures = list(structure.failures)
    if failures:
        return ["No breakdown by unit: the units do not match the netlist.", ""], failures
    tables = {}
    for name, prefix in loads.items():
        table, groups = structure.breakdown(read_instances(prefix + ".instances.json"), name)
        cells_total = sum(design_groups[name][group] for group in ("Clock", "Sequential", "Combinational"))
        for group, value in groups.items():
            reported = design_groups[name][group]
            if abs(value - reported) > 0.005 * cells_total + 0.01:
                failures.append(f"{name}: {group.lower()} cells sum to {value:.3f} mW by instance, the timer's group gives {reported:.3f} mW")
        tables[name] = table

    lines = ["Standard-cell power by unit and kind, mW (clock: clock-network cells and their nets; macros apart)", ""]
    width = max(len(row) for row in structure.rows) + 2
    header = f"{'unit':<{width}} {'flops':>6} {'cells':>6} " + " ".join(f"{kind.split()[-1][:8]:>8}" for kind in KINDS) \
        + f" {'total':>8} {'share':>6} {'macros':>8}"
    for name, table in tables.items():
        total_cells = sum(row[kind] for row in table.values() for kind in KINDS)
        lines.append(f"{name}, {total_cells:.3f} mW of cells (columns: clock, register internal, register output, combinational, leakage)")
        lines.append(header)
        lines.append("-" * len(header))
        sums = dict.fromkeys(KINDS + ("macros",), 0.0)
        for row_name in structure.rows:
            row = table[row_name]
            total = sum(row[kind] for kind in KINDS)
            for kind in sums:
                sums[kind] += row[kind]
            share = 100 * total / total_cells if total_cells else 0.0
            lines.append(f"{row_name:<{width}} {structure.flops[row_name]:>6} {structure.cells[row_name]:>6} "
                         + " ".join(f"{row[kind]:>8.3f}" for kind in KINDS)
                         + f" {total:>8.3f} {share:>5.1f}% {row['macros']:>8.3f}")
        lines.append("-" * len(header))
        lines.append(f"{'total':<{width}} {sum(structure.flops.values()):>6} {len(structure.names):>6} "
                     + " ".join(f"{sums[kind]:>8.3f}" for kind in KINDS)
                     + f" {sum(sums[kind] for kind in KINDS):>8.3f} {100.0:>5.1f}% {sums['macros']:>8.3f}")
        lines.append("")

    reference = args.reference if args.reference in tables else next(iter(tables))
    names = list(tables)
    lines.append(f"Standard-cell power by unit, mW, and each load against {reference}")
    header = f"{'unit':<{width}} " + " ".join(f"{name:>10}" for name in names) \
        + " " + " ".join(f"{name + ' %':>12}" for name in names if name != reference)
    lines.append(header)
    lines.append("-" * len(header))
    for row_name in structure.rows:
        totals = {name: sum(tables[name][row_name][kind] for kind in KINDS) for name in names}
        ratios = []
        for name in names:
            if name == reference:
                continue
            ratios.append(f"{100 * totals[name] / totals[reference]:>11.1f}%" if totals[reference] > 0 else f"{'-':>12}")
        lines.append(f"{row_name:<{width}} " + " ".join(f"{totals[name]:>10.3f}" for name in names) + " " + " ".join(ratios))
    lines.append("")
    return lines, failures


def breakdown(args):
    loads = dict(item.split("=", 1) for item in args.load)
    design_groups = {}
    for name, prefix in loads.items():
        power = read_power(prefix + ".power.json")
        design_groups[name] = dict(power["Groups"], Macro=power["Macro"]["total"])
    lines, failures = breakdown_lines(args, loads, design_groups)
    return finish(lines, failures, "POWER BREAKDOWN", args.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("window")
    window_parser.add_argument("log")
    window_parser.add_argument("--load", default="full_load", help="load whose NAME_start_ns and NAME_end_ns bound it")
    window_parser.add_argument("--start")
    window_parser.add_argument("--end")

    report_parser = commands.add_parser("report")
    report_parser.add_argument("--load", action="append", required=True, help="NAME=PREFIX of NAME.power.json")
    report_parser.add_argument("--log", action="append", default=[], help="NAME=bench log that must pass")
    report_parser.add_argument("--target", action="append", default=[], help="NAME=PERCENT of the reference")
    report_parser.add_argument("--expect-window", action="append", default=[], help="NAME=NS that the activity covers")
    report_parser.add_argument("--reference", default="full_load")
    report_parser.add_argument("--least-annotated", type=float, default=95.0)
    report_parser.add_argument("--signoff", help="glob of sign-off report.json files")
    report_parser.add_argument("--signoff-name", help="only the reports of this sign-off configuration")
    report_parser.add_argument("--source", default="", help="layout and parasitics, for the heading")
    report_parser.add_argument("--out")

    breakdown_parser = commands.add_parser("breakdown")
    breakdown_parser.add_argument("--load", action="append", required=True, help="NAME=PREFIX of NAME.instances.json")
    breakdown_parser.add_argument("--reference", default="full_load")
    breakdown_parser.add_argument("--out")
    for command_parser in (report_parser, breakdown_parser):
        command_parser.add_argument("--netlist", required=command_parser is breakdown_parser, help="flat netlist of the layout")
        command_parser.add_argument("--top")
        command_parser.add_argument("--liberty", action="append", default=[])
        command_parser.add_argument("--clock", action="append", default=[], help="clock port")
        command_parser.add_argument("--macro-cell", action="append", default=[])
        command_parser.add_argument("--unit", action="append", default=[], help="NAME=PREFIX[,PREFIX]")
        command_parser.add_argument("--crossbar", action="append", default=[],
                                    help="NAME=FROM:TO, logic from units named FROM* into units named TO*")

    args = parser.parse_args()
    try:
        if args.command == "window":
            window(args)
            return 0
        if args.command == "breakdown":
            return breakdown(args)
        return report(args)
    except (MeasureError, gated_share.MeasureError, OSError, ValueError, KeyError) as error:
        print(f"power: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
