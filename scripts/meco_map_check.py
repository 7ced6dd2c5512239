#!/usr/bin/env python3
# ===========================================================================
# meco_map_check.py   Base registers named by the metal-only patch map
# ===========================================================================

"""Usage: meco_map_check.py MAP NETLIST [--module PATCH]

Each line of MAP is '<port>[<bit>]  qn|d  <register>', or '<port>  qn|d
<register>' for a one-bit port. A port ending in _n reads the register's
QN and one ending in _d its D pin. Each register must name exactly one
flip-flop of NETLIST, a Verilog netlist or a DEF, once the suffix that
synthesis adds ($_DFF_P_ and the like) and the escapes are taken off.
With --module, every port bit of the patch module but its clock has
exactly one line, and no two outputs drive one D pin."""

import re
import sys
from collections import Counter

CHECK = "meco_map"
CLOCK_PORT = "clk"

FLOP_CELL = re.compile(r"^(ASYNC_)?S?DF[FHL]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
MAP_LINE = re.compile(r"^(\w+)(?:\[(\d+)\])?\s+(qn|d)\s+(\S+)$")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


def fail(text):
    print(f"FAIL  {CHECK}  {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def register_name(instance):
    return SUFFIX.sub("", instance.lstrip("\\").replace("\\", ""))


# Flip-flop instances of a Verilog netlist or a DEF, by register name
def netlist_flops(path):
    flops = Counter()
    lines = read_lines(path)
    if path.endswith(".def"):
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match and FLOP_CELL.match(match.group(2)):
                    flops[register_name(match.group(1))] += 1
    else:
        for line in lines:
            match = VERILOG_INSTANCE.match(line)
            if match and FLOP_CELL.match(match.group(1)):
                flops[register_name(match.group(2))] += 1
    if not flops:
        fail(f"{path} holds no flip-flop")
    return flops


# Port bits of the patch module, as {(port, bit): direction}
def module_ports(path):
    ports = {}
    header = False
    for line in read_lines(path):
        if re.match(r"^\s*module\s+\w+", line):
            header = True
        elif header and line.strip().startswith(");"):
            break
        elif header:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4)
                if high is None:
                    ports[(name, None)] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[(name, bit)] = direction
    if not ports:
        fail(f"{path} declares no port")
    return ports


arguments = sys.argv[1:]
module_path = None
if "--module" in arguments:
    at = arguments.index("--module")
    if at + 1 >= len(arguments):
        fail(__doc__.splitlines()[0])
    module_path = arguments[at + 1]
    del arguments[at:at + 2]
if len(arguments) != 2:
    fail(__doc__.splitlines()[0])
map_path, netlist_path = arguments

# Map lines
entries = []
faults = []
for number, line in enumerate(read_lines(map_path), start=1):
    text = line.split("#", 1)[0].strip()
    if not text:
        continue
    match = MAP_LINE.match(text)
    if not match:
        fail(f"{map_path} line {number} does not parse: {line.strip()}")
    port, bit, kind, register = match.groups()
    bit = None if bit is None else int(bit)
    if not (port.endswith("_n") and kind == "qn" or port.endswith("_d") and kind == "d"):
        faults.append(f"line {number}: port {port} must end in _n for qn or _d for d")
    entries.append((number, port, bit, kind, register))
if not entries:
    fail(f"{map_path} holds no line")

for (port, bit), count in Counter((port, bit) for _, port, bit, _, _ in entries).items():
    if count > 1:
        faults.append(f"{port}{'' if bit is None else f'[{bit}]'} has {count} lines")

# Registers against the netlist
flops = netlist_flops(netlist_path)
for register in sorted({entry[4] for entry in entries}):
    found = flops.get(register, 0)
    if found == 0:
        faults.append(f"{register} not found among the flip-flops of {netlist_path}")
    elif found > 1:
        faults.append(f"{register} found {found} times among the flip-flops of {netlist_path}")

# Port bits against the patch module
if module_path:
    ports = module_ports(module_path)
    mapped = {(port, bit) for _, port, bit, _, _ in entries}
    for key, direction in sorted(ports.items(), key=lambda item: (item[0][0], item[0][1] or 0)):
        if key[0] != CLOCK_PORT and key not in mapped:
            faults.append(f"{key[0]}{'' if key[1] is None else f'[{key[1]}]'} of {module_path} has no line")
    driven = Counter()
    for number, port, bit, kind, register in entries:
        if (port, bit) not in ports:
            faults.append(f"line {number}: {port}{'' if bit is None else f'[{bit}]'} is no port of {module_path}")
        elif ports[(port, bit)] == "output":
            driven[register] += 1
        elif kind == "qn" and ports[(port, bit)] != "input":
            faults.append(f"line {number}: {port} reads a QN but is no input")
    for register, count in driven.items():
        if count > 1:
            faults.append(f"the D pin of {register} is driven by {count} outputs")

for fault in faults:
    print(f"FAIL  {CHECK}  {fault}")
if faults:
    sys.exit(1)
registers = len({entry[4] for entry in entries})
print(f"PASS  {CHECK}  {len(entries)} port bits on {registers} registers, each found once in {netlist_path}")
