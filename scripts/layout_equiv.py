import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("synthesized", help="synthesized netlist")
parser.add_argument("final", help="final netlist of the layout")
parser.add_argument("work", help="scratch folder")
parser.add_argument("--top", default="driftwood_sic")
parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
parser.add_argument("--macros", default="fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21")
parser.add_argument("--held-low", default="scan_en")
parser.add_argument("--ignored-outputs", default="scan_out")
parser.add_argument("--clocks", default="clk clk_reg")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells added in layout")
parser.add_argument("--budget", type=int, default=600, help="seconds for the whole run")
args = parser.parse_args()

started = time.time()
os.makedirs(args.work, exist_ok=True)
for name in ("synthesized.json", "final.json", "synthesized.aig", "final.aig", "synthesized.map", "final.map",
             "induction.aig", "abc.log"):
    if os.path.exists(os.path.join(args.work, name)):
        os.remove(os.path.join(args.work, name))
macros = args.macros.split()
clocks = args.clocks.split()


def fail(message):
    print(f"FAIL  {message}")
    print(f"layout-equiv: {args.final} against {args.synthesized}, {time.time() - started:.0f} s, FAILED")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY
# A small reader for the groups and simple attributes, enough for the sequential cells and the
# clock pins of the macros.
token_pattern = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.\-!+*\[\]:]+)|(\S))', re.S)


def parse_liberty(text):
    text = text.replace("\\\n", " ")
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    tokens = [match.group(2) or match.group(3) or match.group(4)
              for match in token_pattern.finditer(text) if not match.group(1)]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1]["attrs"][token] = value
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            group_args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": group_args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            position += 1
    return root


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def evaluate(expression, values):
    text = expression.replace(" ", "")
    position = 0

    def term():
        nonlocal position
        result = factor()
        while position < len(text) and text[position] in "*&":
            position += 1
            result = factor() and result
        return result

    def factor():
        nonlocal position
        if text[position] == "!":
            position += 1
            return not factor()
        if text[position] == "(":
            position += 1
            result = expression_sum()
            position += 1
            return result
        name = re.match(r"[A-Za-z0-9_]+", text[position:]).group(0)
        position += len(name)
        return {"0": False, "1": True}[name] if name in ("0", "1") else values[name]

    def expression_sum():
        nonlocal position
        result = term()
        while position < len(text) and text[position] in "+|^":
            operator = text[position]
            position += 1
            other = term()
            result = (result != other) if operator == "^" else (result or other)
        return result

    result = expression_sum()
    if position != len(text):
        raise ValueError(expression)
    return bool(result)


# An expression that names another pin or does not parse matches nothing.
def same_function(expression, reference, names):
    for row in range(1 << len(names)):
        values = {name: bool(row >> bit & 1) for bit, name in enumerate(names)}
        try:
            if evaluate(expression, values) != reference(values):
                return False
        except (KeyError, ValueError, AttributeError, IndexError):
            return False
    return True


