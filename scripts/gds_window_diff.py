import math
import sys

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10, 0.6

if len(sys.argv) != 3:
    sys.exit("usage: python3 scripts/gds_window_diff.py OLD.gds NEW.gds")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL  cannot read {path}: {error}")
        sys.exit(1)
    if len(layout.top_cells()) != 1:
        print(f"FAIL  {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    return layout


old, new = load(sys.argv[1]), load(sys.argv[2])
old_top, new_top = old.top_cell(), new.top_cell()
if old_top.dbbox() != new_top.dbbox():
    print(f"FAIL  the layouts' boxes differ: {old_top.dbbox()} and {new_top.dbbox()}")
    sys.exit(1)

# GRID
# The windows of the sign-off's DRC draw: 10 um cells over the GDS's box, each grown by the margin.
outline = old_top.dbbox()
columns = math.ceil(outline.width() / WINDOW_UM)
rows = math.ceil(outline.height() / WINDOW_UM)
xs = [outline.left + outline.width() * step / columns for step in range(columns + 1)]
ys = [outline.bottom + outline.height() * step / rows for step in range(rows + 1)]

# DIFFERENCE
# Every layer is flattened and compared; a window differs if a changed shape touches it grown.
layers = {}
for layout in (old, new):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True
changed = set()
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in ((old, old_top), (new, new_top)):
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    boxes = [polygon.bbox().to_dtype(old.dbu) for polygon in difference.each()]
    print(f"note: layer {layer}/{datatype}: {len(boxes)} changed shapes")
    for box in boxes:
        for column in range(columns):
            if box.right < xs[column] - MARGIN_UM or box.left > xs[column + 1] + MARGIN_UM:
                continue
            for row in range(rows):
                if box.top < ys[row] - MARGIN_UM or box.bottom > ys[row + 1] + MARGIN_UM:
                    continue
                changed.add(row * columns + column)

print(f"windows: {columns} by {rows}, {columns * rows} in all")
print(f"changed windows: {len(changed)}: {' '.join(str(index) for index in sorted(changed))}")
