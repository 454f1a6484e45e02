#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

CONST0, CONST1 = "1'b0", "1'b1"


def fail(message):
    print(f"cone_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function string or None
        self.sequential = False
        self.clock_pins = set()


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if match:
                cell = masters.setdefault(match.group(1), Master(match.group(1)))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if match and pin is None:
                    pin = [match.group(1), None, None, False]
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin[1] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin[2] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        pin[3] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                name, direction, function, clock = pin
                if direction == "input":
                    if name not in cell.inputs:
                        cell.inputs.append(name)
                    if clock:
                        cell.clock_pins.add(name)
                elif direction == "output":
                    cell.outputs[name] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return masters


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compile_function(expression, inputs):
    if expression.strip() in ("0", "1"):
        return eval(f"lambda {', '.join(inputs)}: {-int(expression.strip())}") if inputs else \
            eval(f"lambda: {-int(expression.strip())}")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\)\s*\(", ") & (", python)
    if re.search(r"[^\w\s~&|^()]", python):
        fail(f"function '{expression}' has an operator that is not read")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    unknown = [name for name in names if name not in inputs]
    if unknown:
        fail(f"function '{expression}' names {unknown}, not inputs {inputs}")
    return eval(f"lambda {', '.join(inputs)}: ({python})") if inputs else eval(f"lambda: ({python})")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}     # name -> (master, {pin: net})
        self.alias = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = re.findall(r"\\\S+|\d+'[bB][01]+|[A-Za-z_][\w$]*|\[\s*\d+\s*:\s*\d+\s*\]|\[\s*\d+\s*\]|[(),;.=:{}]", text)
        position = 0
        ranges = {}

        def name_at(index):
            token = tokens[index]
            return token[1:] if token.startswith("\\") else token

        def net_at(index):
            name = name_at(index)
            if index + 1 < len(tokens) and re.fullmatch(r"\[\s*\d+\s*\]", tokens[index + 1]):
                return f"{name}[{tokens[index + 1][1:-1].strip()}]", index + 2
            if re.fullmatch(r"\d+'[bB][01]", tokens[index]):
                return (CONST1 if tokens[index][-1] == "1" else CONST0), index + 1
            return name, index + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "wire"):
                position += 1
                width = None
                if tokens[position].startswith("["):
                    high, low = (int(value) for value in tokens[position][1:-1].split(":"))
                    width = (high, low)
                    position += 1
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_at(position)
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if token == "input":
                            self.inputs.extend(bits)
                        elif token == "output":
                            self.outputs.extend(bits)
                        if width is not None:
                            ranges[name] = width
                    position += 1
                position += 1
            elif token == "assign":
                left, position = net_at(position + 1)
                if tokens[position] != "=":
                    fail(f"{path}: an assign that is not read, near {left}")
                right, position = net_at(position + 1)
                if tokens[position] != ";":
                    fail(f"{path}: an assign that is not read, near {left}")
                self.alias[left] = right
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = name_at(position + 1)
                if tokens[position + 2] != "(":
                    fail(f"{path}: a statement that is not read, near {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{path}: a connection that is not read in {name}")
                    pin = tokens[position + 1]
                    if tokens[position + 2] != "(":
                        fail(f"{path}: a connection that is not read in {name}.{pin}")
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    if tokens[position + 3] == "{":
                        bits = []
                        position += 4
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            bit, position = net_at(position)
                            bits.append(bit)
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        position += 1
                        if tokens[position] != ")":
                            fail(f"{path}: a concatenation that is not read in {name}.{pin}")
                        position += 1
                        continue
                    net, position = net_at(position + 3)
                    if tokens[position] != ")":
                        fail(f"{path}: a connection that is not read in {name}.{pin}")
                    pins[pin] = net
                    position += 1
                position += 1
                if tokens[position] != ";":
                    fail(f"{path}: an instance that is not closed: {name}")
                position += 1
                self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: an assign loop at {net}")
        return net


