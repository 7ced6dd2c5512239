#!/usr/bin/env python3
# ===========================================================================
# clock_advance.py   Range of clock edge advance from func views
# ===========================================================================

import argparse
import bisect
import gzip
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
REPORT_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


class Refused(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\s+|\\', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, [default])[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")

    words = []
    for token in TOKEN.findall(text):
        if token[0].isspace() or token.startswith("/*") or (token[0] == "\\" and token[-1] == "\n"):
            continue
        words.append(token)

    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(words)
    try:
        while position < count:
            word = words[position]
            if word == "}":
                if len(stack) == 1:
                    raise Refused(f"{path}: '}}' without a group")
                stack.pop()
                position += 1
            elif word == ";":
                position += 1
            elif words[position + 1] == ":":
                value = words[position + 2]
                if value in {"{", "}", "(", ")", ";", ":", ","}:
                    raise Refused(f"{path}: attribute {word} has no value")
                stack[-1].attributes.setdefault(word, []).append(value.strip('"'))
                position += 3
            elif words[position + 1] == "(":
                end = words.index(")", position + 2)
                args = [arg.strip('"') for arg in words[position + 2:end] if arg != ","]
                position = end + 1
                if position < count and words[position] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].attributes.setdefault(word, []).append(args)
            else:
                raise Refused(f"{path}: unexpected '{word}' after {len(stack) - 1} open groups")
    except (IndexError, ValueError):
        raise Refused(f"{path}: ends inside a statement")

    # A file cut short leaves its groups open.
    if len(stack) != 1:
        raise Refused(f"{path}: ends with {len(stack) - 1} groups open, in {stack[-1].kind}({', '.join(stack[-1].args)})")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Refused(f"{path}: holds {len(libraries)} library groups, not one")
    return libraries[0]


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def numbers(text, where):
    try:
        return [float(item) for item in text.split(",") if item.strip()]
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a list of numbers")


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    # Outside the axis the end segment is extended, as the timer does.
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(library, table, inputs, where):
    rows = [numbers(row, where) for row in table.attribute("values", [])]
    if not rows or not rows[0]:
        raise Refused(f"{where}: {table.kind} has no values")
    template_name = table.args[0] if table.args else "scalar"
    if template_name == "scalar":
        return rows[0][0]

    templates = [group for group in library.children("lu_table_template") if group.args == [template_name]]
    if len(templates) != 1:
        raise Refused(f"{where}: no template {template_name}")
    template = templates[0]
    variables = [template.attribute(f"variable_{k}") for k in (1, 2) if template.attribute(f"variable_{k}")]
    axes = []
    for k, variable in enumerate(variables, start=1):
        if variable not in inputs:
            raise Refused(f"{where}: table variable {variable} is not known here")
        index = table.attribute(f"index_{k}") or template.attribute(f"index_{k}")
        if not index:
            raise Refused(f"{where}: {table.kind} has no index_{k}")
        axes.append(numbers(index[0], where))

    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(line) != len(axes[0]):
            raise Refused(f"{where}: {table.kind} does not fit its index")
        return interpolate(axes[0], line, inputs[variables[0]])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Refused(f"{where}: {table.kind} does not fit its indexes")
    column = [interpolate(axes[1], row, inputs[variables[1]]) for row in rows]
    return interpolate(axes[0], column, inputs[variables[0]])


def single(group, kind, where):
    found = group.children(kind)
    if len(found) != 1:
        raise Refused(f"{where}: {len(found)} {kind} tables, not one")
    return found[0]


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

def read_constraints(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")

    patterns = {
        "uncertainty": r"^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s",
        "driver": r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\b",
        "load": r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]",
    }
    found = {}
    for name, pattern in patterns.items():
        matches = [re.match(pattern, line) for line in lines]
        matches = [match for match in matches if match]
        if len(matches) != 1:
            raise Refused(f"{path}: {len(matches)} lines match {name}, not one")
        found[name] = matches[0].groups()

    clocks = set()
    held = set()
    for line in lines:
        clock = re.match(r"^\s*create_clock\b.*\[get_ports\s+(\w+)\]", line)
        if clock:
            clocks.add(clock.group(1))
        constant = re.match(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\w+)\]", line)
        if constant:
            held.add(constant.group(1))
    if not clocks:
        raise Refused(f"{path}: no clock on a port")

    return {
        "uncertainty": float(found["uncertainty"][0]),
        "driver_cell": found["driver"][0],
        "driver_pin": found["driver"][1],
        "load": float(found["load"][0]),
        "clocks": clocks,
        "held": held,
    }


