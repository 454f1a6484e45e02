import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

def_path, png_path, *macro_names = sys.argv[1:]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# UNITS AND COLOURS
# Band units run warm, lanes blue and teal, and the west strip violet. The clock gates of the filterbanks
# take the colour of their filterbank, and the reset synchronizers that of the register port.
units = [
    ("g_lane[0]", "#1f5fbf"),
    ("g_lane[1]", "#5fa8f0"),
    ("g_lane[2]", "#17a3a3"),
    ("g_lane[3]", "#86d0c4"),
    ("u_afb_tx", "#f28e2b"),
    ("u_afb_rx", "#d62728"),
    ("u_sfb", "#59a14f"),
    ("u_basis", "#edc948"),
    ("u_recip", "#e377c2"),
    ("u_seq", "#8c564b"),
    ("u_regport", "#7b4fb0"),
    ("u_regs", "#b9a0e0"),
    ("top level", "#b0b0b0"),
]
macro_fill = "#3a3a3a"
pin_colour = "#000000"
colour_of = dict(units)


def unit_of_name(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_lane\[[0-9]+\])\.", name) or re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else ""


def legend_unit(unit):
    if unit.startswith("u_cg_"):
        unit = "u_" + unit[len("u_cg_"):]
    elif unit.startswith("u_rst_") and unit.endswith("_sync"):
        unit = "u_regport"
    return unit if unit in colour_of else "top level"


# LEF SIZES AND PIN DIRECTIONS
lef_files = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macro_names]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"floorplan picture: LEF files missing: {' '.join(missing)}")
size = {}
outputs = {}
inputs = {}
for path in lef_files:
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
                inputs[master] = []
            elif master and words[0] == "SIZE":
                size[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[1] == "INPUT":
                    inputs[master].append(pin)
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None

# DEF
# Only the placement, the pins and the net connections are read. Routing, supply nets, fillers
# and tap cells are left out of the picture.
place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection_pattern = re.compile(r"\( (\S+) (\S+) \)")
die = None
components = []
master_of = {}
pins = []
net_pins = []
section = None
with open(def_path) as def_file:
    record = ""
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            record = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section is None:
            continue
        elif section == "NETS":
            if words[0] == "-":
                record = line
            elif record is not None:
                record += line
            if record is not None and ("+" in record or ";" in record):
                connections = record.split("+")[0].split(";")[0]
                net_pins.append([pair for pair in connection_pattern.findall(connections)
                                 if pair[0] not in ("PIN", "*")])
                record = None
        else:
            record = line if words[0] == "-" else record + line
            if ";" not in line:
                continue
            fields = record.split()
            placed = place_pattern.search(record)
            if section == "COMPONENTS":
                name, master = fields[1], fields[2]
                master_of[name] = master
                if placed and not master.startswith(("FILLER", "TAPCELL")):
                    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    components.append((name, master, x, y, orientation))
            elif section == "PINS" and placed and "SPECIAL" not in fields:
                pins.append((fields[1], int(placed.group(1)), int(placed.group(2))))
            record = ""

unknown = sorted({master for _, master, *_ in components if master not in size})
if die is None or not components or unknown:
    sys.exit(f"floorplan picture: no die area or placed cells, or masters without a LEF: {' '.join(unknown[:10])}")

# UNIT OF EVERY CELL
# Synthesis keeps RTL names only on registers, macros and clock gates. Every other cell takes the
# unit of the nearest named cell that it feeds, searched backwards as in the flow's own assignment.
driver_of_net = []
nets_of_input = {}
for index, pairs in enumerate(net_pins):
    drivers = []
    for instance, pin in pairs:
        master = master_of.get(instance)
        if master is None:
            continue
        if pin in outputs.get(master, ()):
            drivers.append(instance)
        else:
            nets_of_input.setdefault(instance, []).append((pin, index))
    driver_of_net.append(drivers)

cell_unit = {}
frontier = []
for name, *_ in components:
    unit = unit_of_name(name)
    if unit:
        cell_unit[name] = unit
        frontier.append(name)
while frontier:
    following = []
    for name in frontier:
        order = {pin: position for position, pin in enumerate(inputs.get(master_of[name], []))}
        for pin, net in sorted(nets_of_input.get(name, ()), key=lambda item: order.get(item[0], len(order))):
            for source in driver_of_net[net]:
                if source not in cell_unit:
                    cell_unit[source] = cell_unit[name]
                    following.append(source)
    frontier = following

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("driftwood_sic")
layer_of = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(units)}
macro_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

