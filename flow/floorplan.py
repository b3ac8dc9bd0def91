import argparse
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# PLAN FIGURES
ASPECT = 1.6
START_UTILIZATION = 0.62
KEEP_OUT = 20.0
STREET = 140.0
ROW_TO_TAG = 20.0
DATA_TO_CODE = 90.0
VICTIM_ABOVE_CENTRE = 10.0
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
WEST_SHARE = 0.38
GAP_SHARE = 0.253

DATA_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CODE_MASTER = "RM_IHPSG13_1P_512x16_c2_bm_bist"
SMALL_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_design(args):
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    return tech, design


def scan_twins(text):
    pairs = {}
    for item in text.split():
        plain, scan = item.split(":")
        pairs[plain] = scan
    return pairs


def is_excluded(name, patterns):
    return any(re.search(pattern, name) for pattern in patterns)


# MACRO ROLES
def macro_roles(block):
    roles = []
    pipelines = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName().replace("\\", "")
        role = {"name": inst.getName(), "master": master.getName(),
                "width": master.getWidth() / block.getDbUnitsPerMicron(),
                "height": master.getHeight() / block.getDbUnitsPerMicron()}
        pipe = re.search(r"g_pipe\[(\d+)\]", name)
        slot = re.search(r"g_bank\[(\d+)\]", name)
        way = re.search(r"g_way\[(\d+)\]", name)
        if "u_victim_buffer" in name:
            role["kind"] = "victim"
        elif pipe and slot and "u_tag_ram" in name:
            role.update(kind="tag", pipe=int(pipe.group(1)), slot=int(slot.group(1)))
        elif pipe and slot and way and "u_data_ram" in name:
            role.update(kind="data", pipe=int(pipe.group(1)), slot=int(slot.group(1)), way=int(way.group(1)))
        elif pipe and slot and way and "u_code_ram" in name:
            role.update(kind="code", pipe=int(pipe.group(1)), slot=int(slot.group(1)), way=int(way.group(1)))
        else:
            sys.exit(f"floorplan: macro {name} ({master.getName()}) has no place in the plan")
        if "pipe" in role:
            pipelines.add(role["pipe"])
        roles.append(role)
    for role in roles:
        if "pipe" in role:
            role["bank"] = role["pipe"] + role["slot"] * len(pipelines)
    return roles


# CELL AREA
def cell_area(block, twins, excluded):
    dbu = block.getDbUnitsPerMicron()
    db = block.getDataBase()
    area = 0.0
    scan_growth = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        size = master.getWidth() * master.getHeight() / dbu / dbu
        area += size
        twin = twins.get(master.getName())
        if twin and not is_excluded(inst.getName(), excluded):
            scan = db.findMaster(twin)
            scan_growth += scan.getWidth() * scan.getHeight() / dbu / dbu - size
            flops += 1
    return area, scan_growth, flops


# OUTLINE AND ZONES
def outline(cells, macros, frozen):
    data = next(m for m in macros if m["kind"] == "data")
    code = next(m for m in macros if m["kind"] == "code")
    tag = next(m for m in macros if m["kind"] == "tag")
    bank_width = data["width"] + DATA_TO_CODE + code["width"]
    half_height = 2 * data["height"] + STREET + ROW_TO_TAG + tag["height"]

    macro_area = sum(m["width"] * m["height"] for m in macros)
    core_area = (cells + macro_area) / START_UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    width = ASPECT * height
    # The banks set a least size; a netlist that is still small gets that size and a lower start.
    width = max(width, 2 * bank_width + 400.0)
    height = max(height, 2 * half_height + 300.0)
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)
    derived = [width + 2 * CORE_MARGIN_X, height + 2 * CORE_MARGIN_Y]
    # Once an outline is frozen, the netlist of the day only sets the utilization.
    if frozen:
        width = frozen[0] - 2 * CORE_MARGIN_X
        height = frozen[1] - 2 * CORE_MARGIN_Y

    rest = width - 2 * bank_width
    west = snap(WEST_SHARE * rest, SITE_WIDTH)
    gap = snap(GAP_SHARE * rest, SITE_WIDTH)
    zones = {
        "west": [0.0, west],
        "bank_west": [west, west + bank_width],
        "gap": [west + bank_width, west + bank_width + gap],
        "bank_east": [west + bank_width + gap, west + 2 * bank_width + gap],
        "east": [west + 2 * bank_width + gap, width],
        "north_banks": [height - half_height, height],
        "spine": [half_height, height - half_height],
        "south_banks": [0.0, half_height],
    }
    return width, height, macro_area, zones, derived