# CELL MODELS
# Each clock net carries a tick: 1 in a step where it rises. A flop loads D in a step where its
# CLK ticks, a clock gate passes the tick where ENA or SE is 1 (the value its latch holds at the
# rising edge), and every step is one cycle of a single global clock.
MODEL_PORTS = {
    "flop": ["CLK", "D", "QN"],
    "scan_flop": ["CLK", "D", "SE", "SI", "QN"],
    "set_reset_flop": ["CLK", "D", "RESETN", "SETN", "QN"],
    "clock_gate": ["CLK", "ENA", "SE", "GCLK"],
    "latch": ["CLK", "D", "Q"],
}
MODEL_BODIES = {
    "flop": "  always @($global_clock) if (CLK) q <= D;\n  assign QN = ~q;\n",
    "scan_flop": "  always @($global_clock) if (CLK) q <= SE ? SI : D;\n  assign QN = ~q;\n",
    "set_reset_flop": ("  always @($global_clock) q <= !SETN ? 1'b1 : !RESETN ? 1'b0 : CLK ? D : q;\n"
                       "  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : ~q;\n"),
    "clock_gate": "  assign GCLK = CLK & (ENA | SE);\n",
    "latch": "  assign Q = $anyseq;\n",
}
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def classify(cell):
    pins = {pin["args"][0]: pin["attrs"] for pin in subgroups(cell, "pin")}
    inputs = sorted(name for name, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(name for name, attrs in pins.items() if attrs.get("direction") == "output")
    flops, latches, tables = subgroups(cell, "ff"), subgroups(cell, "latch"), subgroups(cell, "statetable")
    if len(flops) == 1 and not latches and outputs == ["QN"]:
        state = flops[0]["args"][0]
        attrs = flops[0]["attrs"]
        if attrs.get("clocked_on") != "CLK" or pins["QN"].get("function") != state:
            return None
        next_state = attrs.get("next_state", "")
        if inputs == ["CLK", "D"] and "clear" not in attrs and "preset" not in attrs:
            return "flop" if same_function(next_state, lambda v: not v["D"], ["D"]) else None
        if inputs == ["CLK", "D", "SE", "SI"] and "clear" not in attrs and "preset" not in attrs:
            matches = same_function(next_state, lambda v: not (v["SI"] if v["SE"] else v["D"]), ["D", "SE", "SI"])
            return "scan_flop" if matches else None
        if inputs == ["CLK", "D", "RESETN", "SETN"]:
            # The state is QN, so clear sets the register and preset resets it; with both low QN is 0.
            checks = (same_function(next_state, lambda v: not v["D"], ["D"]),
                      same_function(attrs.get("clear", "0"), lambda v: not v["SETN"], ["SETN"]),
                      same_function(attrs.get("preset", "0"), lambda v: not v["RESETN"], ["RESETN"]),
                      attrs.get("clear_preset_var1") == "L")
            return "set_reset_flop" if all(checks) else None
        return None
    if len(latches) == 1 and not flops and inputs == ["CLK", "D"] and outputs == ["Q"]:
        return "latch"
    if (len(tables) == 1 and cell["attrs"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol"
            and inputs == ["CLK", "ENA", "SE"] and outputs == ["GCLK"]):
        table = " ".join(tables[0]["attrs"].get("table", "").replace(",", " , ").split())
        if (tables[0]["args"] == ["CLK ENA SE", "IQ"] and table == ICG_TABLE
                and pins["GCLK"].get("state_function", "").replace(" ", "") == "CLK&IQ"):
            return "clock_gate"
    return None


def library_files(group, vt):
    found = sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*")))
    if not found:
        fail(f"no SS library for {group} {vt}VT in {args.lib_dir}")
    return found[0]


combinational_libs = [library_files(group, vt) for vt in ("L", "R", "SL")
                      for group in ("AO", "INVBUF", "OA", "SIMPLE")]
macro_libs = [os.path.join(args.lib_dir, f"{macro}.lib") for macro in macros]
kinds = {}
models = []
for vt in ("L", "R", "SL"):
    for cell in subgroups(subgroups(parse_liberty(read_text(library_files("SEQ", vt))), "library")[0], "cell"):
        kind = classify(cell)
        if kind is None:
            continue
        name = cell["args"][0]
        kinds[name] = kind
        ports = MODEL_PORTS[kind]
        declarations = "".join(f"  {'output' if port in ('QN', 'Q', 'GCLK') else 'input'} {port};\n"
                               for port in ports)
        state = "  reg q;\n" if "flop" in kind else ""
        models.append(f"module {name} ({', '.join(ports)});\n{declarations}{state}{MODEL_BODIES[kind]}endmodule\n")
if not kinds:
    fail("no sequential cell of the libraries matched a model")
model_file = os.path.join(args.work, "sequential_models.v")
with open(model_file, "w") as handle:
    handle.write("\n".join(models))

macro_clock_pins = {}
for macro, path in zip(macros, macro_libs):
    cells = subgroups(subgroups(parse_liberty(read_text(path)), "library")[0], "cell")
    macro_clock_pins[macro] = {pin["args"][0] for cell in cells for pin in subgroups(cell, "pin")
                               if pin["attrs"].get("clock") == "true"}
    if not macro_clock_pins[macro]:
        fail(f"{path} names no clock pin")


# READ AND CUT
# Both netlists are read with the same models. The macros are turned into ports named after the
# instance and pin, so that their outputs become shared inputs and their inputs compared outputs.
def yosys(name, script):
    script_file = os.path.join(args.work, f"{name}.ys")
    log_file = os.path.join(args.work, f"{name}.log")
    with open(script_file, "w") as handle:
        handle.write(script)
    remaining = args.budget - (time.time() - started)
    try:
        status = subprocess.run(["yosys", "-q", "-l", log_file, "-s", script_file], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=max(remaining, 1)).returncode
    except subprocess.TimeoutExpired:
        return f"{name}: no result within the budget of {args.budget} s"
    if status != 0:
        errors = [line for line in read_text(log_file).splitlines() if "ERROR" in line]
        return f"{name}: exit {status}: {errors[-1] if errors else 'see ' + log_file}"
    return None


def read_and_cut(side, netlist):
    top = args.top
    macro_cells = " ".join(f"{top}/t:{macro}" for macro in macros)
    held = " ".join(f"{top}/w:{port}" for port in args.held_low.split())
    ignored = " ".join(f"{top}/w:{port}" for port in args.ignored_outputs.split())
    lines = [f"read_liberty {path}" for path in combinational_libs]
    lines += [f"read_verilog -formal {model_file}"]
    lines += [f"read_liberty -lib {path}" for path in macro_libs]
    lines += [f"read_verilog {netlist}",
              f"hierarchy -check -top {top}",
              "proc",
              f"write_json {os.path.join(args.work, side + '.json')}",
              f"delete -port {held} {ignored}",
              f"cd {top}"]
    lines += [f"connect -set {port} 1'b0" for port in args.held_low.split()]
    base = os.path.join(args.work, side)
    lines += ["cd ..",
              "flatten",
              f"expose -evert {macro_cells}",
              "opt_clean",
              "setundef -init -zero",
              "techmap",
              "aigmap",
              f"write_aiger -zinit -map {base}.map {base}.aig"]
    return yosys(side, "\n".join(lines) + "\n")


with ThreadPoolExecutor(max_workers=2) as pool:
    results = list(pool.map(read_and_cut, ("synthesized", "final"), (args.synthesized, args.final)))
for result in results:
    if result:
        fail(result)


# CLOCK NETWORK
# The tick model holds only where clocks reach clock pins through buffers and clock gates alone,
# and every clock pin is reached so. An inverter would turn a rising edge into a falling one.
def check_clocks(side):
    with open(os.path.join(args.work, side + ".json")) as handle:
        design = json.load(handle)["modules"]
    module = design[args.top]
    buffers = set()
    for name, body in design.items():
        ports = body.get("ports", {})
        directions = sorted(port["direction"] for port in ports.values())
        if body.get("cells") or directions != ["input", "output"]:
            continue
        bits = {port["direction"]: port["bits"] for port in ports.values()}
        if bits["input"] == bits["output"]:
            buffers.add(name)

    sinks = {}
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                sinks.setdefault(bit, []).append(("port", port_name, port_name))
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output":
                for bit in bits:
                    sinks.setdefault(bit, []).append((cell["type"], cell_name, pin))

    def is_clock_pin(cell_type, pin):
        if cell_type in kinds:
            return pin == "CLK"
        return pin in macro_clock_pins.get(cell_type, ())

    root_of = {}
    problems = []
    counts = {"flops": {}, "gated": 0, "gates": 0, "latches": 0}
    queue = []
    for clock in clocks:
        if clock not in module["ports"]:
            problems.append(f"no clock port {clock}")
            continue
        for bit in module["ports"][clock]["bits"]:
            root_of[bit] = (clock, False)
            queue.append(bit)
    reached = set()
    while queue:
        bit = queue.pop()
        clock, gated = root_of[bit]
        for cell_type, cell_name, pin in sinks.get(bit, []):
            cell = module["cells"].get(cell_name)
            if cell_type in buffers:
                forward = [(output, gated) for output in cell["connections"]["Y"]]
            elif kinds.get(cell_type) == "clock_gate" and pin == "CLK":
                forward = [(output, True) for output in cell["connections"]["GCLK"]]
                counts["gates"] += 1
                reached.add((cell_name, pin))
            elif is_clock_pin(cell_type, pin):
                reached.add((cell_name, pin))
                kind = kinds.get(cell_type, "macro")
                if kind.endswith("flop"):
                    counts["flops"][clock] = counts["flops"].get(clock, 0) + 1
                    counts["gated"] += gated
                elif kind == "latch":
                    counts["latches"] += 1
                continue
            else:
                problems.append(f"clock {clock} reaches pin {pin} of {cell_name} ({cell_type})")
                continue
            for output, output_gated in forward:
                if output in root_of:
                    problems.append(f"the clock net driven by {cell_name} is reached twice")
                    continue
                root_of[output] = (clock, output_gated)
                queue.append(output)

    for cell_name, cell in module["cells"].items():
        for pin in cell["connections"]:
            if is_clock_pin(cell["type"], pin) and (cell_name, pin) not in reached:
                problems.append(f"clock pin {pin} of {cell_name} ({cell['type']}) is not driven from "
                                f"{' or '.join(clocks)} through buffers and clock gates")
    registers = {name for name, cell in module["cells"].items() if kinds.get(cell["type"], "").endswith("flop")}
    macro_bits = sum(len(bits) for cell in module["cells"].values() if cell["type"] in macros
                     for bits in cell["connections"].values())
    for problem in problems[:10]:
        print(f"{side}: {problem}")
    if problems:
        fail(f"{len(problems)} clock network faults in the {side} netlist")
    domains = ", ".join(f"{count} on {clock}" for clock, count in sorted(counts["flops"].items()))
    print(f"{side}: {len(registers)} registers ({domains}, {counts['gated']} behind {counts['gates']} clock "
          f"gates), {counts['latches']} latches cut, {macro_bits} macro pins cut")

    # SPARE CELLS
    # A cell named as a spare counts as one only while its outputs reach nothing, or reach scan
    # inputs and scan outputs through buffers and inverters. Such a flop has no partner.
    def reached_by(cell_name):
        cell = module["cells"][cell_name]
        directions = cell.get("port_directions", {})
        frontier = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                    for bit in bits]
        seen = set()
        found = []
        while frontier:
            bit = frontier.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            for cell_type, sink_name, pin in sinks.get(bit, []):
                if cell_type == "port":
                    found.append((cell_type, sink_name, pin))
                elif re.match(r"(BUF|HB|INV|CKINV)", cell_type):
                    frontier.extend(module["cells"][sink_name]["connections"].get("Y", []))
                else:
                    found.append((cell_type, sink_name, pin))
        return found

    spares = {"flops": set(), "gates": 0, "misused": {}}
    scan_ports = args.ignored_outputs.split()
    for cell_name in module["cells"]:
        if not cell_name.startswith(args.spare_prefix):
            continue
        loads = reached_by(cell_name)
        if cell_name not in registers:
            spares["gates"] += not loads
            continue
        stray = [f"{pin} of {sink}" for cell_type, sink, pin in loads
                 if not (cell_type == "port" and pin in scan_ports)
                 and not (kinds.get(cell_type) == "scan_flop" and pin == "SI")]
        if stray:
            spares["misused"][cell_name] = stray[0]
        else:
            spares["flops"].add(cell_name)
    if spares["flops"] or spares["gates"] or spares["misused"]:
        print(f"{side}: {len(spares['flops'])} spare flops on scan paths only, {spares['gates']} spare gates "
              f"with open outputs, {len(spares['misused'])} cells named as spares in use")
    return registers, macro_bits, spares


registers = {}
macro_bits = {}
spares = {}
for side in ("synthesized", "final"):
    registers[side], macro_bits[side], spares[side] = check_clocks(side)
if macro_bits["synthesized"] != macro_bits["final"]:
    fail(f"the macros have {macro_bits['synthesized']} pins in the synthesized netlist and "
         f"{macro_bits['final']} in the final one")


# AIGER
def read_aiger(side):
    path = os.path.join(args.work, side + ".aig")
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.index(b"\n")
    header = data[:end].split()
    if len(header) != 6 or header[0] != b"aig":
        fail(f"{path} has no plain AIGER header")
    _, inputs, latches, outputs, ands = (int(field) for field in header[1:])
    position = end + 1
    lines = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        lines.append(data[position:end].split())
        position = end + 1
    if any(len(fields) > 1 and fields[1] != b"0" for fields in lines[:latches]):
        fail(f"{path} has a register that does not start at zero")

    def number():
        nonlocal position
        value = shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    gates = []
    for index in range(ands):
        left = 2 * (inputs + latches + 1 + index) - number()
        gates.append((left, left - number()))
    names = {"input": {}, "output": {}, "latch": {}}
    for line in read_text(os.path.join(args.work, side + ".map")).splitlines():
        kind, index, bit, name = line.split(maxsplit=3)
        if kind in names:
            names[kind].setdefault(int(index), []).append((name, int(bit)))
    return {"inputs": inputs, "latches": [int(fields[0]) for fields in lines[:latches]],
            "outputs": [int(fields[0]) for fields in lines[latches:]], "ands": gates, "names": names}


aigers = {side: read_aiger(side) for side in ("synthesized", "final")}


# REGISTER CORRESPONDENCE
# Registers pair up by instance name, and a copy made for placement joins its original (the name
# with the _lane<N> or _other suffix taken off). All pairs start at zero, so the designs are equal
# if, in any state where every pair holds one value, the next states of each pair and the outputs
# are equal. That is one combinational miter, which ABC proves or refutes.
def register_of(side, index):
    found = {name[:-2] for name, _ in aigers[side]["names"]["latch"].get(index, [])
             if name.endswith(".q") and name[:-2] in registers[side]}
    if len(found) != 1:
        fail(f"register {index} of the {side} AIGER has {len(found)} register names")
    return found.pop()


def class_of(side, name):
    if side == "synthesized" or name in registers["synthesized"]:
        return name
    original = re.sub(r"_(lane\d+|other)$", "", name)
    if original != name and (original in registers["synthesized"] or original in registers["final"]):
        return original
    return name


variables = 0
gates = []


def new_variable():
    global variables
    variables += 1
    return 2 * variables


shared_inputs = {}
for side in ("synthesized", "final"):
    for index in range(aigers[side]["inputs"]):
        for name in aigers[side]["names"]["input"].get(index, []):
            shared_inputs.setdefault(name, set()).add(side)
one_sided = sorted(f"{name}[{bit}] in {sides.pop()} only" for (name, bit), sides in shared_inputs.items()
                   if len(sides) == 1)
if one_sided:
    fail(f"{len(one_sided)} input bits are in one netlist only, such as {one_sided[0]}")
shared_inputs = {name: new_variable() for name in sorted(shared_inputs)}

members = {}
for side in ("synthesized", "final"):
    for index in range(len(aigers[side]["latches"])):
        members.setdefault(class_of(side, register_of(side, index)), []).append((side, index))
class_literal = {name: new_variable() for name in sorted(members)}

private_inputs = {side: {index: new_variable() for index in range(aigers[side]["inputs"])
                         if index not in aigers[side]["names"]["input"]} for side in ("synthesized", "final")}
input_count = variables


def copy_gates(side):
    aiger = aigers[side]
    mapping = [0] * (aiger["inputs"] + len(aiger["latches"]) + len(aiger["ands"]) + 1)
    for index in range(aiger["inputs"]):
        names = aiger["names"]["input"].get(index)
        mapping[index + 1] = shared_inputs[names[0]] if names else private_inputs[side][index]
    for index in range(len(aiger["latches"])):
        mapping[aiger["inputs"] + 1 + index] = class_literal[class_of(side, register_of(side, index))]
    first_and = aiger["inputs"] + len(aiger["latches"]) + 1

    def translate(value):
        return mapping[value >> 1] ^ (value & 1)

    for index, (left, right) in enumerate(aiger["ands"]):
        output = new_variable()
        gates.append((output, translate(left), translate(right)))
        mapping[first_and + index] = output
    return translate


literal = {side: copy_gates(side) for side in ("synthesized", "final")}


def and_gate(left, right):
    output = new_variable()
    gates.append((output, left, right))
    return output


def xor_gate(left, right):
    return and_gate(and_gate(left, right ^ 1) ^ 1, and_gate(left ^ 1, right) ^ 1) ^ 1


checks = []
outputs = {side: {name: aigers[side]["outputs"][index]
                  for index, names in aigers[side]["names"]["output"].items() for name in names}
           for side in ("synthesized", "final")}
if set(outputs["synthesized"]) != set(outputs["final"]):
    difference = sorted(set(outputs["synthesized"]) ^ set(outputs["final"]))
    fail(f"{len(difference)} output bits are in one netlist only, such as "
         f"{difference[0][0]}[{difference[0][1]}]")
for name, bit in sorted(outputs["synthesized"]):
    synthesized = literal["synthesized"](outputs["synthesized"][name, bit])
    checks.append((f"output {name}[{bit}]", xor_gate(synthesized, literal["final"](outputs["final"][name, bit]))))
clones = 0
for name, group in sorted(members.items()):
    if sum(side == "synthesized" for side, _ in group) > 1:
        fail(f"register {name} is in the synthesized netlist more than once")
    reference = group[0]
    next_state = literal[reference[0]](aigers[reference[0]]["latches"][reference[1]])
    for side, index in group[1:]:
        other = literal[side](aigers[side]["latches"][index])
        checks.append((f"register {register_of(side, index)}", xor_gate(next_state, other)))
        clones += register_of(side, index) != name
pairs = sum(len(group) == 2 and group[0][0] == "synthesized" for group in members.values())
alone = sorted(register_of(*group[0]) for group in members.values() if len(group) == 1)

# Only spare flops of the final netlist may stand without a partner.
unmatched = [(group[0][0], register_of(*group[0])) for group in members.values() if len(group) == 1
             and not (group[0][0] == "final" and register_of(*group[0]) in spares["final"]["flops"])]
for side, name in unmatched[:10]:
    misuse = spares[side]["misused"].get(name)
    print(f"{side} only: register {name}" + (f", named as a spare but it drives {misuse}" if misuse else ""))
if unmatched:
    fail(f"{len(unmatched)} registers have no partner and are no spare flop")
if not checks:
    fail("nothing to compare")

layer = [check for _, check in checks]
while len(layer) > 1:
    layer = [and_gate(layer[index] ^ 1, layer[index + 1] ^ 1) ^ 1 if index + 1 < len(layer) else layer[index]
             for index in range(0, len(layer), 2)]
miter_file = os.path.join(args.work, "induction.aig")
with open(miter_file, "wb") as handle:
    encoded = bytearray(f"aig {variables} {input_count} 0 1 {len(gates)}\n{layer[0]}\n".encode())
    for output, left, right in gates:
        left, right = max(left, right), min(left, right)
        for delta in (output - left, left - right):
            while delta > 0x7F:
                encoded.append(delta & 0x7F | 0x80)
                delta >>= 7
            encoded.append(delta)
    handle.write(encoded)
print(f"miter: {len(outputs['synthesized'])} output bits, {pairs} register pairs, {clones} copies on their "
      f"originals, {len(alone)} registers in one netlist only (spare flops), {len(gates)} gates")


# PROOF
remaining = args.budget - (time.time() - started)
abc_log = os.path.join(args.work, "abc.log")
try:
    with open(abc_log, "w") as log:
        status = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter_file}; print_stats; &get; &cec -m"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=max(remaining, 1)).returncode
