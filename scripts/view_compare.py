import re
import sys

# With --models, two layouts of other outlines are compared by their timing models and netlists alone.
# With --new-layout, two layouts of one outline and one pin plan but their own cells are compared: the
# constraints may name another register's clock pin as each port's reference pin, and must agree in all
# else.
models_only = "--models" in sys.argv[1:]
new_layout = "--new-layout" in sys.argv[1:]
folders = [argument for argument in sys.argv[1:] if argument not in ("--models", "--new-layout")]
if len(folders) != 2:
    sys.exit("usage: python3 scripts/view_compare.py [--models | --new-layout] OLD_VIEWS NEW_VIEWS")
old_dir, new_dir = folders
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


if models_only:
    print("note: lef and sdc not compared (--models)")
else:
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
    old_sdc = read(f"{old_dir}/driftwood_sic.sdc")
    new_sdc = read(f"{new_dir}/driftwood_sic.sdc")
    if new_layout:
        reference = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
        old_count, new_count = len(reference.findall(old_sdc)), len(reference.findall(new_sdc))
        old_sdc, new_sdc = reference.sub("-reference_pin REGISTER", old_sdc), reference.sub("-reference_pin REGISTER", new_sdc)
        if old_count != new_count:
            fail(f"sdc: {old_count} reference pins against {new_count}")
    if old_sdc != new_sdc:
        fail("sdc: the written constraints differ")
    elif new_layout:
        print("ok:   sdc: equal but for the register named as each port's reference pin")
    else:
        print("ok:   sdc: equal")

# TIMING MODELS
# Arcs are matched by pin, related pin, timing type, early or late, and table. The model writer
# picks the breakpoints of each table from its own values, so the same arc can come with other
# load points in two models, and template numbers differ too. Tables are therefore compared at
# the breakpoints of both, inside the range that both cover, by the linear interpolation that a
# timer uses between breakpoints.
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def arcs(text, path):
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        templates[name] = [numbers(axis) for axis in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
    found = {}
    pin = related = kind = None
    early = False
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin, related, kind = match.group(1), None, None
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
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                         r"\s*\(\s*(\w*)\s*\)", stripped)
        if match:
            if match.group(2) not in templates and match.group(2) != "scalar":
                print(f"FAIL  {path}: table {match.group(1)} of {pin} names no known template")
                sys.exit(1)
            table = match.group(1)
            axes = list(templates.get(match.group(2), []))
            values = []
            continue
        if table is None:
            continue
        match = re.match(r"index_(\d)\s*\(\s*\"([^\"]*)\"", stripped)
        if match:
            axis = int(match.group(1)) - 1
            axes[axis:axis + 1] = [numbers(match.group(2))]
            continue
        if "values" in stripped or (values and stripped.startswith('"')):
            values.extend(numbers(stripped.split("values")[-1]))
            if stripped.endswith(");"):
                key = (pin, related, kind, "early" if early else "late", table, 0)
                while key in found:
                    key = key[:5] + (key[5] + 1,)
                size = 1
                for axis in axes:
                    size *= len(axis)
                if size != len(values):
                    print(f"FAIL  {path}: table {key[:5]} holds {len(values)} values for axes of {size} points")
                    sys.exit(1)
                found[key] = (axes, values)
                table = None
    if not found:
        print(f"FAIL  {path}: no timing arc read")
        sys.exit(1)
    return found


def bracket(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(axes, values, point):
    if not axes:
        return values[0]
    if len(axes) == 1:
        lower, upper, share = bracket(axes[0], point[0])
        return values[lower] + share * (values[upper] - values[lower])
    columns = len(axes[1])
    row_low, row_high, row_share = bracket(axes[0], point[0])
    column_low, column_high, column_share = bracket(axes[1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def grid(old_axes, new_axes):
    points = [[]]
    for old_axis, new_axis in zip(old_axes, new_axes):
        low = max(old_axis[0], new_axis[0])
        high = min(old_axis[-1], new_axis[-1])
        axis = sorted({value for value in old_axis + new_axis if low <= value <= high})
        points = [point + [value] for point in points for value in axis]
    return points


for corner in ("ss", "ff"):
    old_arcs = arcs(read(f"{old_dir}/driftwood_sic_{corner}.lib"), old_dir)
    new_arcs = arcs(read(f"{new_dir}/driftwood_sic_{corner}.lib"), new_dir)
    if set(old_arcs) != set(new_arcs):
        fail(f"lib {corner}: arcs differ ({len(old_arcs)} against {len(new_arcs)})")
        continue
    largest = 0.0
    where = None
    other_axes = 0
    groups = {}
    for key in old_arcs:
        old_axes, old_values = old_arcs[key]
        new_axes, new_values = new_arcs[key]
        if len(old_axes) != len(new_axes):
            fail(f"lib {corner}: table {key[:5]} has another number of axes")
            continue
        if old_axes == new_axes:
            differences = [abs(old - new) for old, new in zip(old_values, new_values)]
        else:
            other_axes += 1
            differences = [abs(lookup(old_axes, old_values, point) - lookup(new_axes, new_values, point))
                           for point in grid(old_axes, new_axes)]
        if differences and max(differences) > largest:
            largest, where = max(differences), key
        if old_axes == new_axes:
            signed = [new - old for old, new in zip(old_values, new_values)]
        else:
            signed = [lookup(new_axes, new_values, point) - lookup(old_axes, old_values, point)
                      for point in grid(old_axes, new_axes)]
        group = (re.sub(r"\[\d+\]$", "", key[0]), key[1], "constraint" if "constraint" in key[4] else "delay")
        if signed:
            low, high = groups.get(group, (signed[0], signed[0]))
            groups[group] = (min(low, *signed), max(high, *signed))
    print(f"ok:   lib {corner}: the same {len(old_arcs)} tables, {other_axes} of them on other breakpoints; "
          f"values differ by at most {largest:.4g} ps"
          + (f" ({where[4]} of {where[0]} from {where[1]}, {where[2]}, {where[3]})" if where else ""))

    # Change by port group, new minus old, over every table and common point of the group
    for (port, related, kind), (low, high) in sorted(groups.items(), key=lambda item: str(item[0])):
        print(f"note: lib {corner}: {port} from {related} {kind}: {low:+.2f} to {high:+.2f} ps")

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
