#!/usr/bin/env python3
# Share of flops whose clock pin is reached from the clock ports only through clock gates.
import argparse
import collections
import re
import sys

sys.setrecursionlimit(200000)


class MeasureError(Exception):
    pass


# LIBERTY
Cell = collections.namedtuple("Cell", "name directions flop_clocks gate_clock gate_output function")


def liberty_groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth:
            raise MeasureError(f"unbalanced {keyword} group {match.group(1)}")
        yield match.group(1).strip(), text[match.end():position - 1]


def strip_groups(body):
    # The text of a group without its nested groups, so that attributes are read at one level.
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", strip_groups(body))
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as library:
            text = re.sub(r"/\*.*?\*/", "", library.read(), flags=re.S)
            text = text.replace("\\\n", " ")
        for cell_name, body in liberty_groups(text, "cell"):
            directions = {}
            functions = {}
            gate_clock = gate_output = None
            for kind in ("pin", "bus"):
                for pin_name, pin_body in liberty_groups(body, kind):
                    direction = attribute(pin_body, "direction")
                    if direction is None:
                        continue
                    if kind == "pin" and re.search(r"\bpin\s*\(", pin_body) is None and pin_name in directions:
                        continue
                    directions.setdefault(pin_name, direction)
                    function = attribute(pin_body, "function")
                    if function:
                        functions[pin_name] = function
                    if attribute(pin_body, "clock_gate_clock_pin") == "true":
                        gate_clock = pin_name
                    if attribute(pin_body, "clock_gate_out_pin") == "true":
                        gate_output = pin_name
            flop_clocks = []
            for _, ff_body in liberty_groups(body, "ff"):
                clocked_on = attribute(ff_body, "clocked_on")
                if clocked_on:
                    flop_clocks.extend(re.findall(r"[A-Za-z_]\w*", clocked_on))
            if attribute(body, "clock_gating_integrated_cell") is None:
                gate_clock = gate_output = None
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            function = None
            if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
                expression = functions[outputs[0]].replace(" ", "")
                if expression in (inputs[0], f"({inputs[0]})"):
                    function = "buffer"
                elif expression in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'", f"!({inputs[0]})"):
                    function = "inverter"
            cells[cell_name] = Cell(cell_name, directions, sorted(set(flop_clocks)), gate_clock, gate_output, function)
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ports = {}          # port name: direction
        self.widths = {}         # vector name: list of bit names, msb first
        self.instances = []      # (name, cell, {pin: [bits]})
        self.aliases = []        # (left bit, right bit)


def read_range(items, index):
    if index < len(items) and items[index] == "[":
        close = items.index("]", index)
        msb, lsb = int(items[index + 1]), int(items[index + 3])
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step)), close + 1
    return None, index