# SIMULATION
class Simulation:
    """Random simulation of one netlist's logic between registers, with named leaves."""

    def __init__(self, netlist, masters, leaf_value, register_key, hold):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = {}
        mask = leaf_value.mask
        for name, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            if master is None:
                fail(f"{netlist.path}: no Liberty cell {master_name} for {name}")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if base(pin) in master.outputs:
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.value[port] = 0 if port in hold else leaf_value(("port", port))
        self.value[CONST0] = 0
        self.value[CONST1] = mask
        self.register_key = register_key
        self.leaf_value = leaf_value
        self.functions = {}

    def leaf(self, instance, pin):
        master_name, _ = self.netlist.instances[instance]
        master = self.masters[master_name]
        if master.sequential and pin in ("QN", "Q"):
            if master_name.startswith(("DFF", "SDF")):
                state = self.leaf_value(("register", self.register_key(instance)))
                return (~state & self.leaf_value.mask) if pin == "QN" else state
            return self.leaf_value(("latch", instance, pin))
        return self.leaf_value(("output", instance, pin))

    def evaluate(self, net):
        net = self.netlist.resolve(net)
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master_name, pins = self.netlist.instances[instance]
            master = self.masters[master_name]
            if master.sequential or master.outputs.get(base(pin)) is None:
                self.value[current] = self.leaf(instance, pin)
                stack.pop()
                continue
            pending = [self.netlist.resolve(pins[name]) for name in master.inputs
                       if name in pins and self.netlist.resolve(pins[name]) not in self.value]
            if pending:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: a combinational loop through {instance}")
                stack.extend(pending)
                continue
            key = (master_name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(master.outputs[pin], master.inputs)
            arguments = [self.value[self.netlist.resolve(pins[name])] if name in pins else 0
                         for name in master.inputs]
            self.value[current] = self.functions[key](*arguments) & self.leaf_value.mask
            stack.pop()
        return self.value[net]


class LeafValues:
    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.random = random.Random(seed)
        self.values = {}

    def __call__(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(self.bits)
        return self.values[key]


# ENDPOINTS
def endpoints(netlist, masters, register_key, inserted):
    """Every place where logic ends: register data, gate enables, macro inputs, output ports."""
    found = {}
    for name, (master_name, pins) in netlist.instances.items():
        master = masters[master_name]
        if master.sequential:
            if master_name.startswith(("DFF", "SDF")):
                for pin in ("D",):
                    if pin in pins:
                        found.setdefault(("register", register_key(name), pin), []).append((name, pin))
            elif master_name.startswith("ICG"):
                found.setdefault(("gate", name, "ENA"), []).append((name, "ENA"))
        elif not master.outputs or all(function is None for function in master.outputs.values()):
            for pin in pins:
                if base(pin) in master.inputs and base(pin) not in master.clock_pins:
                    found.setdefault(("macro", name, pin), []).append((name, pin))
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            found.setdefault(("port", port, ""), []).append((None, port))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--clone-report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that the RTL lacks")
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    masters = read_liberty(options.liberty)
    new = Netlist(options.new)
    layout = Netlist(options.layout)

    copies = {}
    with open(options.clone_report) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if fields:
                copies[fields[0]] = True
    layout_names = set(layout.instances)

    def layout_key(name):
        match = re.fullmatch(r"(.*)_lane(\w+)", name)
        if match and match.group(1) in copies and match.group(1) in layout_names:
            return match.group(1)
        return name

    leaf_value = LeafValues(options.bits, options.seed)
    new_sim = Simulation(new, masters, leaf_value, lambda name: name, set(options.hold))
    layout_sim = Simulation(layout, masters, leaf_value, layout_key, set(options.hold))

    new_ends = endpoints(new, masters, lambda name: name, options.inserted)
    layout_ends = endpoints(layout, masters, layout_key, options.inserted)

    def end_net(netlist, end):
        instance, pin = end
        if instance is None:
            return netlist.resolve(pin)
        return netlist.resolve(netlist.instances[instance][1][pin])

    missing = sorted(key for key in new_ends if key not in layout_ends)
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist are not in the layout, such as {missing[:3]}"
             " (a register that the patch adds needs its own stitching)")

    changed = []
    compared = 0
    for key, ends in sorted(new_ends.items()):
        new_value = new_sim.evaluate(end_net(new, ends[0]))
        for end in layout_ends[key]:
            compared += 1
            if layout_sim.evaluate(end_net(layout, end)) != new_value:
                changed.append((key, end, end_net(new, ends[0])))

    # Every layout net gets a value, so that the patch can take any of them.
    by_value = defaultdict(list)
    for net in list(layout_sim.driver) + layout.inputs:
        value = layout_sim.evaluate(net)
        by_value[value].append(net)

    def preference(net):
        if net in layout.inputs:
            return (0, 0, net)
        instance, _ = layout_sim.driver[net]
        master_name = layout.instances[instance][0]
        buffer = master_name.startswith(("BUF", "HB")) or instance.startswith(("hold", "rebuffer", "split"))
        return (1 if buffer else 0, len(layout_sim.loads[net]), net)

    cells = []
    nets = []
    made = {}
    counter = [0]

    def take(net):
        """A layout net with the new net's value, or the new net's driver copied."""
        net = new.resolve(net)
        value = new_sim.evaluate(net)
        if value in by_value:
            return min(by_value[value], key=preference)
        if net in made:
            return made[net]
        if net not in new_sim.driver:
            fail(f"new net {net} has no driver and no equal in the layout")
        instance, pin = new_sim.driver[net]
        master_name, pins = new.instances[instance]
        master = masters[master_name]
        if master.sequential or master.outputs.get(base(pin)) is None:
            fail(f"new net {net} comes from {instance}, which the layout does not have")
        counter[0] += 1
        cell_name = f"eco_{counter[0]}"
        connections = {}
        for output in master.outputs:
            if output in pins:
                output_net = new.resolve(pins[output])
                net_name = f"eco_net_{counter[0]}_{output}"
                made[output_net] = net_name
                nets.append(net_name)
                connections[output] = net_name
        for input_pin in master.inputs:
            if input_pin in pins:
                connections[input_pin] = take(pins[input_pin])
        cells.append((cell_name, master_name, connections, instance))
        return made[net]

    reconnect = []
    for key, end, net in changed:
        reconnect.append((end, take(net), key))

    with open(options.tcl, "w") as handle:
        handle.write(f"# generated by eco/cone_patch.py from {options.new} and {options.layout}\n")
        handle.write("set eco_nets [list \\\n" + "".join(f"  {{{name}}} \\\n" for name in nets) + "]\n")
        handle.write("set eco_cells [list \\\n")
        for name, master_name, connections, source in cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            handle.write(f"  [list {name} {master_name} [list {pairs}]] \\\n")
        handle.write("]\n")
        handle.write("set eco_reconnect [list \\\n")
        for (instance, pin), net, key in reconnect:
            target = "{}" if instance is None else f"{{{instance}}}"
            handle.write(f"  [list {target} {pin} {{{net}}}] \\\n")
        handle.write("]\n")

    with open(options.report, "w") as handle:
        handle.write(f"endpoints compared: {compared} ({len(new_ends)} in the new netlist), "
                     f"{options.bits} random vectors\n")
        handle.write(f"endpoints changed: {len(changed)}\n")
        for key, (instance, pin), net in changed:
            handle.write(f"  changed {'/'.join(k for k in key if k)} at {instance}/{pin}\n")
        handle.write(f"cells copied: {len(cells)}\n")
        for name, master_name, connections, source in cells:
            pairs = " ".join(f"{pin}={net}" for pin, net in connections.items())
            handle.write(f"  {name} {master_name} (from {source}) {pairs}\n")
        handle.write(f"pins reconnected: {len(reconnect)}\n")
        for (instance, pin), net, key in reconnect:
            handle.write(f"  {instance}/{pin} -> {net}\n")
    with open(options.report) as handle:
        sys.stdout.write(handle.read())
    if not changed:
        fail("no endpoint changed: the patched netlist equals the layout's")


if __name__ == "__main__":
    main()
