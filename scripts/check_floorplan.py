import argparse
import json
import os
import re
import sys

START_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
KEEP_OUT = 20.0
FRONT_CLEARANCE = 100.0
CHAINS = 8
CHAIN_SPREAD = 0.02
TAPS_PER_RAIL = 5
ROUTING_LAYERS = ("Metal1", "TopMetal1")
SIDES = [
    (r"^(core_|ckpt_)", "west"),
    (r"^m_axi_", "east"),
    (r"^(s_axil_|jtag_|scan_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)", "north"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


# LEF SIZES
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


# DEF READING
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = {"master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient}
        else:
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if found:
                components[found.group(1)] = {"master": found.group(2), "x": None, "y": None, "orient": None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        ports = []
        for layer, place in re.findall(r"LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+\s+\S+)\s*\)", entry, re.S):
            x, y = (float(v) / units for v in place.split())
            ports.append((layer, x, y))
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins.setdefault(name.group(1), {"ports": [], "supply": special})["ports"] += ports
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1))) if special else set()
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers}


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    gap = 0.001
    return a[0] < b[2] - gap and b[0] < a[2] - gap and a[1] < b[3] - gap and b[1] < a[3] - gap


# CHECKS
def check_outline(placed, outline):
    die = placed["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if max(abs(a - b) for a, b in zip(size, outline)) > 0.005:
        fail(f"die {size[0]:.2f} x {size[1]:.2f} um, the fixed outline is {outline[0]} x {outline[1]} um")
    else:
        passed(f"die {size[0]:.2f} x {size[1]:.2f} um, the fixed outline")


def check_utilization(floorplan, sizes, plan):
    # The start counts the synthesized cells, their scan twins and the macros, over the core of the layout.
    core = plan["core"]
    rows = floorplan["rows"]
    if not rows:
        fail("the floorplan has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values()
                 if sizes[c["master"]][2] == "BLOCK")
    share = (plan["synthesized_area_um2"] + plan["scan_growth_um2"] + macros) / core_area
    low_x = min(x for x, _ in rows)
    low_y = min(y for _, y in rows)
    if abs(low_x - core[0]) > 1.0 or abs(low_y - core[1]) > 1.0:
        fail(f"the rows start at {low_x:.2f} {low_y:.2f}, not at the planned core corner {core[0]:.2f} {core[1]:.2f}")
    if abs(share - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * share:.1f}%, the plan's is {100 * START_UTILIZATION:.0f}%")
    else:
        passed(f"starting utilization {100 * share:.1f}%")


def check_macros(placed, sizes):
    macros = {name: c for name, c in placed["components"].items() if sizes[c["master"]][2] == "BLOCK"}
    if not macros:
        fail("no macros in the layout")
        return macros
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    die = placed["die"]
    for name, component in macros.items():
        if component["orient"] not in ("N", "FS"):
            fail(f"macro {name} is {component['orient']}, only R0 (N) and MX (FS) are allowed")
            continue
        # The pin edge is the bottom edge in R0 and the top edge in MX.
        box = boxes[name]
        if component["orient"] == "N":
            front = [box[0], box[1] - FRONT_CLEARANCE, box[2], box[1]]
        else:
            front = [box[0], box[3], box[2], box[3] + FRONT_CLEARANCE]
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        if front[1] < die[1] or front[3] > die[3] or blocked:
            fail(f"macro {name} faces {'the die edge' if not blocked else blocked[0]} with its pins")
    if not any("macro" in f for f in failures):
        passed(f"{len(macros)} macros in R0 or MX with their pins toward logic")
    return boxes


def check_keep_outs(placed, sizes, boxes):
    intruders = []
    for name, component in placed["components"].items():
        if component["x"] is None or sizes[component["master"]][2] == "BLOCK":
            continue
        cell = box_of(component, sizes)
        for macro, box in boxes.items():
            halo = [box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT]
            if overlap(cell, halo):
                intruders.append((name, macro))
                break
    if intruders:
        fail(f"{len(intruders)} cells inside a macro keep-out, such as {intruders[0][0]} at {intruders[0][1]}")
    else:
        passed(f"no cell within {KEEP_OUT:.0f} um of a macro")


def check_pins(placed):
    die = placed["die"]
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["supply"]:
            continue
        side = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        for layer, x, y in pin["ports"]:
            edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "north": abs(y - die[3]), "south": abs(y - die[1])}
            if min(edges, key=edges.get) != side:
                wrong.append(f"{name} on the {min(edges, key=edges.get)} edge")
    order = []
    for port in range(4):
        heights = [pin["ports"][0][2] for name, pin in placed["pins"].items()
                   if re.match(r"core_(req|rsp)_", name) and pin["ports"] and port_of(name, placed) == port]
        order.append((min(heights), max(heights)) if heights else None)
    for port in range(3):
        if order[port] and order[port + 1] and order[port][0] < order[port + 1][1]:
            wrong.append(f"core port {port} is not north of port {port + 1}")
    if wrong:
        fail(f"{len(wrong)} pins off their side, such as {wrong[0]}")
    else:
        passed("every pin on its side, core ports 0 to 3 from the north")


