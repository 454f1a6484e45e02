#!/usr/bin/env python3
"""Holds a sign-off run's clk insertion delay at SS to a reference within a tolerance.

Usage: check_insertion.py REPORT_JSON REFERENCE_PS TOLERANCE_PS PENDING

The insertion delay is the mean clk arrival at the registers in mode func at SS, as the sign-off
run's clocks check gives it (figure clock_arrival_clk_func_SS_ns). The FF figure is printed beside it.
A miss passes as open only where the pending list names insertion_delay.
"""
import json
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
path, reference, tolerance, pending = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
try:
    listed = {line.split()[0] for line in open(pending) if line.strip()}
except OSError as error:
    print(f"insertion: FAIL, cannot read {pending}: {error.strerror}")
    sys.exit(1)
try:
    report = json.load(open(path))
    figures = report["figures"]
    slow = figures["clock_arrival_clk_func_SS_ns"] * 1000
    fast = figures["clock_arrival_clk_func_FF_ns"] * 1000
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"insertion: FAIL, no clk arrival at SS and FF in {path} ({error})")
    sys.exit(1)
change = slow - reference
line = (f"clk insertion {slow:.1f} ps at SS ({fast:.1f} ps at FF), {change:+.1f} ps against the reference "
        f"{reference:.1f} ps, tolerance {tolerance:.0f} ps")
if abs(change) > tolerance:
    if "insertion_delay" in listed:
        print(f"insertion: open, {line} (listed as insertion_delay)")
        sys.exit(0)
    print(f"insertion: FAIL, {line}")
    sys.exit(1)
if "insertion_delay" in listed:
    print(f"note: insertion_delay is listed but the delay is within the tolerance; remove the row")
print(f"insertion: ok, {line}")
