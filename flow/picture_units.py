import argparse
import re
import sys
import time
from collections import Counter, defaultdict, deque

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend name, colour and instance prefixes. The most specific prefix wins, so a miss engine is not drawn as its
# pipeline. The response crossbar has no prefix because synthesis kept no instance of it by name.
UNITS = [
    ("Port 0", "#1f5fd0", ["g_port[0]."]),
    ("Port 1", "#3f9fe8", ["g_port[1]."]),
    ("Port 2", "#17a8a0", ["g_port[2]."]),
    ("Port 3", "#5fd0d8", ["g_port[3]."]),
    ("Request crossbar", "#f0d000", ["u_request_xbar."]),
    ("Response crossbar", "#ff8c1a", []),
    ("Pipeline 0", "#2c9a2c", ["g_pipe[0]."]),
    ("Pipeline 0 miss engine", "#9ee07a", ["g_pipe[0].u_pipe.u_miss_engine.", "g_pipe[0].u_pipe.u_miss_queue."]),
    ("Pipeline 1", "#b0288c", ["g_pipe[1]."]),
    ("Pipeline 1 miss engine", "#f29ad8", ["g_pipe[1].u_pipe.u_miss_engine.", "g_pipe[1].u_pipe.u_miss_queue."]),
    ("Pipeline 2", "#7a5c00", ["g_pipe[2]."]),
    ("Pipeline 2 miss engine", "#d8b85a", ["g_pipe[2].u_pipe.u_miss_engine.", "g_pipe[2].u_pipe.u_miss_queue."]),
    ("Pipeline 3", "#004f4f", ["g_pipe[3]."]),
    ("Pipeline 3 miss engine", "#6fb8b0", ["g_pipe[3].u_pipe.u_miss_engine.", "g_pipe[3].u_pipe.u_miss_queue."]),
    ("Victim buffer", "#d62728", ["u_victim_buffer."]),
    ("Memory interface", "#8c564b", ["u_mem_if."]),
    ("Checkpoint and control", "#6a3fb0", ["u_ckpt_ctrl.", "u_cfg_regs.", "u_clock_control.", "u_cfg_clock_mux.",
                                           "u_core_reset_sync.", "u_control_reset_sync.", "u_tap_reset_sync.",
                                           "u_tap.", "u_mbist."]),
]
GREY = "#b4b4b4"
UNIT_INDEX = {name: index for index, (name, _, _) in enumerate(UNITS)}
PORTS = {UNIT_INDEX[f"Port {port}"] for port in range(4)}
PIPES = {index for name, index in UNIT_INDEX.items() if name.startswith("Pipeline")}
REQUEST_XBAR = UNIT_INDEX["Request crossbar"]
RESPONSE_XBAR = UNIT_INDEX["Response crossbar"]
CONTROL = UNIT_INDEX["Checkpoint and control"]
TOP_PIN = len(UNITS)

# CELL KINDS
PHYSICAL_MASTER = re.compile(r"sg13g2_(fill|decap|antenna)")
SEQUENTIAL_MASTER = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
CLOCK_NAME = re.compile(r"(clkbuf_|clockgate\$|macro_clock_buffer_|early_launch_buffer_|control_clock_delay)")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|tree_|hold|load_slew|max_cap|wire|input|output|port_buffer|"
                         r"scan_port_buffer_)\d")
CAPTURE_PINS = {"D"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "GATE_CLK"}

parser = argparse.ArgumentParser(description="Draw the placed cells of a routed DEF coloured by unit.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--small", required=True, help="PNG for the README")
parser.add_argument("--full", required=True, help="PNG at full size")
parser.add_argument("--small-width", type=int, default=900)
parser.add_argument("--full-width", type=int, default=3000)
args = parser.parse_args()
start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


# READ LEF
# Cell outlines and pin directions are all that the picture needs from the LEFs.
sizes = {}
pin_directions = defaultdict(dict)
block_masters = set()
for path in args.lef:
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
        elif master and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[0] == "CLASS" and words[1] == "BLOCK":
            block_masters.add(master)
        elif master and words[0] == "PIN":
            pin = words[1]
        elif master and pin and words[0] == "DIRECTION":
            pin_directions[master][pin] = words[1]
log(f"{len(sizes)} masters from {len(args.lef)} LEFs")

