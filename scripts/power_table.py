#!/usr/bin/env python3
"""Power of a sign-off run by unit and by class.

Usage: power_table.py RUN_DIR NETLIST LIMITS OUT [--title TEXT]

RUN_DIR is a sign-off run's folder (power/instances.tsv, power/macro*.lib, activity/activity.tcl,
report.json), NETLIST the final netlist of the layout that it judged, and LIMITS the limits file
that holds [power.macro_mw]. The table is written to OUT as text.
"""
import argparse
import glob
import json
import re
import sys
import tomllib
from collections import defaultdict

UNITS = [
    (r"^g_lane\[(\d)\]\.", "lane {}"),
    (r"^u_afb_tx\.", "analysis filterbank, transmit"),
    (r"^u_afb_rx\.", "analysis filterbank, receive"),
    (r"^u_sfb\.", "synthesis filterbank"),
    (r"^u_basis\.", "basis"),
    (r"^u_recip\.", "reciprocal"),
    (r"^u_seq\.", "sequencer"),
    (r"^u_(regport|regs)\.", "register port"),
]
CLOCK_TREE = "clock tree"
TOP = "top level, scan and spares"
CLASSES = ["macro clock pins", "macro fixed", "macro data pins", "macro leakage", "clock buffers and gates",
           "registers", "data logic", "cell leakage"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|u_cg_|g_lane\[\d\]\.u_cg\.)")


def fail(message):
    print(f"power table: FAIL, {message}")
    sys.exit(1)


