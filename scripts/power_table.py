#!/usr/bin/env python3
# ===========================================================================
# power_table.py   Where the power goes at the workload, from a sign-off
#                  power run, and a revision's against its base
# ===========================================================================

# Reads the sign-off's output folder of a level: report.json (the power
# groups), power/instances.tsv (each instance's power) and
# activity/activity.tcl (each pin's toggle rate and share of time at 1 in
# the workload run). Writes, as reStructuredText:
#
# - the power groups;
# - the instance powers summed by unit and by kind of cell;
# - each macro clock pin, its power and the cycles in which its macro is
#   accessed (ce_in, wen_in or ren_in high);
# - the registers summed by unit and rank, from their names;
# - the candidates for enables: register groups whose clock runs in every
#   cycle while they hold their value in most cycles.
#
# Given a second folder (a revision of the same workload), every table
# sets the revision beside the base, with the difference.
#
# Anything that does not parse, or a missing file or figure, ends the
# script with exit status 1 and a FAIL line: no table is written then.

import json
import math
import re
import sys
from collections import defaultdict

GROUPS = ["power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
          "clock_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
MACROS = {"fakeram_256x64": ("clk",), "fakeregfile_64x64": ("wclk", "rclk")}
ACCESS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
HOLD_SHARE = 0.5          # a candidate holds its value in at least half the cycles
CANDIDATE_MW = 0.02       # and draws at least this much


def fail(text):
    print(f"FAIL  power_table  {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")


def read_level(folder):
    """Figures, instances and activity of one sign-off power run."""
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
    figures = report.get("figures", {})
    for name in GROUPS + ["workload_ns"]:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{folder}/report.json has no figure {name}")

    instances = {}
    try:
        lines = open(f"{folder}/power/instances.tsv").read().splitlines()
    except OSError as error:
        fail(f"{folder}/power/instances.tsv: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{folder}/power/instances.tsv has no header of the expected columns")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
        except ValueError:
            fail(f"{folder}/power/instances.tsv line {number} does not parse: {line[:80]}")
    if not instances:
        fail(f"{folder}/power/instances.tsv lists no instance")

    activity = {}
    clock_rate = None
    try:
        handle = open(f"{folder}/activity/activity.tcl")
    except OSError as error:
        fail(f"{folder}/activity/activity.tcl: {error}")
    ended = False
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if not line:
            continue
        if line.startswith("foreach {objects setter}"):
            ended = True
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{folder}/activity/activity.tcl line {number} does not parse: {line[:80]}")
        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not ended:
        fail(f"{folder}/activity/activity.tcl ends before the loop that applies the activity")
    if "clk" not in activity:
        fail(f"{folder}/activity/activity.tcl has no activity of the port clk")
    clock_rate = activity["clk"][0] / 2.0
    cycles = round(figures["workload_ns"] * 1e-9 * clock_rate)
    return {"folder": folder, "figures": figures, "instances": instances, "activity": activity,
            "clock_rate": clock_rate, "cycles": cycles}


def kind(cell):
    if cell in MACROS:
        return "macro"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "filler"
    return "other cell"


def unit(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def register_group(name):
    """unit, register and rank of a flip-flop's instance name"""
    base = re.sub(r"\$_?DFF\w*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    leaf = base.rsplit(".", 1)[-1]
    rank = re.search(r"(?:rank|_in|_q|stage)(\d+)$|(\d+)$", leaf)
    rank = next((value for value in rank.groups() if value), "-") if rank else "-"
    return unit(name), base, rank


def mw(watts):
    return watts * 1e3


def table(title, header, rows):
    """A simple reStructuredText table"""
    text = [title, "-" * len(title), ""]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text.append(rule)
    text.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text.append("")
    return text


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def pair(levels, values, digits=3):
    """A figure of each level and, for two, the difference"""
    cells = [fmt(value, digits) for value in values]
    if len(levels) == 2:
        cells.append(f"{values[1] - values[0]:+.{digits}f}")
    return cells


def sums_by(level, key):
    totals = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in level["instances"].items():
        group = key(name, cell)
        if group is not None:
            totals[group] += total
    return totals


def macro_pins(level):
    """Each macro clock pin: macro, pin, its toggles per cycle and its macro's accessed cycles"""
    pins = []
    for name, (cell, *_) in sorted(level["instances"].items()):
        if cell not in MACROS:
            continue
        for pin in MACROS[cell]:
            clock = level["activity"].get(f"{name}.{pin}")
            access = level["activity"].get(f"{name}.{ACCESS[pin]}")
            if clock is None or access is None:
                fail(f"{level['folder']}: no activity of {name}.{pin} or {name}.{ACCESS[pin]}")
            edges = clock[0] / 2.0 / level["clock_rate"] * level["cycles"]
            accessed = access[1] * level["cycles"]
            pins.append((name, pin, round(edges), round(accessed)))
    if len(pins) != 22:
        fail(f"{level['folder']}: found {len(pins)} macro clock pins, expected 22")
    return pins


def registers(level):
    """Register groups: bits, mW, clock edges and value changes per cycle"""
    groups = defaultdict(lambda: {"bits": 0, "w": 0.0, "clock": 0.0, "change": 0.0})
    for name, (cell, internal, switching, leakage, total) in level["instances"].items():
        if kind(cell) != "register":
            continue
        clock = level["activity"].get(f"{name}.CLK")
        output = level["activity"].get(f"{name}.QN", level["activity"].get(f"{name}.Q"))
        if clock is None or output is None:
            fail(f"{level['folder']}: no activity of the clock or output pin of {name}")
        group = groups[register_group(name)]
        group["bits"] += 1
        group["w"] += total
        group["clock"] += clock[0] / 2.0 / level["clock_rate"]
        group["change"] += output[0] / level["clock_rate"]
    return groups


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: power_table.py BASE_SIGNOFF_DIR [REVISION_SIGNOFF_DIR]")
    levels = [read_level(folder) for folder in sys.argv[1:]]
    names = ["base"] + (["revision", "difference"] if len(levels) == 2 else [])
    if len(levels) == 2 and levels[0]["cycles"] != levels[1]["cycles"]:
        fail(f"the two runs differ in length: {levels[0]['cycles']} and {levels[1]['cycles']} cycles")
    out = [f"Workload: {levels[0]['cycles']} cycles of clk at {levels[0]['clock_rate'] / 1e9:.3f} GHz", ""]

    out += table("Power groups (mW)", ["group"] + names,
                 [[group.replace("_mw", "")] + pair(levels, [level["figures"][group] for level in levels])
                  for group in GROUPS])

    by_unit = [sums_by(level, lambda name, cell: (unit(name), kind(cell))) for level in levels]
    keys = sorted(set().union(*[totals.keys() for totals in by_unit]))
    rows = []
    for key in keys:
        if key[1] == "filler" and all(totals.get(key, 0.0) == 0.0 for totals in by_unit):
            continue
        rows.append([key[0], key[1]] + pair(levels, [mw(totals.get(key, 0.0)) for totals in by_unit]))
    rows.append(["all", "all"] + pair(levels, [mw(sum(totals.values())) for totals in by_unit]))
    out += table("Instance power by unit and kind of cell (mW, Liberty power, without the macro figures)",
                 ["unit", "kind"] + names, rows)

    pins = [macro_pins(level) for level in levels]
    rows = []
    for index, (name, pin, edges, accessed) in enumerate(pins[0]):
        row = [name.replace(".u_macro", ""), pin, str(accessed), str(edges)]
        if len(levels) == 2:
            other = pins[1][index]
            if other[:2] != (name, pin):
                fail(f"macro clock pins differ between the runs: {name}.{pin} and {other[0]}.{other[1]}")
            row += [str(other[3]), str(other[3] - edges)]
        rows.append(row)
    out += table("Macro clock pins: accessed cycles and clock edges in the workload",
                 ["macro", "pin", "accessed"] + ["edges " + name for name in names], rows)

    groups = [registers(level) for level in levels]
    by_rank = [defaultdict(float) for _ in levels]
    for totals, level_groups in zip(by_rank, groups):
        for (unit_name, base, rank), group in level_groups.items():
            totals[(unit_name, rank)] += group["w"]
    keys = sorted(set().union(*[totals.keys() for totals in by_rank]),
                  key=lambda key: (key[0], int(key[1]) if key[1].isdigit() else -1))
    out += table("Registers by unit and rank (mW; rank as the register's name gives it, - where it gives none)",
                 ["unit", "rank"] + names,
                 [[key[0], key[1]] + pair(levels, [mw(totals.get(key, 0.0)) for totals in by_rank])
                  for key in keys])

    rows = []
    candidates = []
    for key, group in groups[0].items():
        bits = group["bits"]
        clocked = group["clock"] / bits
        held = 1.0 - group["change"] / bits
        if clocked >= 0.99 and held >= HOLD_SHARE and mw(group["w"]) >= CANDIDATE_MW:
            candidates.append((mw(group["w"]) * held, key, group, clocked, held))
    candidates.sort(key=lambda entry: -entry[0])
    for weight, (unit_name, base, rank), group, clocked, held in candidates:
        row = [base, rank, str(group["bits"]), fmt(mw(group["w"])), f"{100 * held:.1f}", fmt(weight)]
        if len(levels) == 2:
            other = groups[1].get((unit_name, base, rank))
            row.append(fmt(mw(other["w"])) if other else "gone")
        rows.append(row)
    out += table("Candidates for enables: registers clocked in every cycle that hold their value in at least "
                 f"{int(100 * HOLD_SHARE)}% of the cycles, at least {CANDIDATE_MW} mW (base run)",
                 ["register", "rank", "bits", "mW", "held %", "mW x held"] +
                 (["mW revision"] if len(levels) == 2 else []), rows)
    print("\n".join(out))


main()
