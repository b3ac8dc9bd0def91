import argparse
import os
import re
import sys

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
SUPPLY_USES = ("POWER", "GROUND")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


# LEF MACRO
def read_lef(path, top):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path} has no macro {top}")
    signals = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", found.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)))
        pin = {
            "direction": DIRECTIONS.get(direction.group(1).lower()) if direction else None,
            "layers": layers,
        }
        if use and use.group(1) in SUPPLY_USES:
            supplies[name] = pin
        else:
            signals[name] = pin
    return signals, supplies


# VERILOG MODULE
def read_verilog_ports(path, top):
    text = open(path).read()
    found = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(found.group(1)):
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if high == "":
                ports[name] = direction
                continue
            first, last = int(high), int(low)
            step = -1 if first > last else 1
            for bit in range(first, last + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports


# LIBERTY CELL
TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<group>\w+)\s*\(\s*(?P<argument>[^)]*?)\s*\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attribute>\w+)\s*:\s*(?P<value>[^;]*?)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<values>[^)]*)\)\s*;",
    re.S,
)


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    root = {"kind": "file", "name": "", "attributes": {}, "complex": [], "groups": []}
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("group"):
            group = {"kind": match.group("group"), "name": unquote(match.group("argument")),
                     "attributes": {}, "complex": [], "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ValueError(f"{path}: a closing brace has no group")
            stack.pop()
        elif match.group("attribute"):
            stack[-1]["attributes"][match.group("attribute")] = unquote(match.group("value"))
        elif match.group("complex"):
            stack[-1]["complex"].append((match.group("complex"), match.group("values")))
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def liberty_pins(library, top):
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == top]
    if len(cells) != 1:
        raise ValueError(f"library {library['name']} has {len(cells)} cells named {top}")
    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    pins = {}
    supplies = set()
    for group in cells[0]["groups"]:
        if group["kind"] == "pg_pin":
            supplies.add(group["name"])
        elif group["kind"] == "pin":
            pins[group["name"]] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            bus_direction = group["attributes"].get("direction")
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            if members:
                for member in members:
                    pins[member["name"]] = member["attributes"].get("direction", bus_direction)
                continue
            bus_type = types.get(group["attributes"].get("bus_type"))
            if not bus_type:
                raise ValueError(f"bus {group['name']} has neither pins nor a known bus_type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = -1 if first > last else 1
            for bit in range(first, last + step, step):
                pins[f"{group['name']}[{bit}]"] = bus_direction
    return pins, supplies


# OPERATING CONDITIONS
def corner_conditions(corner):
    found = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not found:
        raise ValueError(f"corner name {corner} does not give a voltage and a temperature")
    whole, fraction, minus, degrees = found.groups()
    return float(f"{whole}.{fraction}"), -float(degrees) if minus else float(degrees)


def check_conditions(corner, library):
    voltage, temperature = corner_conditions(corner)
    attributes = library["attributes"]
    named = {}
    for key in ("nom_voltage", "nom_temperature"):
        if key not in attributes:
            fail(f"{corner}: the Liberty file has no {key}")
            return
        named[key] = float(attributes[key])
    for group in library["groups"]:
        if group["kind"] == "operating_conditions":
            named[f"operating_conditions {group['name']} voltage"] = float(group["attributes"].get("voltage", "nan"))
            named[f"operating_conditions {group['name']} temperature"] = float(group["attributes"].get("temperature", "nan"))
    for name, values in library["complex"]:
        if name == "voltage_map":
            net, value = [unquote(part) for part in values.split(",")]
            if net == "VDD":
                named["voltage_map VDD"] = float(value)
    wrong = []
    for key, value in named.items():
        expected = temperature if key.endswith("temperature") else voltage
        if abs(value - expected) > 1e-6:
            wrong.append(f"{key} {value:g}")
    if wrong:
        fail(f"{corner}: the Liberty file names other conditions than {voltage:g} V and {temperature:g} C: {', '.join(wrong)}")
    else:
        passed(f"{corner}: {voltage:g} V and {temperature:g} C in {', '.join(sorted(named))}")


# COMPARISON
def compare(reference_name, reference, other_name, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in missing:
        fail(f"pin {name} is in the {reference_name} but not in the {other_name}")
    for name in extra:
        fail(f"pin {name} is in the {other_name} but not in the {reference_name}")
    for name in turned:
        fail(f"pin {name} is {reference[name]} in the {reference_name} and {other[name]} in the {other_name}")
    if not (missing or extra or turned):
        passed(f"the {other_name} has the {len(reference)} pins of the {reference_name}, with their directions")


def pairs(values, option):
    result = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            sys.exit(f"check_handoff: {option} takes NAME=PATH, not {value}")
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--view", action="append", default=[], help="any other view that must exist")
    args = parser.parse_args()
    liberty_files = pairs(args.liberty, "--liberty")
    if not liberty_files:
        sys.exit("check_handoff: no Liberty view given")

    # FILES
    paths = [args.lef, args.netlist, args.pg_netlist, *liberty_files.values(), *args.view]
    present = True
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
            present = False
        elif os.path.getsize(path) == 0:
            fail(f"{path} is empty")
            present = False
    if present:
        passed(f"{len(paths)} views exist and are not empty")
    else:
        return 1

    # PINS AND PORTS
    try:
        lef_signals, lef_supplies = read_lef(args.lef, args.top)
        ports = read_verilog_ports(args.netlist, args.top)
        supplied_ports = read_verilog_ports(args.pg_netlist, args.top)
        libraries = {corner: read_liberty(path) for corner, path in liberty_files.items()}
    except (OSError, ValueError) as error:
        fail(f"a view could not be read: {error}")
        return 1

    for name, pin in sorted(lef_signals.items()):
        if pin["direction"] is None:
            fail(f"LEF pin {name} has no direction")
        if not pin["layers"]:
            fail(f"LEF pin {name} has no shape on a layer")
    for name, pin in sorted(lef_supplies.items()):
        if not pin["layers"]:
            fail(f"LEF supply pin {name} has no shape on a layer")
    layers = sorted({layer for pin in lef_signals.values() for layer in pin["layers"]})
    supply_layers = sorted({layer for pin in lef_supplies.values() for layer in pin["layers"]})
    print(f"     LEF: {len(lef_signals)} signal pins on {', '.join(layers) or 'no layer'}, "
          f"supply pins {', '.join(sorted(lef_supplies)) or 'none'} on {', '.join(supply_layers) or 'no layer'}")

    lef_directions = {name: pin["direction"] for name, pin in lef_signals.items()}
    compare("netlist", ports, "LEF", lef_directions)
    supplied = dict(ports)
    supplied.update({name: "inout" for name in lef_supplies})
    compare("netlist with the LEF's supply pins", supplied, "supplied netlist", supplied_ports)
    for corner, library in libraries.items():
        pins, supplies = liberty_pins(library, args.top)
        compare("netlist", ports, f"{corner} Liberty", pins)
        if supplies != set(lef_supplies):
            fail(f"{corner}: the Liberty supply pins {sorted(supplies)} are not the LEF's {sorted(lef_supplies)}")
        check_conditions(corner, library)

    if failures:
        print(f"handoff check: FAIL, {len(failures)} finding{'' if len(failures) == 1 else 's'}")
        return 1
    print(f"handoff check: PASS, {len(ports)} ports agree in the netlist, the LEF and {len(libraries)} Liberty views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