# ---------------------------------------------------------------------------
# Port driver
# ---------------------------------------------------------------------------

class Driver:
    def __init__(self, path, cell_name, pin_name):
        self.library = read_liberty(path)
        self.where = f"{path}: {cell_name}/{pin_name}"
        cells = [cell for cell in self.library.children("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise Refused(f"{path}: no cell {cell_name}")
        pins = [pin for pin in cells[0].children("pin") if pin.args == [pin_name]]
        arcs = pins[0].children("timing") if len(pins) == 1 else []
        if len(arcs) != 1:
            raise Refused(f"{self.where}: {len(arcs)} timing arcs, not one")
        self.arc = arcs[0]

    def drive(self, load, edge):
        """Delay and slew at the pin for an edge of that direction."""
        # The timer takes the driving cell's delay at zero load as part of
        # the port's external delay and adds only what the load brings,
        # with no slew at the cell's input.
        delay = single(self.arc, f"cell_{edge}", self.where)
        slew = single(self.arc, f"{edge}_transition", self.where)

        def at(capacitance):
            inputs = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
            return lookup(self.library, delay, inputs, self.where)

        inputs = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        return at(load) - at(0.0), lookup(self.library, slew, inputs, self.where)


def capacitance(pin, edge, end, where):
    """Pin capacitance of one edge, at the low end of its range on early
    paths and the high end on late ones."""
    bounds = pin.attribute(f"{edge}_capacitance_range")
    if bounds:
        low, high = (float(value) for value in bounds)
        return low if end == "early" else high
    value = pin.attribute(f"{edge}_capacitance") or pin.attribute("capacitance")
    if value is None:
        raise Refused(f"{where}: no {edge} capacitance")
    return float(value)


# ---------------------------------------------------------------------------
# Advance at one corner
# ---------------------------------------------------------------------------

IGNORED_CHECKS = {"setup_rising", "min_pulse_width", "minimum_period"}


def view_pins(cell, path):
    pins = {pin.args[0]: pin for pin in cell.children("pin")}
    for kind in ("bus", "bundle"):
        for group in cell.children(kind):
            if group.children("timing"):
                raise Refused(f"{path}: {kind} {group.args[0]} has timing on the whole {kind}")
            pins.update({pin.args[0]: pin for pin in group.children("pin")})
    return pins


def corner_advance(view_path, driver, constraints, clock_name):
    library = read_liberty(view_path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Refused(f"{view_path}: {len(cells)} cells, not one")
    pins = view_pins(cells[0], view_path)
    if clock_name not in pins:
        raise Refused(f"{view_path}: no clock pin {clock_name}")
    uncertainty = constraints["uncertainty"]

    # Clock edge at the pin, late for the hold checks of the inputs and
    # early for the outputs' launch
    clock = pins[clock_name]
    clock_late = driver.drive(capacitance(clock, "rise", "late", view_path), "rise")
    clock_early = driver.drive(capacitance(clock, "rise", "early", view_path), "rise")

    least = None
    most = None
    timed = set()
    for name, pin in pins.items():
        where = f"{view_path}: {name}"
        direction = pin.attribute("direction")
        for arc in pin.children("timing"):
            if arc.attribute("related_pin") != clock_name:
                continue
            kind = arc.attribute("timing_type")
            if kind in IGNORED_CHECKS:
                continue

            # Input hold: the advance must cover the check after the
            # neighbour's data, launched with the edge, reaches the pin.
            if kind == "hold_rising" and direction == "input":
                for edge in ("rise", "fall"):
                    for table in arc.children(f"{edge}_constraint"):
                        data_delay, data_slew = driver.drive(capacitance(pin, edge, "early", where), edge)
                        inputs = {"related_pin_transition": clock_late[1], "constrained_pin_transition": data_slew}
                        value = clock_late[0] + uncertainty + lookup(library, table, inputs, where) - data_delay
                        if least is None or value > least[0]:
                            least = (value, name, edge)
                        timed.add(name)

            # Output hold at the neighbour: the earliest output may not
            # arrive before the uncertainty after the edge.
            elif kind == "rising_edge" and direction == "output":
                for edge in ("rise", "fall"):
                    for table in arc.children(f"cell_{edge}"):
                        load = constraints["load"] + capacitance(pin, edge, "early", where)
                        inputs = {"input_net_transition": clock_early[1], "total_output_net_capacitance": load}
                        value = clock_early[0] + lookup(library, table, inputs, where) - uncertainty
                        if most is None or value < most[0]:
                            most = (value, name, edge)
                        timed.add(name)
            else:
                raise Refused(f"{where}: {kind} arc to {clock_name} on an {direction} is not handled")

    # Every data port must hold its arcs, or the range would be taken
    # from the rest without a word.
    skipped = constraints["clocks"] | constraints["held"]
    inputs = [name for name, pin in pins.items() if pin.attribute("direction") == "input" and name not in skipped]
    outputs = [name for name, pin in pins.items() if pin.attribute("direction") == "output"]
    missing = [name for name in inputs + outputs if name not in timed]
    if missing:
        shown = ", ".join(missing[:5]) + (", ..." if len(missing) > 5 else "")
        raise Refused(f"{view_path}: {len(missing)} data ports without a hold or clock to output arc on {clock_name} ({shown})")
    if least is None or most is None:
        raise Refused(f"{view_path}: no input hold or no clock to output arc")
    return least, most, len(inputs), len(outputs)


# ---------------------------------------------------------------------------
# Port registers' clock arrival
# ---------------------------------------------------------------------------

def port_means(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")
    header = next((line.split() for line in lines if line.split()[:1] == ["corner"]), None)
    if not header or "port_mean" not in header:
        raise Refused(f"{path}: no column port_mean")
    column = header.index("port_mean")
    means = {}
    for line in lines:
        words = line.split()
        if len(words) == len(header) and words[0] in REPORT_CORNERS.values():
            try:
                means[words[0]] = float(words[column])
            except ValueError:
                raise Refused(f"{path}: port_mean of {words[0]} is '{words[column]}'")
    for corner in CORNERS:
        if REPORT_CORNERS[corner] not in means:
            raise Refused(f"{path}: no row {REPORT_CORNERS[corner]}")
    return {corner: means[REPORT_CORNERS[corner]] for corner in CORNERS}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def corner_files(items, what):
    files = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise Refused(f"--{what} {item}: not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        files[corner] = path
    return files


def main():
    parser = argparse.ArgumentParser(description="Least and most advance of the clock edge at the block's clock pin")
    parser.add_argument("--level", required=True)
    parser.add_argument("--constraints", required=True, help="the level's neighbours' SDC")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB", help="func view of a corner")
    parser.add_argument("--driver-library", action="append", default=[], metavar="CORNER=LIB",
                        help="library of the port driver at a corner")
    parser.add_argument("--clock-report", help="the flow's final clock report")
    parser.add_argument("--clock", default="clk")
    options = parser.parse_args()

    try:
        views = corner_files(options.view, "view")
        drivers = corner_files(options.driver_library, "driver-library")
        if not views:
            raise Refused("no --view given")
        for corner in views:
            if corner not in drivers:
                raise Refused(f"no --driver-library for {corner}")
        constraints = read_constraints(options.constraints)
        means = port_means(options.clock_report) if options.clock_report else {}

        rows = []
        for corner in CORNERS:
            if corner not in views:
                continue
            driver = Driver(drivers[corner], constraints["driver_cell"], constraints["driver_pin"])
            least, most, input_count, output_count = corner_advance(views[corner], driver, constraints, options.clock)
            rows.append((corner, least, most, input_count, output_count))
    except Refused as error:
        print(f"clock_advance: {options.level}: {error}", file=sys.stderr)
        return 1

    print(f"{options.level}: {input_count} data inputs and {output_count} outputs timed on {options.clock}, "
          f"hold uncertainty {constraints['uncertainty']:g} ps, {constraints['driver_cell']} on the inputs "
          f"and {options.clock}, {constraints['load']:g} fF on the outputs")
    print(f"  {'corner':<6}  {'least_ps':>8}  {'input':<20}  {'most_ps':>8}  {'output':<20}  {'port_mean_ps':>12}")
    for corner, least, most, _, _ in rows:
        mean = f"{means[corner]:.1f}" if corner in means else "-"
        print(f"  {corner:<6}  {least[0]:8.1f}  {least[1] + ' ' + least[2]:<20}  "
              f"{most[0]:8.1f}  {most[1] + ' ' + most[2]:<20}  {mean:>12}")

    # A clock report written after the views belongs to a later layout.
    if options.clock_report:
        newer = [corner for corner in views if os.path.getmtime(options.clock_report) > os.path.getmtime(views[corner])]
        if newer:
            print(f"  note: {options.clock_report} is newer than the views of {', '.join(newer)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
