import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit("usage: python3 scripts/eco_picture.py DEF SPARES_USED NETS_REROUTED OUT.png MACRO_MASTER...")
def_path, used_path, nets_path, png_path, *macro_names = sys.argv[1:]
width = int(os.environ.get("PICTURE_WIDTH", "2000"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# COLOURS
# The wiring is drawn dim, so that the macros, the used spares and the rerouted nets stand out.
metals = [f"M{level}" for level in range(1, 10)]
wire_colours = ["#242424", "#303038", "#2c2c34", "#383844", "#34343e", "#40404c", "#3c3c48", "#484856", "#444452"]
macro_colour = "#e8e8e8"
spare_colour = "#ffe000"
net_colour = "#ff3c8c"


# LISTS
# Names are compared without DEF escapes, since the reader keeps none.
def plain(name):
    return name.replace("\\", "")


def read_names(path, fields):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        sys.exit(f"eco picture: cannot read {path}: {error.strerror}")
    bad = [" ".join(words) for words in lines if len(words) != fields]
    if bad:
        sys.exit(f"eco picture: {path}: cannot parse '{bad[0]}'")
    return [plain(words[0]) for words in lines]


used = read_names(used_path, 5)
nets = read_names(nets_path, 1)

# DEF AND LEFS
# Cells are read as their LEF outlines alone, and the supply mesh is left out as in the routed picture.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macro_names]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"eco picture: LEF files missing: {' '.join(missing)}")
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
for kind in ("special_routing", "pins", "lef_pins", "obstructions", "blockages", "labels", "lef_labels",
             "placement_blockages", "regions", "fills"):
    setattr(lefdef, f"produce_{kind}", False)
lefdef.produce_cell_outlines = True
lefdef.net_property_name = "net"
lefdef.instance_property_name = "instance"

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None or top.name != "driftwood_sic":
    sys.exit("eco picture: the DEF has no single top cell driftwood_sic")
die_layer = layout.find_layer(db.LayerInfo("DIEAREA"))
wire_layers = [layout.find_layer(db.LayerInfo(name)) for name in metals]
if die_layer is None or top.bbox(die_layer).empty() or None in wire_layers:
    sys.exit("eco picture: no die area or no routing layers M1 to M9 in the DEF")

# MACROS, SPARES AND REROUTED NETS
# The reader names the wires of each net, but not its vias, so a rerouted net is drawn by its wires.
macro_layer = layout.layer(1000, 0)
spare_layer = layout.layer(1001, 0)
net_layer = layout.layer(1002, 0)
text_layer = layout.layer(1003, 0)
spare_boxes = {}
net_names = {}
found_nets = set()
wanted_nets = set(nets)
for instance in top.each_inst():
    if instance.prop_id == 0:
        continue
    name = plain(instance.property("instance") or "")
    if instance.cell.name in macro_names:
        top.shapes(macro_layer).insert(instance.bbox())
    elif name in used:
        spare_boxes[name] = instance.bbox()
for layer in wire_layers:
    for shape in top.shapes(layer).each():
        if shape.prop_id not in net_names:
            net_names[shape.prop_id] = plain(str(shape.property("net")))
        if net_names[shape.prop_id] in wanted_nets:
            top.shapes(net_layer).insert(shape.polygon)
            found_nets.add(net_names[shape.prop_id])

absent = [name for name in used if name not in spare_boxes] + [name for name in nets if name not in found_nets]
if absent:
    sys.exit(f"eco picture: not in the DEF, or a net without wires there: {' '.join(absent)}")

# Each spare is boxed 3 um wide, because the cell itself is narrower than a pixel.
marker = round(1.5 / layout.dbu)
# Labels of neighbouring spares are stacked a line apart, so that they stay readable.
line = round(2.5 / layout.dbu)
for index, (name, box) in enumerate(sorted(spare_boxes.items(), key=lambda item: -item[1].center().y)):
    centre = box.center()
    top.shapes(spare_layer).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
    label = db.Text(name.removeprefix("spare_"), db.Trans(centre.x + marker + round(0.5 / layout.dbu),
                                                          centre.y + line * (len(spare_boxes) - 1 - 2 * index) // 2))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
die = top.bbox(die_layer)
caption = db.Text(f"{os.path.basename(def_path)}: {len(used)} spares used (yellow), {len(nets)} nets with new wires (pink), "
                  f"macros outlined", db.Trans(die.left, die.bottom - round(3 / layout.dbu)))
top.shapes(text_layer).insert(caption)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#ffffff")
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


# Each layer of the list is drawn over the ones before it.
for layer, colour in zip(wire_layers, wire_colours):
    add_layer(layer, colour, colour)
add_layer(macro_layer, "#000000", macro_colour, 2, 1)
add_layer(net_layer, net_colour, net_colour, 3)
add_layer(spare_layer, spare_colour, spare_colour, 2, 1)
add_layer(text_layer, spare_colour, spare_colour)
view.max_hier()

bounding = top.dbbox().enlarged(2.0, 2.0)
height = round(width * bounding.height() / bounding.width())
view.save_image_with_options(png_path, width, height, 0, 1, 0, bounding, False)
print(f"eco picture: {len(spare_boxes)} used spares, {len(found_nets)} rerouted nets, "
      f"{top.shapes(macro_layer).size()} macros, {width} x {height} px")
