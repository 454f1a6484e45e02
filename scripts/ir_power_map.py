import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

if len(sys.argv) != 6:
    print("usage: ir_power_map.py REFERENCE_TSV DEF SIGNOFF_CONFIG CELL_SCALE OUT_TSV")
    sys.exit(2)
reference_file, def_file, config_file, scale_text, out_file = sys.argv[1:]
cell_scale = float(scale_text)

# MACRO POWER
# The configuration's [power.macro_mw], from the file itself or the ones it includes, is added to
# each macro instance as the sign-off adds it.
macro_mw = {}
pending = [Path(config_file)]
while pending:
    config = tomllib.loads(pending.pop().read_text())
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    pending += [Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
if not macro_mw:
    print(f"no [power.macro_mw] in {config_file} or its includes")
    sys.exit(1)

# REFERENCE POWER
# A sign-off run's instance power (instance, cell, ..., total_w).
power = {}
by_master = defaultdict(list)
with open(reference_file) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    total_column = header.index("total_w")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        watts = float(fields[total_column])
        power[fields[0]] = watts
        by_master[fields[1]].append(watts)
master_mean = {master: sum(values) / len(values) for master, values in by_master.items()}

# INSTANCES OF THE LAYOUT
# A name found in the reference keeps its power. A lane beyond the reference's takes the last
# reference lane's figure, and any other instance its master's mean. Standard cells are scaled by
# CELL_SCALE, which stands for the clock tree and repair buffers that a placed layout lacks.
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
instances = []
with open(def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                instances.append((match.group(1).replace("\\", ""), match.group(2)))
if not instances:
    print(f"no components in {def_file}")
    sys.exit(1)

lane_pattern = re.compile(r"(lane\W?)(\d+)")
lanes = sorted({int(lane) for name in power for _, lane in lane_pattern.findall(name)})
last_lane = lanes[-1] if lanes else 0
counts = defaultdict(int)
totals = defaultdict(float)
with open(out_file, "w") as handle:
    handle.write("instance\tcell\ttotal_w\n")
    for name, master in instances:
        if name in power:
            watts, source = power[name], "name"
        else:
            mapped = lane_pattern.sub(lambda match: match.group(1) + str(min(int(match.group(2)), last_lane)), name)
            if mapped in power:
                watts, source = power[mapped], "lane"
            elif master in master_mean:
                watts, source = master_mean[master], "master"
            else:
                watts, source = 0.0, "none"
        if master in macro_mw:
            watts += 1e-3 * macro_mw[master]
            totals["macros"] += watts
        else:
            watts *= cell_scale
            totals["cells"] += watts
        counts[source] += 1
        handle.write(f"{name}\t{master}\t{watts:.6e}\n")
print("instances by source: " + ", ".join(f"{source} {count}" for source, count in sorted(counts.items())))
print(f"power: cells {1e3 * totals['cells']:.2f} mW, macros {1e3 * totals['macros']:.2f} mW")