# READ DEF
# Components and the pins of each net. Routing lines are skipped, and so are the supply nets, which are special
# nets and never drawn.
cells = {}
top_pins = {}
pin_positions = {}
net_pins = {}
die = None
section = None
net_name = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[index]) / dbu_per_micron for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            placed = words.index("(")
            x, y = float(words[placed + 1]), float(words[placed + 2])
            cells[name] = (words[2], x / dbu_per_micron, y / dbu_per_micron, words[placed + 4])
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1].replace("\\", "")
            if "DIRECTION" in words:
                top_pins[pin_name] = words[words.index("DIRECTION") + 1]
            if words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pin_positions[pin_name] = (float(words[3]) / dbu_per_micron, float(words[4]) / dbu_per_micron)
        elif section == "NETS" and words[0] == "-":
            net_name = words[1].replace("\\", "")
            net_pins[net_name] = []
            words = words[2:] or ["("]
        if section == "NETS" and net_name and words[0] == "(":
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                net_pins[net_name].append((match.group(1).replace("\\", ""), match.group(2)))
        elif section == "NETS" and words[0] in ("+", "NEW", ";"):
            net_name = None
log(f"{len(cells)} components, {len(top_pins)} pins ({len(pin_positions)} placed), {len(net_pins)} nets")
if die is None or not cells or not net_pins:
    sys.exit("picture: the DEF has no die area, components or nets")

# NAME THE UNITS
# A prefix that names no instance is a fault in this table, not an empty unit, so the picture is not drawn.
prefixes = sorted(((prefix, index) for index, (_, _, unit_prefixes) in enumerate(UNITS) for prefix in unit_prefixes),
                  key=lambda item: -len(item[0]))
logic = {name: cell for name, cell in cells.items() if not PHYSICAL_MASTER.match(cell[0])}
unit_of = {}
prefix_hits = Counter()
for name in logic:
    for prefix, index in prefixes:
        if name.startswith(prefix):
            unit_of[name] = index
            prefix_hits[prefix] += 1
            break
# A build with two pipelines has no cell of pipelines 2 and 3 at all, which is not a fault.
absent_pipelines = {f"g_pipe[{k}]." for k in range(4) if prefix_hits[f"g_pipe[{k}]."] == 0
                    and not any(name.startswith(f"g_pipe[{k}].") for name in logic)}
unmatched = [prefix for prefix, _ in prefixes if prefix_hits[prefix] == 0
             and not any(prefix.startswith(pipeline) for pipeline in absent_pipelines)]
if unmatched:
    sys.exit(f"picture: no cell matches the unit prefix {', '.join(unmatched)}")
log(f"{len(unit_of)} of {len(logic)} cells named by unit")

# TRACE THE DATA PATHS
# Most combinational cells have names without a hierarchy, so each one is given the units of the registers
# that drive it (sources) and that it feeds (sinks), as bit masks, through other combinational cells only.
# Clock nets and the registers' reset and scan pins are left out, because they reach every unit.
def is_sequential(name):
    master = logic[name][0]
    return master in block_masters or SEQUENTIAL_MASTER.match(master) is not None


def is_clock(name):
    return CLOCK_NAME.match(name) is not None


combinational = [name for name in logic if name not in unit_of and not is_sequential(name) and not is_clock(name)]
inputs = defaultdict(list)
outputs = defaultdict(list)
net_driver = {}
net_loads = defaultdict(list)
for net, pins in net_pins.items():
    if any(pin in CLOCK_PINS for _, pin in pins):
        continue
    for instance, pin in pins:
        if instance == "PIN":
            if top_pins.get(pin.replace("\\", "")) == "INPUT":
                net_driver[net] = ("PIN", pin)
            else:
                net_loads[net].append(("PIN", pin))
            continue
        if instance not in logic or is_clock(instance):
            continue
        direction = pin_directions[logic[instance][0]].get(pin)
        if direction == "OUTPUT":
            net_driver[net] = (instance, pin)
            outputs[instance].append(net)
        elif direction == "INPUT":
            net_loads[net].append((instance, pin))
            inputs[instance].append(net)
combinational_set = set(combinational)


def driver_mask(net, sources):
    instance, _ = net_driver.get(net, (None, None))
    if instance is None:
        return 0
    if instance == "PIN":
        return 1 << TOP_PIN
    if instance in combinational_set:
        return sources[instance]
    return 1 << unit_of[instance] if instance in unit_of else 0


def load_mask(net, sinks):
    mask = 0
    for instance, pin in net_loads[net]:
        if instance == "PIN":
            mask |= 1 << TOP_PIN
        elif instance in combinational_set:
            mask |= sinks[instance]
        elif instance in unit_of and (pin in CAPTURE_PINS or logic[instance][0] in block_masters):
            mask |= 1 << unit_of[instance]
    return mask


