#!/usr/bin/env python3
# ===========================================================================
# grade_sources_check.py   Speed grade sources held to the base's
# ===========================================================================

"""Usage: grade_sources_check.py DESIGN BASE_DESIGN SDC BASE_SDC PERIOD_PS

The grade's design description must equal the base's but for the period
of clk and the flow's settings and constraints, and its functional
constraints must equal the base's but for the banner and the period."""

import json
import re
import sys


def fail(text):
    print(f"FAIL  grade_sources  {text}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


if len(sys.argv) != 6:
    fail(__doc__.splitlines()[0])
design_path, base_path, sdc_path, base_sdc_path, period = sys.argv[1:]
period_ns = float(period) / 1000

# Design description
design, base = load(design_path), load(base_path)
clock = [entry for entry in design.get("clocks", []) if entry.get("port") == "clk"]
if len(clock) != 1 or clock[0].get("period_ns") != period_ns or clock[0].get("target_ns") != period_ns:
    fail(f"{design_path}: clk is not at {period_ns} ns")
for entry in design["clocks"]:
    if entry.get("port") == "clk":
        entry["period_ns"], entry["target_ns"] = None, None
for entry in base.get("clocks", []):
    if entry.get("port") == "clk":
        entry["period_ns"], entry["target_ns"] = None, None
design.pop("flow", None)
base.pop("flow", None)
differing = sorted(key for key in set(design) | set(base) if design.get(key) != base.get(key))
if differing:
    fail(f"{design_path} differs from {base_path} in {', '.join(differing)}")

# Functional constraints
found, expected = lines(sdc_path), lines(base_sdc_path)
if len(found) != len(expected):
    fail(f"{sdc_path} has {len(found)} lines, {base_sdc_path} {len(expected)}")
periods = 0
for number, (line, base_line) in enumerate(zip(found, expected), 1):
    if line == base_line or number == 2:
        continue
    clock_line = re.fullmatch(r"create_clock -name clk -period (\S+) \[get_ports clk\]", line)
    if clock_line and re.fullmatch(r"create_clock -name clk -period \S+ \[get_ports clk\]", base_line):
        if float(clock_line.group(1)) != float(period):
            fail(f"{sdc_path}:{number}: clk period {clock_line.group(1)}, expected {period}")
        periods += 1
        continue
    fail(f"{sdc_path}:{number} differs from {base_sdc_path}: {line.strip()}")
if periods != 1:
    fail(f"{sdc_path}: {periods} clk periods found, expected 1")

print(f"PASS  grade_sources  {design_path} and {sdc_path} differ from the base's only in the period, {period} ps")
