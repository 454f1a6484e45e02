import re
import sys

layout_dir = sys.argv[1]
pending_file = sys.argv[2]
stage = sys.argv[3]
failures = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error.strerror}")
        sys.exit(1)


# ROUTER
log = read(f"{layout_dir}/logs/{stage}.log")
for label in ("router DRC violations", "wiring faults"):
    found = re.findall(rf"^{label}: (\d+)$", log, re.MULTILINE)
    if len(found) != 1:
        failures.append((None, f"{label}: not found once in the {stage} log"))
    elif int(found[0]) != 0:
        failures.append(("route_drc", f"{label}: {found[0]}"))
    else:
        print(f"ok:   {label}: 0")

# EXTRACTED TIMING
summary = read(f"{layout_dir}/reports/timing_{stage}.txt")
line = [row for row in summary.splitlines() if " extracted " in row]
pattern = (r"setup WNS SS\s+(-?[\d.]+) \(clk\s+(-?[\d.]+)\)\s+TNS SS\s+(-?[\d.]+)\s+"
           r"hold WNS SS\s+(-?[\d.]+)\s+FF\s+(-?[\d.]+)")
match = re.search(pattern, line[0]) if len(line) == 1 else None
if match is None:
    failures.append((None, "the extracted timing line is missing or unreadable"))
else:
    setup, _, tns, hold_ss, hold_ff = (float(value) for value in match.groups())
    checks = (("route_setup", "setup WNS at SS", setup), ("route_hold", "hold WNS at SS", hold_ss),
              ("route_hold", "hold WNS at FF", hold_ff))
    for key, name, value in checks:
        if value < 0:
            failures.append((key, f"{name}: {value} ps"))
        else:
            print(f"ok:   {name}: {value} ps")

# PENDING
# A miss passes only where the pending list names its key; an unread list fails.
listed = {line.split()[0] for line in read(pending_file).splitlines() if line.strip()}
misses = 0
for key, text in failures:
    if key in listed:
        print(f"open: {text} (listed as {key})")
    else:
        print(f"FAIL  {text}")
        misses += 1
for key in sorted(k for k in listed if k.startswith("route_")):
    if key not in {k for k, _ in failures}:
        print(f"note: {key} is listed but nothing fails under it; remove the row")
print("route check: " + ("all passed" if not failures else f"{len(failures) - misses} open, {misses} failed"))
sys.exit(1 if misses else 0)
