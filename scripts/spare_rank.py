#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spare_report")
parser.add_argument("cells", nargs="+", help="cells whose nets the change takes, and the cell that it feeds")
parser.add_argument("--halo", type=float, default=1.0, help="keep-out around each macro, um")
parser.add_argument("--step", type=float, default=0.5, help="grid step, um")
parser.add_argument("--top", type=int, default=10)
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare rank: {message}")


# LAYOUT
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
components = {}
for name, master, x, y, orient in re.findall(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
macros = []
for name, (master, x, y, orient) in components.items():
    if not re.match(r"fake(ram|regfile)", master):
        continue
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(os.path.join(lef_dir, master + ".lef")).read())
    width, height = (float(value) for value in size.groups())
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))

groups = {}
for line in open(args.spare_report):
    match = re.match(r"group (c\d+r\d+) at ([\d.]+) ([\d.]+) ", line)
    if match:
        groups[match.group(1)] = (float(match.group(2)), float(match.group(3)))
if not groups:
    fail(f"no groups in {args.spare_report}")

# GRID
# M1 to M4 cannot cross a macro, whose obstructions cover them, nor its halo.
columns = int(die[2] / args.step) + 1
rows = int(die[3] / args.step) + 1
blocked = bytearray(columns * rows)
for x0, y0, x1, y1 in macros:
    for column in range(max(0, int(x0 / args.step)), min(columns, int(x1 / args.step) + 1)):
        for row in range(max(0, int(y0 / args.step)), min(rows, int(y1 / args.step) + 1)):
            blocked[row * columns + column] = 1


def cell_of(x, y):
    return min(columns - 1, int(round(x / args.step))), min(rows - 1, int(round(y / args.step)))


def distances(x, y):
    start = cell_of(x, y)
    far = [-1] * (columns * rows)
    far[start[1] * columns + start[0]] = 0
    queue = collections.deque([start])
    while queue:
        column, row = queue.popleft()
        here = far[row * columns + column]
        for next_column, next_row in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
            if 0 <= next_column < columns and 0 <= next_row < rows:
                index = next_row * columns + next_column
                if far[index] < 0 and not blocked[index]:
                    far[index] = here + 1
                    queue.append((next_column, next_row))
    return far


# RANKING
fields = {}
for cell in args.cells:
    if cell not in components:
        fail(f"no cell {cell} in {args.def_file}")
    _, x, y, _ = components[cell]
    fields[cell] = distances(x, y)

ranking = []
for group, (x, y) in groups.items():
    column, row = cell_of(x, y)
    legs = [fields[cell][row * columns + column] for cell in args.cells]
    if min(legs) < 0:
        continue
    straight = sum(abs(x - components[cell][1]) + abs(y - components[cell][2]) for cell in args.cells)
    ranking.append((sum(legs) * args.step, straight, group, [leg * args.step for leg in legs]))
ranking.sort()
print(f"{'group':8} {'routed um':>10} {'straight um':>12}  legs to {', '.join(args.cells)}")
for routed, straight, group, legs in ranking[:args.top]:
    print(f"{group:8} {routed:10.1f} {straight:12.1f}  {' '.join(f'{leg:.1f}' for leg in legs)}")
by_straight = sorted(ranking, key=lambda item: item[1])
print(f"nearest by straight distance: {by_straight[0][2]} ({by_straight[0][1]:.1f} um straight, "
      f"{by_straight[0][0]:.1f} um routed)")