cell_count = Counter()
macro_count = 0
for name, master, x, y, orientation in components:
    cell_width, cell_height = size[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.Box(x, y, x + cell_width, y + cell_height)
    if master in macro_names:
        top.shapes(macro_layer).insert(box)
        macro_count += 1
    else:
        unit = legend_unit(cell_unit.get(name, ""))
        top.shapes(layer_of[unit]).insert(box)
        cell_count[unit] += 1

# Pins are drawn as ticks outside the die, because a real pin is narrower than a pixel.
die_box = db.Box(die[0], die[1], die[2], die[3])
tick_length, tick_width = 3500, 400
for name, x, y in pins:
    edge = min(("west", x - die_box.left), ("east", die_box.right - x), ("south", y - die_box.bottom),
               ("north", die_box.top - y), key=lambda item: item[1])[0]
    if edge == "west":
        tick = db.Box(die_box.left - tick_length, y - tick_width // 2, die_box.left, y + tick_width // 2)
    elif edge == "east":
        tick = db.Box(die_box.right, y - tick_width // 2, die_box.right + tick_length, y + tick_width // 2)
    elif edge == "south":
        tick = db.Box(x - tick_width // 2, die_box.bottom - tick_length, x + tick_width // 2, die_box.bottom)
    else:
        tick = db.Box(x - tick_width // 2, die_box.top, x + tick_width // 2, die_box.top + tick_length)
    top.shapes(pin_layer).insert(tick)
top.shapes(die_layer).insert(die_box)

# LEGEND
# One row for the centre band, one for the lanes and the west strip, one for the rest.
rows = [
    [("centre band", None), ("u_afb_tx", layer_of["u_afb_tx"]), ("u_afb_rx", layer_of["u_afb_rx"]),
     ("u_sfb", layer_of["u_sfb"]), ("u_basis", layer_of["u_basis"]), ("u_recip", layer_of["u_recip"]),
     ("u_seq", layer_of["u_seq"])],
    [("lanes", None)] + [(unit, layer_of[unit]) for unit, _ in units if unit.startswith("g_lane") and cell_count[unit]]
    + [("west strip", None), ("u_regport", layer_of["u_regport"]), ("u_regs", layer_of["u_regs"])],
    [("other", None), ("top level", layer_of["top level"]), ("SRAM macro", macro_layer), ("pin", pin_layer)],
]
heading_step, entry_step, row_step, swatch = 34000, 42000, 5500, 3000
y = die_box.bottom - tick_length - 6000


def add_text(label, x, y):
    shape = db.Text(label, db.Trans(x, y))
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


for row in rows:
    x = die_box.left
    for label, layer in row:
        if layer is None:
            add_text(label, x, y - swatch // 2)
            x += heading_step
            continue
        top.shapes(layer).insert(db.Box(x, y - swatch, x + swatch, y))
        add_text(label, x + swatch + 1200, y - swatch // 2)
        x += entry_step
    y -= row_step

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, fill, frame, line_width=0, dither=0):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


for unit, colour in units:
    add_layer(layer_of[unit], colour, colour, 1)
add_layer(die_layer, "#ffffff", "#000000", 1, 1)
add_layer(macro_layer, macro_fill, "#000000", 1)
add_layer(pin_layer, pin_colour, pin_colour)
add_layer(text_layer, "#000000", "#000000")
view.max_hier()

bounding = top.dbbox().enlarged(1.0, 1.0)
height = round(width * bounding.height() / bounding.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, bounding, False)

print(f"floorplan picture: {len(components) - macro_count} cells, {macro_count} macros, {len(pins)} pins, "
      f"{width} x {height} px")
for unit, _ in units:
    print(f"  {unit:10s} {cell_count[unit]:6d} cells")
