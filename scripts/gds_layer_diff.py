import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4

arguments = sys.argv[1:]
held_names = []
if len(arguments) == 4 and arguments[2] == "--held":
    held_names = [name for name in arguments[3].split(",") if name]
elif len(arguments) != 2:
    sys.exit("usage: python3 scripts/gds_layer_diff.py OLD.gds NEW.gds [--held LAYER[,LAYER...]]")
old_path, new_path = arguments[:2]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# LAYER NAMES
# The kit's layer properties name each layer and purpose ("19 / 251 M1 pin"). A layer that they do
# not name is shown as unnamed, with its numbers.
properties_path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
try:
    properties = ElementTree.parse(properties_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the kit's layer names: {error}")
names = {}
for entry in properties.iter("properties"):
    match = re.match(r"(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)$", entry.findtext("name") or "")
    if match:
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = name if purpose == "drawing" else f"{name} {purpose.lower()}"
if not names:
    fail(f"{properties_path} names no layer")


def name_of(key):
    return names.get(key, "unnamed")


# A held name covers every datatype of its layer, so M5 holds the M5 pins and labels as well.
held = set()
for name in held_names:
    numbers = re.fullmatch(r"(\d+)/(\d+)", name)
    if numbers:
        held.add((int(numbers.group(1)), int(numbers.group(2))))
        continue
    layers = {layer for (layer, _), kit_name in names.items() if kit_name.split()[0] == name}
    if not layers:
        fail(f"the kit names no layer {name}")
    held.update((layer, datatype) for layer, datatype in names if layer in layers)


# LAYOUTS
def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


old, old_top, old_layers = load(old_path)
new, new_top, new_layers = load(new_path)
if old.dbu != new.dbu:
    fail(f"the database units differ: {old.dbu} and {new.dbu} um")
different = {}
for key in sorted(old_layers.keys() ^ new_layers.keys()):
    where = old_path if key in old_layers else new_path
    different[key] = f"only in {where}"

# CANDIDATE LAYERS
# A deep XOR of the whole die takes 3 to 16 s a layer, most of it for bringing the 1.5 million
# instances of one layout into the other. The hierarchical diff finds in seconds the layers whose
# shapes or whose instanced cells differ, and only those are compared. A layer that it passes is identical.
candidates = set()
state = {}
found_under = {}


def layers_under(layout, cell_index, layers):
    if (id(layout), cell_index) not in found_under:
        cell = layout.cell(cell_index)
        found_under[(id(layout), cell_index)] = {key for key, index in layers.items() if not cell.bbox(index).empty()}
    return found_under[(id(layout), cell_index)]


diff = db.LayoutDiff()
diff.on_begin_layer = lambda info, index_a, index_b: state.update(layer=(info.layer, info.datatype))
for kind in ("polygon", "box", "path", "text", "edge"):
    setattr(diff, f"on_begin_{kind}_differences", lambda: candidates.add(state["layer"]))
diff.on_instance_in_a_only = lambda instance, _: candidates.update(layers_under(old, instance.cell_index, old_layers))
diff.on_instance_in_b_only = lambda instance, _: candidates.update(layers_under(new, instance.cell_index, new_layers))
diff.on_cell_in_a_only = lambda cell: candidates.update(layers_under(old, cell.cell_index(), old_layers))
diff.on_cell_in_b_only = lambda cell: candidates.update(layers_under(new, cell.cell_index(), new_layers))
diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping
             | db.LayoutDiff.NoLayerNames)

# DIFFERENCE
# Texts are compared as small boxes that carry their string, so a renamed label counts as well.
store = db.DeepShapeStore()
store.threads = THREADS
compared = sorted(candidates & old_layers.keys() & new_layers.keys())
for key in compared:
    shapes = []
    for layout, top in ((old, old_top), (new, new_top)):
        index = layout.find_layer(*key)
        region = db.Region(top.begin_shapes_rec(index), store)
        texts = db.Texts(top.begin_shapes_rec(index), store).polygons(1, 1)
        shapes.append((region, texts))
    (old_region, old_texts), (new_region, new_texts) = shapes
    xor = old_region ^ new_region
    labels = (old_texts.not_(new_texts, db.Region.SamePropertiesConstraint).count()
              + new_texts.not_(old_texts, db.Region.SamePropertiesConstraint).count())
    if not xor.is_empty():
        count = xor.count()
        different[key] = f"{count} shape{'s' * (count != 1)}, {xor.area() * old.dbu ** 2:.4f} um2"
    if labels:
        different[key] = (different[key] + ", " if key in different else "") + f"{labels} labels"

# REPORT
for key, message in sorted(different.items()):
    print(f"{name_of(key):12s} {key[0]:3d}/{key[1]:<3d}  {message}")
masks = sorted({name_of(key).split()[0] for key in different}, key=lambda name: (name[0], len(name), name))
total = len(old_layers.keys() | new_layers.keys())
print(f"layers that differ: {' '.join(masks) if masks else 'none'} "
      f"({len(different)} of {total} layer/datatypes, {len(compared)} compared in full)")
changed_held = sorted(key for key in different if key in held)
if changed_held:
    fail(f"held layers differ: {' '.join(f'{name_of(key)} ({key[0]}/{key[1]})' for key in changed_held)}")
if any(message.startswith("only in") for message in different.values()):
    fail("a layer is present in one file only")