def expand(items, netlist):
    # Bits of a connection, msb first: names, bit selects, constants and concatenations.
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in ("{", "}", ","):
            index += 1
            continue
        if "'" in item:
            width = int(item.split("'")[0])
            bits.extend(["constant"] * width)
            index += 1
            continue
        name = plain(item)
        if index + 1 < len(items) and items[index + 1] == "[":
            close = items.index("]", index + 1)
            selection = items[index + 2:close]
            if len(selection) == 1:
                bits.append(f"{name}[{selection[0]}]")
            else:
                msb, lsb = int(selection[0]), int(selection[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            index = close + 1
            continue
        bits.extend(netlist.widths.get(name, [name]))
        index += 1
    return bits


def read_verilog(path, top):
    with open(path) as source:
        items = tokens(source.read())
    netlists = {}
    current = None
    statement = []
    for item in items:
        if item == "endmodule":
            current = None
            statement = []
            continue
        if item != ";":
            statement.append(item)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            current = Netlist()
            netlists[plain(words[1])] = current
            continue
        if current is None:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bits, index = read_range(words, 1)
            for name in words[index:]:
                if name == ",":
                    continue
                name = plain(name)
                if bits is not None:
                    current.widths[name] = [f"{name}[{bit}]" for bit in bits]
                if keyword in ("input", "output", "inout"):
                    for bit in current.widths.get(name, [name]):
                        current.ports[bit] = keyword
            continue
        if keyword == "assign":
            equals = words.index("=")
            left = expand(words[1:equals], current)
            right = expand(words[equals + 1:], current)
            if len(left) != len(right):
                raise MeasureError(f"assign of {len(right)} bits to {len(left)} bits: {' '.join(words)}")
            current.aliases.extend(zip(left, right))
            continue
        if len(words) < 3 or words[2] != "(":
            raise MeasureError(f"statement not understood: {' '.join(words[:8])}")
        cell, name = plain(words[0]), plain(words[1])
        connections = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = plain(words[index + 1])
                depth = 0
                start = index + 3
                position = start
                while True:
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                connections[pin] = expand(words[start:position], current)
                index = position + 1
            else:
                index += 1
        current.instances.append((name, cell, connections))
    if top not in netlists:
        raise MeasureError(f"{path} has no module {top}")
    if len(netlists) > 1:
        raise MeasureError(f"{path} is not flat: modules {', '.join(sorted(netlists))}")
    return netlists[top]


# CLOCK TRACE
class Trace:
    def __init__(self, netlist, cells, clock_ports):
        self.cells = cells
        self.clock_ports = set(clock_ports)
        self.ports = netlist.ports
        self.drivers = {}
        self.aliases = {}
        unknown = collections.Counter()
        for name, cell_name, connections in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                unknown[cell_name] += 1
                continue
            for pin, bits in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise MeasureError(f"{name}: cell {cell_name} has no pin {pin} in the Liberty")
                if direction == "output":
                    for bit in bits:
                        if bit != "constant":
                            self.drivers[bit] = (name, cell, connections)
        if unknown:
            raise MeasureError("cells without Liberty: " + ", ".join(f"{cell} ({count})" for cell, count in unknown.items()))
        for left, right in netlist.aliases:
            self.aliases[left] = right
        self.memo = {}

    def net(self, bit):
        # Result of a net: (paths that reach a clock port ungated, gates met, notes).
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = (frozenset(), frozenset(), frozenset({f"loop at {bit}"}))
        if bit == "constant":
            result = (frozenset(), frozenset(), frozenset())
        elif bit in self.ports and self.ports[bit] == "input":
            base = bit.split("[")[0]
            if bit in self.clock_ports or base in self.clock_ports:
                result = (frozenset({bit}), frozenset(), frozenset())
            else:
                result = (frozenset(), frozenset(), frozenset({f"input {bit}"}))
        elif bit not in self.drivers:
            result = (frozenset(), frozenset(), frozenset({f"undriven net {bit}"}))
        else:
            name, cell, connections = self.drivers[bit]
            if cell.gate_clock:
                clock_bits = connections.get(cell.gate_clock, [])
                result = (frozenset(), frozenset({name}), frozenset())
            elif cell.flop_clocks:
                result = (frozenset({f"flop {name}"}), frozenset(), frozenset())
            else:
                ungated, gates, notes = set(), set(), set()
                for pin, bits in connections.items():
                    if cell.directions.get(pin) != "input":
                        continue
                    for input_bit in bits:
                        below = self.net(input_bit)
                        ungated |= below[0]
                        gates |= below[1]
                        notes |= below[2]
                if cell.function is None:
                    notes.add(f"through {cell.name} {name}")
                result = (frozenset(ungated), frozenset(gates), frozenset(notes))
        self.memo[bit] = result
        return result

    def gate_is_root(self, name, cell, connections):
        bits = connections.get(cell.gate_clock, [])
        return all(not self.net(bit)[1] for bit in bits)


def module_of(instance):
    parts = re.split(r"\.(?![^\[]*\])", instance)
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--least", type=float, default=90.0, help="least gated share in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        if not any(cell.gate_clock for cell in cells.values()):
            raise MeasureError("no clock-gating cell in the Liberty")
        netlist = read_verilog(args.netlist, args.top)
        trace = Trace(netlist, cells, args.clock)
    except (MeasureError, OSError, ValueError, IndexError) as error:
        print(f"gated-share: {error}", file=sys.stderr)
        return 1

    gated = []
    ungated = []
    gates_used = collections.Counter()
    for name, cell_name, connections in netlist.instances:
        cell = cells[cell_name]
        if not cell.flop_clocks:
            continue
        clock_bits = [bit for pin in cell.flop_clocks for bit in connections.get(pin, [])]
        if not clock_bits:
            ungated.append((name, cell_name, "clock pin unconnected"))
            continue
        paths, gates, notes = set(), set(), set()
        for bit in clock_bits:
            below = trace.net(bit)
            paths |= below[0]
            gates |= below[1]
            notes |= below[2]
        if gates and not paths:
            gated.append(name)
            for gate in gates:
                gates_used[gate] += 1
        elif paths:
            ungated.append((name, cell_name, "reaches " + ", ".join(sorted(paths))))
        else:
            ungated.append((name, cell_name, "no clock found: " + ", ".join(sorted(notes)[:3])))

    gate_cells = [(name, cells[cell], connections) for name, cell, connections in netlist.instances
                  if cells[cell].gate_clock]
    roots = [name for name, cell, connections in gate_cells if trace.gate_is_root(name, cell, connections)]
    total = len(gated) + len(ungated)
    if total == 0:
        print("gated-share: the netlist has no flops", file=sys.stderr)
        return 1
    share = 100.0 * len(gated) / total
    verdict = "PASS" if share >= args.least else "FAIL"

    by_module = collections.defaultdict(list)
    for name, cell_name, reason in ungated:
        by_module[module_of(name)].append((name, cell_name, reason))
    lines = [
        f"netlist {args.netlist}",
        f"flops {total}",
        f"gated {len(gated)}",
        f"ungated {len(ungated)}",
        f"gated_share_pct {share:.2f}",
        f"clock_gates {len(gate_cells)} ({len(roots)} root, {len(gate_cells) - len(roots)} leaf)",
        f"gates_with_flops {len(gates_used)}",
        "",
        "Ungated flops by module",
    ]
    for module in sorted(by_module, key=lambda key: (-len(by_module[key]), key)):
        lines.append(f"{module}: {len(by_module[module])}")
        for name, cell_name, reason in sorted(by_module[module]):
            lines.append(f"  {name} {cell_name} {reason}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"gated-share: {len(gated)} of {total} flops behind clock gates ({share:.1f}%, at least {args.least:g}% needed), "
          f"{len(gate_cells)} gates ({len(roots)} root)")
    for module in sorted(by_module, key=lambda key: (-len(by_module[key]), key))[:12]:
        print(f"  ungated {len(by_module[module]):6d}  {module}")
    print(f"GATED SHARE {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
