import re
import sys

LOAD_FF = 4.0  # the output load of the constraints

if len(sys.argv) != 2:
    sys.exit("usage: python3 scripts/model_ports.py MODEL.lib")
path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    print(f"FAIL  cannot read {path}: {error.strerror}")
    sys.exit(1)


def numbers(line):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", line)]


# TEMPLATES
templates = {}
for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
    variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
    axes = [numbers(axis) for axis in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
    templates[name] = (variables, axes)


def first_point(table, values):
    if table == "scalar":
        return values[0]
    variables, axes = templates[table]
    if "total_output_net_capacitance" not in variables:
        return values[0]
    loads = axes[variables.index("total_output_net_capacitance")]
    columns = len(loads) if variables[-1] == "total_output_net_capacitance" else 1
    row = values[:columns] if columns > 1 else values[::len(axes[1])] if len(axes) > 1 else values
    upper = 1
    while upper < len(loads) - 1 and loads[upper] < LOAD_FF:
        upper += 1
    share = (LOAD_FF - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
    return row[upper - 1] + share * (row[upper] - row[upper - 1])


# ARCS
# The worst of each port group: largest setup, hold and clock to output, smallest early clock to
# output, at 0 ps transition and, for outputs, at the constraints' load.
worst = {}
pin = related = kind = table = None
early = False
values = []
for line in text.splitlines():
    stripped = line.strip()
    match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
    if match:
        pin = match.group(1)
        continue
    if stripped.startswith("timing()") or stripped.startswith("timing ("):
        related, kind, early = None, None, False
        continue
    match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
    if match:
        related = match.group(1)
        continue
    match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
    if match:
        kind = match.group(1)
        continue
    if stripped.startswith("sdf_cond"):
        early = True
        continue
    match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)", stripped)
    if match:
        table, values = match.group(2), []
        continue
    if table is None:
        continue
    if "values" in stripped or (values and stripped.startswith('"')):
        values.extend(numbers(stripped.split("values")[-1]))
        if not stripped.endswith(");"):
            continue
        if table not in templates and table != "scalar":
            print(f"FAIL  {path}: table of {pin} names no known template {table}")
            sys.exit(1)
        value = first_point(table, values)
        table = None
        if kind not in ("setup_rising", "hold_rising", "rising_edge"):
            continue
        label = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind, "clock to output, early" if early else "clock to output, late")
        group = (re.sub(r"\[\d+\]$", "", pin), related, label)
        if label == "clock to output, early":
            worst[group] = min(worst.get(group, value), value)
        else:
            worst[group] = max(worst.get(group, value), value)

if not worst:
    print(f"FAIL  {path}: no port arc read")
    sys.exit(1)
for (port, related, label), value in sorted(worst.items()):
    print(f"{port:<14} {related:<8} {label:<24} {value:8.1f} ps")