sources = dict.fromkeys(combinational, 0)
pending = deque(combinational)
while pending:
    name = pending.popleft()
    mask = 0
    for net in inputs[name]:
        mask |= driver_mask(net, sources)
    if mask != sources[name]:
        sources[name] = mask
        pending.extend(load for net in outputs[name] for load, _ in net_loads[net] if load in combinational_set)

sinks = dict.fromkeys(combinational, 0)
pending = deque(combinational)
while pending:
    name = pending.popleft()
    mask = 0
    for net in outputs[name]:
        mask |= load_mask(net, sinks)
    if mask != sinks[name]:
        sinks[name] = mask
        for net in inputs[name]:
            driver = net_driver.get(net, (None,))[0]
            if driver in combinational_set:
                pending.append(driver)
log("source and sink units traced")

# PLACE EACH COMBINATIONAL CELL
# Control signals (checkpoint state, configuration) and top pins reach much of the design, so they do not decide
# between two units. A cell between port and pipeline registers belongs to a crossbar.
def units_in(mask):
    return {index for index in range(TOP_PIN + 1) if mask >> index & 1}


undecided = []
for name in combinational:
    data_sources = units_in(sources[name]) - {CONTROL, TOP_PIN}
    data_sinks = units_in(sinks[name]) - {TOP_PIN}
    port_sources = data_sources & PORTS
    if data_sinks and data_sinks <= PIPES and port_sources and data_sources <= PORTS | {REQUEST_XBAR}:
        unit_of[name] = REQUEST_XBAR
    elif data_sinks and data_sinks <= PIPES | PORTS and (len(port_sources) > 1 or REQUEST_XBAR in data_sources):
        unit_of[name] = REQUEST_XBAR
    elif data_sinks and data_sinks <= PORTS and data_sources and data_sources <= PIPES:
        unit_of[name] = RESPONSE_XBAR
    elif len(data_sinks) == 1:
        unit_of[name] = data_sinks.pop()
    elif len(data_sources) == 1:
        unit_of[name] = data_sources.pop()
    else:
        undecided.append(name)

# The few cells left take the unit most of their placed neighbours on the netlist have.
rounds = 0
while undecided and rounds < 20:
    rounds += 1
    left = []
    for name in undecided:
        votes = Counter()
        for net in inputs[name] + outputs[name]:
            for instance, _ in [net_driver.get(net, ("", ""))] + net_loads[net]:
                if instance in unit_of and instance != name:
                    votes[unit_of[instance]] += 1
        if votes:
            unit_of[name] = votes.most_common(1)[0][0]
        else:
            left.append(name)
    if len(left) == len(undecided):
        break
    undecided = left
log(f"{len(combinational)} combinational cells traced, {len(undecided)} left without a unit")
for index, (unit, _, unit_prefixes) in enumerate(UNITS):
    absent = unit_prefixes and all(any(prefix.startswith(pipeline) for pipeline in absent_pipelines)
                                   for prefix in unit_prefixes)
    if not absent and not any(value == index for value in unit_of.values()):
        sys.exit(f"picture: the unit {unit} has no cell")

# COLOUR
# Clock-tree cells and repair buffers are grey, except where a buffer carries a crossbar's wires: synthesis left
# the crossbars almost without gates of their own, so their buffers are what the layout shows of them.
colour_of = {}
for name, (master, _, _, _) in logic.items():
    if master in block_masters:
        continue
    unit = unit_of.get(name)
    repair = REPAIR_NAME.match(name) and unit not in (REQUEST_XBAR, RESPONSE_XBAR)
    colour_of[name] = None if is_clock(name) or repair or unit is None else unit
counts = Counter(colour_of.values())
for index, (unit, _, _) in enumerate(UNITS):
    log(f"  {unit:26s} {counts[index]:7d} cells")
log(f"  {'clock tree and repair':26s} {counts[None]:7d} cells")

# BUILD THE DRAWING
# Everything is drawn as shapes in a scratch layout, one layer per colour, with the legend below the die.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
grey_layer = layout.layer(100, 0)
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(101, 0)
pin_layers = [layout.layer(index + 201, 0) for index in range(len(UNITS))]
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
font = db.TextGenerator.default_generator()


def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def write(text, x, y, height):
    region = font.text(text, layout.dbu, height / font.dheight())
    bbox = region.bbox()
    region.move(round(x / layout.dbu) - bbox.left, round(y / layout.dbu) - bbox.bottom)
    top.shapes(text_layer).insert(region)


for name, unit in colour_of.items():
    master, x, y, orient = logic[name]
    layer = grey_layer if unit is None else unit_layers[unit]
    top.shapes(layer).insert(cell_box(master, x, y, orient))