def port_of(name, placed):
    base = re.sub(r"\[\d+\]$", "", name)
    bits = [n for n in placed["pins"] if re.sub(r"\[\d+\]$", "", n) == base]
    index = re.search(r"\[(\d+)\]$", name)
    return int(index.group(1)) // (len(bits) // 4) if index else 0


def check_supply_taps(placed):
    for rail in ("VDD", "VSS"):
        pin = placed["pins"].get(rail)
        ports = pin["ports"] if pin else []
        layers = {layer for layer, _, _ in ports}
        if len(ports) != TAPS_PER_RAIL or layers != {"TopMetal1"}:
            fail(f"{rail} has {len(ports)} taps on {sorted(layers)}, the plan has {TAPS_PER_RAIL} on TopMetal1")
        else:
            passed(f"{rail} has {TAPS_PER_RAIL} TopMetal1 taps")


def check_routing(placed, config_text):
    settings = dict(re.findall(r"^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)", config_text, re.M))
    if (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) != ROUTING_LAYERS:
        fail(f"routing layers {settings}, the plan routes {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    else:
        passed(f"routing layers {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    if "TopMetal2" in placed["special_layers"]:
        fail("the supply grid uses TopMetal2")
    else:
        passed("no supply wire on TopMetal2")


# SCAN CHAINS
def check_chains(placed, excluded):
    components = placed["components"]
    scan = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    if not scan:
        fail("no scan flops in the layout")
        return
    drivers = {}
    loads = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("Q", "X", "Y", "Q_N"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def follow(net):
        # Repair may put buffers or inverter pairs into a link; the trace passes through both.
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            nexts = [(i, p) for i, p in loads.get(current, []) if p == "SCD" or (i == "PIN" and p.startswith("scan_out"))]
            if nexts:
                return nexts
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_inv")):
                    frontier.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
        return []

    lengths = []
    covered = set()
    for chain in range(CHAINS):
        head = net_of.get(("PIN", f"scan_in[{chain}]"))
        step = follow(head) if head else []
        length = 0
        last = None
        while step and step[0][0] != "PIN":
            flop = step[0][0]
            if flop in covered:
                fail(f"chain {chain} runs into {flop} twice")
                break
            covered.add(flop)
            last = flop
            length += 1
            step = follow(net_of.get((flop, "Q")))
        if not step or step[0] != ("PIN", f"scan_out[{chain}]"):
            fail(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
        if last and any(re.search(p, last) for p in excluded):
            fail(f"chain {chain} ends on {last}, a synchronizer's first stage")
        lengths.append(length)
    missing = scan - covered
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) / max(lengths) > CHAIN_SPREAD:
        fail(f"chains unbalanced: {lengths}")
    if not any("chain" in f or "scan" in f for f in failures):
        passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops cover all {len(scan)} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, help="frozen die width and height in um")
    args = parser.parse_args()

    for path in [args.placed, args.floorplan, args.plan, args.config] + args.lef:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")
    sizes = lef_sizes(args.lef)
    plan = json.load(open(args.plan))
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    unknown = {c["master"] for c in list(placed["components"].values()) + list(floorplan["components"].values())} - set(sizes)
    if unknown:
        sys.exit(f"check_floorplan: no LEF size for {sorted(unknown)[:4]}")

    check_outline(placed, args.die)
    check_utilization(floorplan, sizes, plan)
    boxes = check_macros(placed, sizes)
    check_keep_outs(placed, sizes, boxes)
    check_pins(placed)
    check_supply_taps(placed)
    check_routing(placed, open(args.config).read())
    check_chains(placed, os.environ.get("SCAN_EXCLUDE", "").split())

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


sys.exit(main())