# MACRO PLACES
def place_macros(macros, zones, core_height):
    spine_low, spine_high = zones["spine"]
    for macro in macros:
        if macro["kind"] == "victim":
            east_edge = zones["bank_east"][1]
            x = east_edge - macro["width"]
            y = (spine_low + spine_high) / 2 + VICTIM_ABOVE_CENTRE
            macro.update(x=x, y=y, orient="R0")
            continue
        north = macro["bank"] in (0, 1)
        column = zones["bank_west"] if macro["bank"] in (0, 2) else zones["bank_east"]
        data_height = next(m["height"] for m in macros if m["kind"] == "data")
        x = column[0]
        if macro["kind"] == "code":
            x = column[1] - macro["width"]
        if macro["kind"] in ("data", "code") and macro["way"] == 0:
            y = core_height - macro["height"] if north else 0.0
            orient = "R0" if north else "MX"
        elif macro["kind"] in ("data", "code"):
            y = core_height - 2 * data_height - STREET if north else data_height + STREET
            orient = "MX" if north else "R0"
        else:
            inner = core_height - 2 * data_height - STREET if north else data_height + STREET + data_height
            y = inner - ROW_TO_TAG - macro["height"] if north else inner + ROW_TO_TAG
            orient = "R0" if north else "MX"
        macro.update(x=x, y=y, orient=orient)
    for macro in macros:
        macro["x"] = snap(macro["x"], SITE_WIDTH)
        macro["y"] = snap_down(macro["y"], ROW_HEIGHT)


# KEEP-OUTS AND CHANNELS
def blockages(macros, core_width, core_height):
    hard = []
    for macro in macros:
        hard.append([max(0.0, macro["x"] - KEEP_OUT), max(0.0, macro["y"] - KEEP_OUT),
                     min(core_width, macro["x"] + macro["width"] + KEEP_OUT),
                     min(core_height, macro["y"] + macro["height"] + KEEP_OUT)])
    soft = []
    for first in macros:
        for second in macros:
            if first is second or second["x"] <= first["x"] or first.get("bank") != second.get("bank"):
                continue
            gap = second["x"] - (first["x"] + first["width"])
            low = max(first["y"], second["y"])
            high = min(first["y"] + first["height"], second["y"] + second["height"])
            if 2 * KEEP_OUT < gap <= 2 * KEEP_OUT + 100.0 and high - low > 0:
                soft.append([first["x"] + first["width"] + KEEP_OUT, low,
                             second["x"] - KEEP_OUT, high])
    return hard, soft