except subprocess.TimeoutExpired:
    fail(f"no proof within the budget of {args.budget} s ({abc_log})")
verdicts = [line.strip() for line in read_text(abc_log).splitlines() if line.startswith("Networks are")]
for line in verdicts:
    print(f"abc: {line}")
refuted = any("NOT EQUIVALENT" in line for line in verdicts)
if status != 0 or refuted or not verdicts or not verdicts[-1].startswith("Networks are equivalent"):
    # Random states that hold every pair equal name some of the signals that differ.
    width = 256
    ones = (1 << width) - 1
    values = [0] * (variables + 1)
    for variable in range(1, input_count + 1):
        values[variable] = random.getrandbits(width)
    for output, left, right in gates:
        values[output >> 1] = ((values[left >> 1] ^ -(left & 1) & ones)
                               & (values[right >> 1] ^ -(right & 1) & ones))
    differing = [label for label, check in checks if values[check >> 1] ^ -(check & 1) & ones]
    for label in differing[:10]:
        print(f"differs: {label}")
    fail(f"no proof (exit {status}), see {abc_log}")
print(f"layout-equiv: synthesized {len(registers['synthesized'])} registers, final {len(registers['final'])} "
      f"registers, {macro_bits['synthesized']} macro pins cut, {time.time() - started:.0f} s, EQUIVALENT")
