#!/usr/bin/env python3
# ===========================================================================
# check_macro_clocks.py   Gated macro clocks of the power recovery revision
# ===========================================================================

# Reads a routed DEF and finds, for each of the 22 macro clock pins (clk of
# the six tables, wclk and rclk of the eight head buffer macros):
#
# - the pin is driven through buffers alone from the output of a clock
#   gate (an ICG cell), with no other cell on the way;
# - the gate's enable is the macro's access net: the net on the table's
#   ce_in, the head buffer macro's wen_in for wclk and its ren_in for
#   rclk, each followed back through buffers and inverters (which timing
#   repair adds in pairs) to the cell that drives it, with the same number
#   of inversions modulo 2;
# - a head buffer macro's wclk and rclk are on nets of their own.
#
# Exit status 0 with a PASS line when all 22 pins pass, 1 with a FAIL line
# for each miss otherwise, and 1 for a DEF that does not parse or holds
# other than 22 macro clock pins.

import re
import sys

CLOCK_PINS = {"fakeram_256x64": {"clk": "ce_in"},
              "fakeregfile_64x64": {"wclk": "wen_in", "rclk": "ren_in"}}


def fail(text):
    print(f"FAIL  macro_clocks  {text}")
    sys.exit(1)


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return text[start.end():end]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    masters = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            fail(f"{path}: a component does not parse: {statement[:80]}")
        masters[match.group(1).replace("\\", "")] = match.group(2)
    pins = {}         # (instance, pin) -> net
    nets = {}         # net -> [(instance, pin)]
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+)", statement)
        if not match:
            fail(f"{path}: a net does not parse: {statement[:80]}")
        net = match.group(1).replace("\\", "")
        head = statement.split("+ ROUTED")[0].split("\n+")[0]
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[net] = connections
        for connection in connections:
            pins[connection] = net
    if not masters or not nets:
        fail(f"{path} holds no components or no nets")
    return masters, pins, nets


def is_buffer(master):
    """A buffer, or a hold delay cell (HB*), which is one too"""
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


def driver(net, masters, nets):
    """The cell output that drives a net, or None"""
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        if pin in ("Y", "GCLK", "QN", "Q"):
            return (inst, pin)
    return None


def source(net, masters, nets, invert=False):
    """Follow a net back through buffers and, where invert is set, through
    inverters: the net of the first other driver, that driver, and the
    number of inversions on the way, modulo 2"""
    seen = set()
    parity = 0
    while net not in seen:
        seen.add(net)
        found = driver(net, masters, nets)
        if found is None or found[0] == "PIN":
            return net, found, parity
        master = masters[found[0]]
        if is_inverter(master) and invert:
            parity ^= 1
        elif not is_buffer(master):
            return net, found, parity
        net = pins_of.get((found[0], "A"))
        if net is None:
            return None, found, parity
    return net, None, parity


if len(sys.argv) != 2:
    sys.exit("usage: check_macro_clocks.py ROUTED.def")
masters, pins_of, nets = read_def(sys.argv[1])

failures = 0
checked = 0
gates = {}
for inst, master in sorted(masters.items()):
    if master not in CLOCK_PINS:
        continue
    clock_nets = []
    for clock_pin, access_pin in CLOCK_PINS[master].items():
        checked += 1
        name = f"{inst}/{clock_pin}"
        net = pins_of.get((inst, clock_pin))
        access = pins_of.get((inst, access_pin))
        if net is None or access is None:
            print(f"FAIL  macro_clocks  {name} or {inst}/{access_pin} is on no net")
            failures += 1
            continue
        clock_nets.append(net)
        root_net, found, parity = source(net, masters, nets)
        if found is None or found[0] == "PIN" or not masters[found[0]].startswith("ICG"):
            what = "nothing" if found is None else (f"port {found[1]}" if found[0] == "PIN"
                                                    else f"{found[0]} ({masters[found[0]]})")
            print(f"FAIL  macro_clocks  {name} is driven through buffers from {what}, not from a clock gate")
            failures += 1
            continue
        gate = found[0]
        enable = pins_of.get((gate, "ENA"))
        if enable is None:
            print(f"FAIL  macro_clocks  {name}: gate {gate} has no enable net")
            failures += 1
            continue
        enable_root = source(enable, masters, nets, invert=True)
        access_root = source(access, masters, nets, invert=True)
        if enable_root[0] is None or (enable_root[0], enable_root[2]) != (access_root[0], access_root[2]):
            print(f"FAIL  macro_clocks  {name}: gate {gate} is enabled from {enable_root[0]} "
                  f"({enable_root[2]} inversions), but {inst}/{access_pin} comes from {access_root[0]} "
                  f"({access_root[2]} inversions)")
            failures += 1
            continue
        gates.setdefault(gate, []).append(name)
    if master == "fakeregfile_64x64" and len(clock_nets) == 2 and clock_nets[0] == clock_nets[1]:
        print(f"FAIL  macro_clocks  {inst}: wclk and rclk share net {clock_nets[0]}")
        failures += 1

if checked != 22:
    fail(f"found {checked} macro clock pins, expected 22")
if failures:
    print(f"FAIL  macro_clocks  {failures} misses among the 22 macro clock pins")
    sys.exit(1)
print(f"PASS  macro_clocks  22 macro clock pins driven through buffers from {len(gates)} clock gates, "
      "each gate enabled by its macros' access net")
for gate, names in sorted(gates.items()):
    print(f"  {gate}: {len(names)} pins")
