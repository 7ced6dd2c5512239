#!/usr/bin/env python3
# ===========================================================================
# check_port_budgets.py   Budgeted ports timed in their modes
# ===========================================================================

"""Fail where a port that the sign-off configuration budgets in a mode is
held by case analysis in that mode, or lacks a -max or -min delay there.

The sign-off passes such a port without a word, because it judges the
budget of timed ports only. The constraints are read as the sign-off read
them, from the sdc and port rows of its tables (timing/MODE/CORNER/sta.tsv).
"""

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path


class Refused(Exception):
    pass


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

def read_config(path, seen=None):
    seen = seen or set()
    path = Path(path)
    if path in seen:
        raise Refused(f"{path} includes itself")
    seen.add(path)
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Refused(f"cannot read {path}: {error}")

    entries = list(config.get("timing", {}).get("port", []))
    modes = [mode["name"] for mode in config.get("mode", [])]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_entries, more_modes = read_config(name, seen)
        entries += more_entries
        modes += more_modes
    return entries, modes


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def read_table(path):
    ports = {}
    held = {}
    delays = {"input": {}, "output": {}}
    ended = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                raise Refused(f"{path}:{number}: unparsed port row")
            ports[fields[1]] = fields[2]
        elif fields[0] == "sdc" and len(fields) > 1:
            named = [name for field in fields[2:] if field.startswith("ports:")
                     for name in field[len("ports:"):].split()]
            if fields[1] == "set_case_analysis":
                for name in named:
                    held[name] = fields[2]
            elif fields[1] in ("set_input_delay", "set_output_delay"):
                if not named:
                    raise Refused(f"{path}:{number}: {fields[1]} names no port")
                kind = "input" if fields[1] == "set_input_delay" else "output"
                bounds = {"-min", "-max"} & set(fields)
                for name in named:
                    delays[kind].setdefault(name, set()).update(bounds or {"-min", "-max"})
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Refused(f"{path} has no end row")
    if not ports:
        raise Refused(f"{path} has no port rows")
    return ports, held, delays


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(config_path, timing, corners):
    entries, modes = read_config(config_path)
    budgeted = [entry for entry in entries if "input_ns" in entry or "output_ns" in entry]
    if not budgeted:
        raise Refused(f"{config_path} budgets no port")

    faults = []
    counted = 0
    for mode in modes:
        for corner in corners:
            ports, held, delays = read_table(Path(timing) / mode / corner / "sta.tsv")
            for entry in budgeted:
                if mode not in entry.get("modes", modes):
                    continue
                for kind in ("input", "output"):
                    if f"{kind}_ns" not in entry:
                        continue
                    names = [name for name, direction in ports.items()
                             if direction == kind and fnmatch.fnmatchcase(name, entry["name"])]
                    if not names:
                        faults.append(f"{mode} {corner}: {entry['name']} matches no {kind} port")
                    for name in names:
                        counted += 1
                        if name in held:
                            faults.append(f"{mode} {corner}: {name} has an {kind} budget but is held at "
                                          f"{held[name]} by case analysis")
                        missing = {"-max", "-min"} - delays[kind].get(name, set())
                        if missing:
                            faults.append(f"{mode} {corner}: {name} has no {kind} delay "
                                          f"{' or '.join(sorted(missing))}")
    return faults, counted, modes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--corners", default="SS,TT,FF")
    options = parser.parse_args()

    try:
        faults, counted, modes = check(options.config, options.timing, options.corners.split(","))
    except Refused as error:
        print(f"FAIL  port_budgets  {error}")
        return 1
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  port_budgets  {len(faults)} faults in {counted} budgeted port checks")
        return 1
    print(f"PASS  port_budgets  {counted} budgeted port checks in {len(modes)} modes, "
          f"none held by case analysis, each with -max and -min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