def unit_of_name(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_netlist(path):
    """Instances with their master and pins, from a flat structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if ");" not in text:
        fail(f"{path} is no netlist")
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip().lstrip("\\")
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def assign_units(instances):
    """Named instances by their hierarchy; the rest by the units of their loads, then of their drivers."""
    units = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        outputs[name] = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net].append(name)
            else:
                loads[net].append(name)
        if CLOCK_CELL.match(name):
            units[name] = CLOCK_TREE
        elif name.startswith(("spare_", "scan_", "FILLER", "TAP", "PHY")):
            units[name] = TOP
        else:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in instances:
                if name in units:
                    continue
                votes = defaultdict(int)
                if direction == "loads":
                    for net in outputs[name]:
                        for load in loads[net]:
                            if units.get(load) not in (None, CLOCK_TREE, TOP):
                                votes[units[load]] += 1
                else:
                    for pin, net in instances[name][1].items():
                        if pin not in OUTPUT_PINS:
                            for driver in drivers[net]:
                                if units.get(driver) not in (None, CLOCK_TREE, TOP):
                                    votes[units[driver]] += 1
                if votes:
                    units[name] = max(sorted(votes), key=lambda unit: votes[unit])
                    changed = True
    for name in instances:
        units.setdefault(name, TOP)
    return units


def clock_pin_energy(libraries):
    """Energy in pJ of one transition of each macro's clock pins, the mean of rise and fall."""
    energy = {}
    for path in libraries:
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)", text).group(1)
        for pin, block in re.findall(r"pin\s*\(\s*(\w*clk)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            rise = re.search(r"rise_power.*?values\s*\(\s*\"([^\"]+)\"", block, re.S)
            fall = re.search(r"fall_power.*?values\s*\(\s*\"([^\"]+)\"", block, re.S)
            if not rise or not fall:
                fail(f"no clock pin energy for {cell}/{pin} in {path}")
            values = [float(value) for value in rise.group(1).split(",") + fall.group(1).split(",")]
            if max(values) != min(values):
                fail(f"{cell}/{pin} energy depends on slew in {path}; the table takes a constant")
            energy[(cell, pin)] = values[0]
        if not any(key[0] == cell for key in energy):
            fail(f"no clock pin found for {cell} in {path}")
    return energy


def read_activity(path, wanted):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            if name in wanted:
                density[name] = float(match.group(2))
    return density


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("limits")
    parser.add_argument("out")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
        limits = tomllib.load(open(args.limits, "rb"))
        table_lines = open(f"{args.run}/power/instances.tsv").read().splitlines()
    except (OSError, ValueError) as error:
        fail(f"cannot read the run or the limits: {error}")
    power = report["checks"].get("power", {})
    if power.get("status") != "pass" or "power_mw" not in report["figures"]:
        fail(f"the run in {args.run} has no passed power check")
    total_mw = report["figures"]["power_mw"]
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"no [power.macro_mw] in {args.limits}")

    instances = read_netlist(args.netlist)
    units = assign_units(instances)

    libraries = sorted(glob.glob(f"{args.run}/power/macro*.lib"))
    if not libraries:
        fail(f"no macro Liberty in {args.run}/power")
    energy = clock_pin_energy(libraries)
    macro_pins = {}
    rows = []
    if not table_lines or not table_lines[0].startswith("instance\tcell\t"):
        fail(f"{args.run}/power/instances.tsv has no header")
    for line in table_lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in instances.tsv: {line}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage = (float(value) * 1000 for value in fields[2:5])
        rows.append((name, cell, internal, switching, leakage))
        for (macro, pin) in energy:
            if macro == cell:
                macro_pins[f"{name}.{pin}"] = (name, energy[(macro, pin)])
    density = read_activity(f"{args.run}/activity/activity.tcl", set(macro_pins))
    missing = sorted(set(macro_pins) - set(density))
    if missing:
        fail(f"no activity for the macro clock pins {', '.join(missing[:4])}")

    clock_pins_mw = defaultdict(float)
    for pin, (name, pj) in macro_pins.items():
        clock_pins_mw[name] += density[pin] * pj * 1e-12 * 1000

    table = defaultdict(lambda: defaultdict(float))
    unmatched = 0
    for name, cell, internal, switching, leakage in rows:
        unit = units.get(name)
        if unit is None:
            unit = unit_of_name(name) or (CLOCK_TREE if CLOCK_CELL.match(name) else TOP)
            if not PHYSICAL.match(cell):
                unmatched += 1
        if cell in macro_mw:
            pins = clock_pins_mw[name]
            if pins > internal * 1.001:
                fail(f"{name}: clock pins {pins:.4f} mW above its internal power {internal:.4f} mW")
            table[unit]["macro clock pins"] += pins
            table[unit]["macro data pins"] += internal - pins + switching
            table[unit]["macro leakage"] += leakage
            table[unit]["macro fixed"] += macro_mw[cell]
        elif cell.startswith("ICG") or (CLOCK_CELL.match(name) and re.match(r"^(BUF|INV|CKINV)", cell)):
            table[unit]["clock buffers and gates"] += internal + switching
            table[unit]["cell leakage"] += leakage
        elif SEQUENTIAL.match(cell):
            table[unit]["registers"] += internal
            table[unit]["data logic"] += switching
            table[unit]["cell leakage"] += leakage
        else:
            table[unit]["data logic"] += internal + switching
            table[unit]["cell leakage"] += leakage
    if unmatched:
        fail(f"{unmatched} of {len(rows)} instances of the power run are not in {args.netlist}")

    summed = sum(sum(row.values()) for row in table.values())
    if abs(summed - total_mw) > 0.001 * total_mw:
        fail(f"the classes add up to {summed:.3f} mW, the run's power_mw is {total_mw:.3f} mW")

    order = [f"lane {i}" for i in range(8)] + [label for _, label in UNITS[1:]] + [CLOCK_TREE, TOP]
    present = [unit for unit in order if unit in table]
    window = [item for item in power.get("items", []) if item.get("name") == "total"]
    lines = []
    if args.title:
        lines += [args.title, ""]
    lines.append(f"run {args.run}: power_mw {total_mw:.2f}, workload_ns {report['figures'].get('workload_ns', 0):.1f}")
    if window:
        lines.append(window[0]["text"])
    lines.append("")
    width = max(len(unit) for unit in present + ["total"])
    short = ["mclk", "mfix", "mdata", "mleak", "clock", "regs", "logic", "leak"]
    lines.append("BY UNIT AND CLASS (mW)")
    lines.append(" ".join(["unit".ljust(width)] + [label.rjust(7) for label in short] + ["total".rjust(8)]))
    for unit in present:
        values = [table[unit][label] for label in CLASSES]
        lines.append(" ".join([unit.ljust(width)] + [f"{value:7.2f}" for value in values] + [f"{sum(values):8.2f}"]))
    totals = [sum(table[unit][label] for unit in present) for label in CLASSES]
    lines.append(" ".join(["total".ljust(width)] + [f"{value:7.2f}" for value in totals] + [f"{sum(totals):8.2f}"]))
    lines.append("")
    lines.append("BY CLASS")
    for label, key, value in zip(CLASSES, short, totals):
        lines.append(f"{label:26s} {key:6s} {value:8.2f} mW {100 * value / total_mw:5.1f}%")
    lines.append(f"{'total':26s} {'':6s} {sum(totals):8.2f} mW")
    lines.append("")
    lines.append("macro clock pins: each clock pin's transitions in the run times its Liberty energy per transition")
    lines.append("macro fixed: [power.macro_mw] of the limits, added to each macro whatever it does")
    lines.append("registers: the internal power of flops and latches, most of it drawn at the clock pin")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
