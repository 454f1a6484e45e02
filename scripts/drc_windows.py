import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10, 0.6
SLACK_UM = 0.001  # the check rounds the grown window to the GDS grid
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)  # V1 to V9

folders = [Path(argument) for argument in sys.argv[1:]]
if not folders:
    sys.exit("usage: python3 scripts/drc_windows.py OUT_FOLDER...")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# GRID OF THE JUDGED GDS
# The check lays its windows over the bounding box of the whole GDS, which can reach past the die.
# Black-box pins are added before that box is taken, and they lie inside the die here.
def grid_of(gds, digest):
    if not gds.is_file():
        fail(f"{gds} is missing")
    if hashlib.sha256(gds.read_bytes()).hexdigest() != digest:
        fail(f"{gds} has changed since the run")
    layout = db.Layout()
    layout.read(str(gds))
    for instance in layout.top_cell().each_inst():
        if re.match(r"fake(ram|regfile)", instance.cell.name):
            macros.append((instance.cell.name, instance.dbbox()))
    outline = layout.top_cell().dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    xs = [outline.left + outline.width() * step / columns for step in range(columns + 1)]
    ys = [outline.bottom + outline.height() * step / rows for step in range(rows + 1)]
    return xs, ys


def die_of(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{def_path}: the die is not a rectangle")
                return db.DBox(*(number / units for number in numbers))
    fail(f"{def_path} has no DIEAREA")


# WINDOW OF ONE CUT
# A window file holds every shape that touches the window grown by the margin. Each via votes for the
# columns and rows whose grown window it touches, and exactly one column and one row must take every vote.
def best(spans, edges):
    votes = [0] * (len(edges) - 1)
    for low, high in spans:
        for index in range(len(votes)):
            if low <= edges[index + 1] + MARGIN_UM + SLACK_UM and high >= edges[index] - MARGIN_UM - SLACK_UM:
                votes[index] += 1
    winners = [index for index, count in enumerate(votes) if count == len(spans)]
    return winners[0] if len(winners) == 1 else None


def locate(path, xs, ys):
    cuts = db.LayerMap()
    for index, layer in enumerate(CUT_LAYERS):
        cuts.map(db.LayerInfo(layer, 0), index)
    options = db.LoadLayoutOptions()
    options.layer_map = cuts
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    boxes = []
    for top in layout.top_cells():
        for index in layout.layer_indexes():
            boxes += [shape.dbbox() for shape in top.shapes(index).each()]
    if not boxes:
        fail(f"{path} holds no via to place its window by")
    column = best([(box.left, box.right) for box in boxes], xs)
    row = best([(box.bottom, box.top) for box in boxes], ys)
    if column is None or row is None:
        fail(f"{path}: its vias fit no single window of the grid")
    return column, row


# MARKERS
def markers_of(folder):
    markers = []
    path = folder / "drc" / "violations.txt"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            markers.append((words[0], db.DBox(*map(float, words[1:]))))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
    return markers


def macro_of(box):
    for name, outline in macros:
        if outline.contains(box.p1) and outline.contains(box.p2):
            return f"inside {name} at ({outline.left:.3f}, {outline.bottom:.3f})"
    return "outside every macro"


# EACH RUN
judged, layouts = set(), set()
macros = []
found = {}
for folder in folders:
    report_path = folder / "report.json"
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    check = report.get("checks", {}).get("drc")
    gds_inputs = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    if check is None or len(gds_inputs) != 1:
        fail(f"{folder} holds no drc run on one GDS")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.name)))
    if not files:
        fail(f"{folder}/drc holds no window file")
    markers = markers_of(folder)

    if not layouts:
        xs, ys = grid_of(Path(gds_inputs[0][0]), gds_inputs[0][1])
        columns, rows = len(xs) - 1, len(ys) - 1
    layouts.add(gds_inputs[0])
    if len(layouts) > 1:
        fail(f"the folders judged different layouts: {', '.join(sorted(name for name, _ in layouts))}")
    if len(files) != max(36, math.ceil(columns * rows / 5)):
        fail(f"{folder}/drc holds {len(files)} window files, not the {max(36, math.ceil(columns * rows / 5))} of a draw")
    die = die_of(folder / "layout" / "final.def")
    windows = sorted(locate(path, xs, ys) for path in files)
    if len(set(windows)) != len(windows):
        fail(f"{folder}: two window files give the same window")
    judged.update(windows)

    failed = {item["name"].removeprefix("rule/") for item in check["items"]
              if item["name"].startswith("rule/") and item["status"] != "pass"}
    boxes = {(column, row): db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1]) for column, row in windows}
    print(f"{folder.name}  drc {check['status']}  {check['seconds']:.0f} s  {len(windows)} windows")
    for (column, row), box in boxes.items():
        print(f"  window {row * columns + column:3d}  column {column:2d} row {row}  "
              f"{box.left:8.3f} {box.bottom:7.3f} {box.right:8.3f} {box.top:7.3f}")
    judged_markers = [(rule, box) for rule, box in markers if rule in failed]
    print(f"  markers: {len(judged_markers)} judged, {len(markers) - len(judged_markers)} in rules that stock blocks break")
    for rule, box in judged_markers:
        inside = [row * columns + column for (column, row), window in boxes.items() if box.touches(window)]
        place = macro_of(box)
        found[(rule, box.left, box.bottom, box.right, box.top)] = place
        print(f"  marker {rule}  {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}  window {' '.join(map(str, inside))}  {place}")

# WHOLE DIE
area = 0.0
for column, row in judged:
    part = db.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1]) & die
    area += 0.0 if part.empty() else part.area()
print(f"judged at least once: {len(judged)} of {columns * rows} windows ({100 * len(judged) / (columns * rows):.1f}%), "
      f"{area:.1f} of {die.area():.1f} um2 of the die ({100 * area / die.area():.1f}%)")
outside = sum(1 for place in found.values() if place == "outside every macro")
rules = ", ".join(sorted({key[0] for key in found})) or "none"
print(f"distinct markers: {len(found)} ({rules}), {len(found) - outside} inside a macro's outline, {outside} outside")
missing = sorted(row * columns + column for column in range(columns) for row in range(rows) if (column, row) not in judged)
if missing:
    print(f"never judged: {' '.join(map(str, missing))}")