die_left, die_bottom, die_right, die_top = die
corners = [(die_left, die_bottom), (die_right, die_bottom), (die_right, die_top), (die_left, die_top)]
top.shapes(die_layer).insert(db.DPath([db.DPoint(x, y) for x, y in corners + corners[:1]], 3.0))

# SRAM MACROS
# Each macro is outlined and labelled with its pipeline, bank, way and array. Pipeline k serves banks k, k + N, ...
# of its slots 0, 1, ... with N pipelines.
label_height = 34.0
pipelines = len({match.group(1) for match in (re.match(r"g_pipe\[(\d)\]", name) for name in logic) if match})
for name, (master, x, y, orient) in logic.items():
    if master not in block_masters:
        continue
    box = cell_box(master, x, y, orient)
    top.shapes(macro_layer).insert(box)
    match = re.match(r"g_pipe\[(\d)\]\.u_pipe\.g_bank\[(\d)\]\.(?:g_way\[(\d)\]\.)?u_(\w+)_ram", name)
    if match:
        pipe, slot, way, array = match.groups()
        lines = [f"P{pipe} B{int(pipe) + int(slot) * pipelines}", array + (f" W{way}" if way else "")]
    else:
        lines = ["victim", "data"]
    if box.width() > 500:
        lines = [" ".join(lines)]
    height = min(label_height, 0.9 * box.width() / (max(map(len, lines)) * font.dwidth() / font.dheight()))
    for number, line in enumerate(lines):
        write(line, box.left + 10, box.top - (number + 1) * 1.3 * height, height)

# TOP PINS
# Each pin is a short bar outside the die edge, in the colour of the unit that most cells on its net belong to.
pin_length = 24.0
pin_width = 3.0
for net, pins in net_pins.items():
    votes = Counter(unit_of[instance] for instance, _ in pins if instance in unit_of)
    if not votes:
        continue
    unit = votes.most_common(1)[0][0]
    for instance, pin in pins:
        if instance != "PIN":
            continue
        x, y = pin_positions[pin.replace("\\", "")]
        edge = min((x - die_left, "west"), (die_right - x, "east"), (y - die_bottom, "south"), (die_top - y, "north"))[1]
        if edge == "west":
            bar = db.DBox(die_left - pin_length, y - pin_width / 2, die_left, y + pin_width / 2)
        elif edge == "east":
            bar = db.DBox(die_right, y - pin_width / 2, die_right + pin_length, y + pin_width / 2)
        elif edge == "south":
            bar = db.DBox(x - pin_width / 2, die_bottom - pin_length, x + pin_width / 2, die_bottom)
        else:
            bar = db.DBox(x - pin_width / 2, die_top, x + pin_width / 2, die_top + pin_length)
        top.shapes(pin_layers[unit]).insert(bar)

# LEGEND
# Units without a cell, such as pipelines 2 and 3 of a build with two, stay out of it.
drawn_units = set(unit_of.values())
entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(UNITS) if index in drawn_units]
entries.append(("Clock tree and repair buffers", grey_layer))
legend_rows = -(-len(entries) // 4)
legend_height = 44.0
row_pitch = 68.0
column_width = (die_right - die_left) / 4
legend_top = die_bottom - 60.0
for position, (name, layer) in enumerate(entries):
    column, row = divmod(position, legend_rows)
    x = die_left + column * column_width
    y = legend_top - (row + 1) * row_pitch
    top.shapes(layer).insert(db.DBox(x, y, x + 90, y + legend_height))
    write(name, x + 115, y + 4, legend_height - 8)

# DRAW
# Layers listed last are drawn on top.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.cellview(view.create_layout(False))
cellview.layout().assign(layout)
cellview.cell_name = "picture"


def show(layer, fill, frame=None, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(grey_layer, GREY)
for index, (_, colour, _) in enumerate(UNITS):
    show(unit_layers[index], colour)
show(die_layer, "#404040")
show(macro_layer, "#f2f2ee", "#202020", width=2)
for index, (_, colour, _) in enumerate(UNITS):
    show(pin_layers[index], colour)
show(text_layer, "#000000")
view.max_hier()

drawing = top.dbbox()
margin = 30.0
drawing = db.DBox(drawing.left - margin, drawing.bottom - margin, drawing.right + margin, drawing.top + margin)
for path, width in ((args.small, args.small_width), (args.full, args.full_width)):
    height = round(width * drawing.height() / drawing.width())
    view.save_image_with_options(path, width, height, 0, 2, 0, drawing, False)
    log(f"{path}: {width} x {height} px")
