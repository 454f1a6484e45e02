import re
import sys

golden_path, candidate_path, report_path, hints_path = sys.argv[1:5]

# INSTANCES
# Each register's output net, by instance name. The netlists are written one pin to a line or all
# on one line, so the whole text is searched at once.
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def outputs(path):
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for cell, name, pins in instance_pattern.findall(text):
        for pin, net in pin_pattern.findall(pins):
            if pin in ("QN", "Q"):
                nets[name.lstrip("\\")] = (pin, net.strip())
    return nets


def clone_rows(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("register"):
        sys.exit(f"eq_clone_hints: {path} has no header line")
    for line in lines[1:]:
        if line.strip():
            fields = line.split()
            groups = [group.split(":")[0] for group in fields[5:]]
            rows.append((fields[0], groups))
    return rows


golden = outputs(golden_path)
candidate = outputs(candidate_path)
lines = []
index = 0
copies = 0
for register, groups in clone_rows(report_path):
    if register not in golden or register not in candidate:
        sys.exit(f"eq_clone_hints: {register} is missing from a netlist")
    golden_pin, golden_net = golden[register]
    lines.append(f"word a{index} = A:{golden_net}")
    names = [register] + [f"{register}_{group}" for group in groups[1:]]
    for name in names:
        if name not in candidate:
            sys.exit(f"eq_clone_hints: copy {name} is missing from the candidate")
        pin, net = candidate[name]
        if pin != golden_pin:
            sys.exit(f"eq_clone_hints: {name} drives {pin}, its original {golden_pin}")
        lines.append(f"word b{index}_{len(lines)} = B:{net}")
        lines.append(f"map b{index}_{len(lines) - 1} = a{index}")
        copies += name != register
    index += 1
with open(hints_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eq_clone_hints: {index} registers, {copies} copies")
