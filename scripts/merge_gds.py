import os
import sys

import klayout.db as db

def_path, gds_out, *macro_names = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYER MAP AND LEFS
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so every
# LEF is given here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macro_names]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"merge: LEF files missing: {' '.join(missing)}")
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None or top.name != "driftwood_sic":
    sys.exit("merge: the DEF has no single top cell driftwood_sic")

# CELL LAYOUTS
# Each standard cell takes its drawn layout from the kit. The SRAM macros have none, so they keep
# the pins and labels of their LEF and stand as black boxes.
masters = {layout.cell(index).name for index in top.each_child_cell()}
library = db.Layout()
for vt in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    if not os.path.isfile(path):
        sys.exit(f"merge: cell layouts missing: {path}")
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

replaced = 0
black_boxes = []
unknown = []
for name in sorted(masters):
    cell = layout.cell(name)
    if name in drawn:
        cell.clear()
        cell.copy_tree(drawn[name])
        replaced += 1
    elif name in macro_names:
        black_boxes.append(name)
    elif cell.child_instances() == 0 and not name.startswith("VIA") and "via" not in name.lower():
        unknown.append(name)
if unknown:
    sys.exit(f"merge: no layout for {len(unknown)} masters: {' '.join(unknown[:10])}")
if sorted(black_boxes) != sorted(name for name in macro_names if name in masters):
    sys.exit("merge: a macro was not found in the layout")

# Cells that nothing places any more are dropped before writing.
layout.cleanup()
writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_out, writer)
print(f"merge: {replaced} cell layouts from the kit, {len(black_boxes)} macros as black boxes: "
      f"{' '.join(black_boxes)}, top {top.name}, {top.bbox().width() * layout.dbu:.2f} x "
      f"{top.bbox().height() * layout.dbu:.2f} um")
