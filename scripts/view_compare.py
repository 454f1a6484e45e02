import re
import sys

old_dir, new_dir = sys.argv[1], sys.argv[2]
failures = 0


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error.strerror}")
        sys.exit(1)


def fail(message):
    global failures
    failures += 1
    print(f"FAIL  {message}")


# ABSTRACT
# Outline and pins must be equal; obstructions follow the block's wires and may differ.
def abstract(text, path):
    start = text.find("\n  PIN ")
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if start < 0 or obstructions is None:
        print(f"FAIL  {path}: no PIN or OBS section")
        sys.exit(1)
    pins = {}
    for block in re.split(r"\n(?=  PIN )", text[start:obstructions.start()])[1:]:
        name = block.split()[1]
        if name in pins:
            print(f"FAIL  {path}: pin {name} twice")
            sys.exit(1)
        pins[name] = block
    layers = {}
    layer = None
    for line in obstructions.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, set())
        elif layer is not None and line.strip():
            layers[layer].add(line.strip())
    return text[:start], pins, layers


old_head, old_pins, old_layers = abstract(read(f"{old_dir}/driftwood_sic.lef"), old_dir)
new_head, new_pins, new_layers = abstract(read(f"{new_dir}/driftwood_sic.lef"), new_dir)
if old_head != new_head:
    fail("lef: the macro header or size differs")
else:
    print("ok:   lef: macro header and size equal")
if set(old_pins) != set(new_pins):
    fail(f"lef: pin names differ ({len(old_pins)} against {len(new_pins)})")
else:
    moved = sorted(name for name in old_pins if old_pins[name] != new_pins[name])
    if moved:
        fail(f"lef: {len(moved)} pins differ in shape or layer, such as {moved[:3]}")
    else:
        print(f"ok:   lef: all {len(old_pins)} pins equal")
changed_layers = []
for layer in sorted(set(old_layers) | set(new_layers)):
    removed = len(old_layers.get(layer, set()) - new_layers.get(layer, set()))
    added = len(new_layers.get(layer, set()) - old_layers.get(layer, set()))
    if removed or added:
        changed_layers.append(f"{layer} -{removed} +{added}")
print(f"note: lef obstructions: {', '.join(changed_layers) if changed_layers else 'equal'}")

# CONSTRAINTS
if read(f"{old_dir}/driftwood_sic.sdc") != read(f"{new_dir}/driftwood_sic.sdc"):
    fail("sdc: the written constraints differ")
else:
    print("ok:   sdc: equal")

# TIMING MODELS
# Arcs are matched by pin, related pin, timing type and table, and their values compared; table
# templates are numbered by the writer and may differ.
def arcs(text, path):
    found = {}
    pin = related = kind = None
    table = None
    values = []
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", stripped)
        if match:
            table = match.group(1)
            values = []
            continue
        if table is not None and "values" in stripped or (table is not None and values and stripped.startswith('"')):
            values.extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", stripped.split("values")[-1]))
            if stripped.endswith(");"):
                key = (pin, related, kind, table, 0)
                while key in found:
                    key = key[:4] + (key[4] + 1,)
                found[key] = values
                table = None
    if not found:
        print(f"FAIL  {path}: no timing arc read")
        sys.exit(1)
    return found


for corner in ("ss", "ff"):
    old_arcs = arcs(read(f"{old_dir}/driftwood_sic_{corner}.lib"), old_dir)
    new_arcs = arcs(read(f"{new_dir}/driftwood_sic_{corner}.lib"), new_dir)
    if set(old_arcs) != set(new_arcs):
        fail(f"lib {corner}: arcs differ ({len(old_arcs)} against {len(new_arcs)})")
        continue
    largest = 0.0
    where = None
    for key in old_arcs:
        if len(old_arcs[key]) != len(new_arcs[key]):
            fail(f"lib {corner}: table {key} has another size")
            continue
        for old_value, new_value in zip(old_arcs[key], new_arcs[key]):
            if abs(old_value - new_value) > largest:
                largest, where = abs(old_value - new_value), key
    print(f"ok:   lib {corner}: the same {len(old_arcs)} tables; values differ by at most {largest:.4g} ps"
          + (f" ({where[3]} of {where[0]} from {where[1]}, {where[2]})" if where else ""))

# NETLIST
def instances(text):
    return set(re.findall(r"^\s*(\w+_ASAP7_\w+|fake\w+)\s+(\\?\S+)\s*\(", text, re.M))


old_cells = instances(read(f"{old_dir}/driftwood_sic.v"))
new_cells = instances(read(f"{new_dir}/driftwood_sic.v"))
if not old_cells or not new_cells:
    fail("netlist: no instance read")
else:
    print(f"note: netlist: {len(new_cells - old_cells)} instances added, {len(old_cells - new_cells)} removed")

print("views compare: all passed" if failures == 0 else f"views compare: {failures} failed")
sys.exit(1 if failures else 0)