# PIN PLACES
def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_places(block, width, height, zones, margin_x, margin_y):
    ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    widths = {}
    for name in ports:
        widths[base_of(name)] = widths.get(base_of(name), 0) + 1

    request = ["core_req_valid", "core_req_ready", "core_req_write", "core_req_addr", "core_req_wdata", "core_req_be"]
    response = ["core_rsp_valid", "core_rsp_rdata", "core_rsp_status"]
    west = []
    for port in range(4):
        for group in request + response:
            bits = sorted((n for n in ports if base_of(n) == group), key=bit_of)
            share = widths.get(group, 0) // 4
            west += [n for n in bits if share and bit_of(n) // share == port]
    west += sorted((n for n in ports if n.startswith("ckpt_")), key=lambda n: (base_of(n), bit_of(n)))

    channels = ["m_axi_aw", "m_axi_w", "m_axi_b", "m_axi_ar", "m_axi_r"]
    east = []
    for channel in channels:
        east += sorted((n for n in ports if re.match(channel + r"[a-z]", n) and n not in east),
                       key=lambda n: (base_of(n), bit_of(n)))

    clocks = ["clk", "rst_n", "cfg_clk", "cfg_rst_n"]
    control = sorted((n for n in ports if n.startswith("s_axil_")), key=lambda n: (base_of(n), bit_of(n)))
    jtag = sorted(n for n in ports if n.startswith("jtag_"))
    scan = sorted((n for n in ports if n.startswith("scan_")), key=lambda n: (base_of(n), bit_of(n)))
    north = control + [n for n in clocks if n in ports] + jtag + scan

    placed = set(west + east + north)
    missing = [n for n in ports if n not in placed]
    if missing:
        sys.exit(f"floorplan: no side for ports {missing[:8]}")

    places = {}
    # West pins run the whole edge from the north, east pins the middle half.
    top = height - margin_y
    step = (height - 2 * margin_y) / (len(west) + 1)
    for index, name in enumerate(west):
        places[name] = ("west", "Metal3", 0.0, snap(top - (index + 1) * step, 0.42))
    span = height / 2
    step = span / (len(east) + 1)
    for index, name in enumerate(east):
        places[name] = ("east", "Metal3", width, snap(height - span / 2 - (index + 1) * step, 0.42))
    gap_low, gap_high = zones["gap"]
    step = (gap_high - gap_low) / (len(north) + 1)
    for index, name in enumerate(north):
        places[name] = ("north", "Metal2", snap(margin_x + gap_low + (index + 1) * step, 0.48), height)
    return places


# OUTPUT
def write_outputs(args, result):
    os.makedirs(args.out, exist_ok=True)
    width, height = result["die"]
    margin_x, margin_y = CORE_MARGIN_X, CORE_MARGIN_Y
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {width:.2f} {height:.2f}\n")
        out.write(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {width - margin_x:.2f} {height - margin_y:.2f}\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("set block [ord::get_db_block]\n")
        out.write("set dbu [$block getDbUnitsPerMicron]\n")
        for macro in result["macros"]:
            x = macro["x"] + margin_x
            y = macro["y"] + margin_y
            out.write(f"set inst [$block findInst {{{macro['name']}}}]\n")
            out.write(f"$inst setOrient {macro['orient']}\n")
            out.write(f"$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]\n")
            out.write("$inst setPlacementStatus FIRM\n")
        for box in result["keep_outs"]:
            coords = " ".join(f"[expr {{round({value + offset:.3f} * $dbu)}}]"
                              for value, offset in zip(box, (margin_x, margin_y, margin_x, margin_y)))
            out.write(f"odb::dbBlockage_create $block {coords}\n")
        for box in result["channels"]:
            coords = " ".join(f"[expr {{round({value + offset:.3f} * $dbu)}}]"
                              for value, offset in zip(box, (margin_x, margin_y, margin_x, margin_y)))
            out.write(f"[odb::dbBlockage_create $block {coords}] setSoft\n")

    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        for name, (side, layer, x, y) in sorted(result["pins"].items()):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")

    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(result, out, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", type=float, nargs=2, help="frozen die width and height in um")
    args = parser.parse_args()

    tech, design = read_design(args)
    block = design.getBlock()
    twins = scan_twins(os.environ["SCAN_TWINS"])
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()
    area, scan_growth, flops = cell_area(block, twins, excluded)
    macros = macro_roles(block)
    width, height, macro_area, zones, derived = outline(area + scan_growth, macros, args.die)
    place_macros(macros, zones, height)
    keep_outs, channels = blockages(macros, width, height)
    die = [width + 2 * CORE_MARGIN_X, height + 2 * CORE_MARGIN_Y]
    pins = pin_places(block, die[0], die[1], zones, CORE_MARGIN_X, CORE_MARGIN_Y)
    result = {
        "die": die,
        "derived_die": derived,
        "core": [CORE_MARGIN_X, CORE_MARGIN_Y, width + CORE_MARGIN_X, height + CORE_MARGIN_Y],
        "synthesized_area_um2": area,
        "scan_growth_um2": scan_growth,
        "scan_flops": flops,
        "macro_area_um2": macro_area,
        "start_utilization": (area + scan_growth + macro_area) / (width * height),
        "keep_out_um": KEEP_OUT,
        "zones": zones,
        "macros": macros,
        "keep_outs": keep_outs,
        "channels": channels,
        "pins": {name: list(place) for name, place in pins.items()},
    }
    write_outputs(args, result)
    print(f"floorplan: die {die[0]:.2f} x {die[1]:.2f} um (the netlist alone would give {derived[0]:.2f} x {derived[1]:.2f}), "
          f"core {width:.1f} x {height:.1f} um, cells {area:.0f} + scan {scan_growth:.0f} um2, "
          f"macros {macro_area:.0f} um2, start utilization {100 * result['start_utilization']:.1f}%")


main()
