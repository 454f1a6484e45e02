import re
import sys

report_file = sys.argv[1]
pending_file = sys.argv[2]
failures = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error.strerror}")
        sys.exit(1)


# REPORT ROWS
# register, file, slack before cloning, after cloning and after placement, then the load groups
# with the kept group first.
row_pattern = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+((?:(?:other|lane\d+):\d+\s*)+)$")
lines = read(report_file).splitlines()
if not lines or not lines[0].startswith("register"):
    print(f"FAIL  {report_file} has no header line")
    sys.exit(1)

registers = 0
copies = 0
register_groups = {}
slack = {"before": [], "cloned": [], "placed": []}
unparsed = 0
for number, line in enumerate(lines[1:], start=2):
    if not line.strip():
        continue
    match = row_pattern.match(line)
    if match is None:
        unparsed += 1
        if unparsed <= 5:
            print(f"FAIL  line {number} does not parse: {line.strip()}")
        continue
    name = match.group(1)
    for column, value in zip(slack, match.group(3, 4, 5)):
        slack[column].append((float(value), name))
    groups = [group.split(":") for group in match.group(6).split()]
    lanes = [int(group[4:]) for group, _ in groups if group.startswith("lane")]
    registers += 1
    copies += len(groups) - 1
    group = register_groups.setdefault(re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+_$", "", name)),
                                       {"registers": 0, "copies": 0, "before": [], "cloned": [], "placed": []})
    group["registers"] += 1
    group["copies"] += len(groups) - 1
    for column, value in zip(("before", "cloned", "placed"), match.group(3, 4, 5)):
        group[column].append(float(value))
    if len(set(lanes)) != len(lanes):
        failures.append(("clone_lanes", f"{name} has two copies for one lane: {match.group(6).strip()}"))
    elif len(lanes) < 2:
        failures.append(("clone_lanes", f"{name} reaches fewer than two lanes: {match.group(6).strip()}"))
    if any(int(loads) < 1 for _, loads in groups):
        failures.append(("clone_lanes", f"{name} has a copy without loads: {match.group(6).strip()}"))

if unparsed:
    failures.append((None, f"{unparsed} lines of {report_file} do not parse"))
if registers == 0:
    failures.append((None, f"{report_file} lists no cloned register"))
else:
    print(f"      {registers} cloned registers, {copies} copies")
    for column in slack:
        worst, name = min(slack[column])
        print(f"      worst slack {column:<7} {worst:7.1f} ps ({name})")

    # Register groups: bits of one vector together, worst slack of each column
    print(f"      {'group':<42} {'bits':>4} {'copies':>6} {'before':>7} {'cloned':>7} {'placed':>7}")
    for name, group in sorted(register_groups.items()):
        print(f"      {name:<42} {group['registers']:4d} {group['copies']:6d} {min(group['before']):7.1f} "
              f"{min(group['cloned']):7.1f} {min(group['placed']):7.1f}")

# PENDING
listed = {line.split()[0] for line in read(pending_file).splitlines() if line.strip()}
misses = 0
for key, text in failures:
    if key in listed:
        print(f"open: {text} (listed as {key})")
    else:
        print(f"FAIL  {text}")
        misses += 1
if "clone_lanes" in listed and "clone_lanes" not in {key for key, _ in failures}:
    print("note: clone_lanes is listed but nothing fails under it; remove the row")
if not failures:
    print("ok:   every cloned register has copies for more than one lane")
print("clone check: " + ("all passed" if not failures else f"{len(failures) - misses} open, {misses} failed"))
sys.exit(1 if misses else 0)
