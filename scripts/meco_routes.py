#!/usr/bin/env python3
# ===========================================================================
# meco_routes.py   Nets that a metal-only change routed again
# ===========================================================================

import re
import sys


def nets(path):
    """Each net of the DEF's NETS section: its pins and its routing text."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL  routes  {path} has no NETS section")
    found = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement[2:].split(None, 1)[0]
        head, _, routing = statement.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        use = re.search(r"\+ USE (\w+)", statement)
        found[name] = (pins, " ".join(routing.split()), use.group(1) if use else "SIGNAL")
    return found


if len(sys.argv) != 4:
    sys.exit("usage: meco_routes.py BASE.def REVISION.def TOUCHED_NETS.txt")

base = nets(sys.argv[1])
revision = nets(sys.argv[2])
touched = {line.strip().replace("\\", "") for line in open(sys.argv[3]) if line.strip()}
if not touched:
    sys.exit("FAIL  routes  the list of changed nets is empty")

failures = 0
rerouted = []
for name, (pins, routing, use) in sorted(revision.items()):
    plain = name.replace("\\", "")
    if name not in base:
        kind = "new" if plain in touched else "new, not listed"
    elif base[name][0] != pins:
        kind = "rewired" if plain in touched else "rewired, not listed"
    elif base[name][1] != routing:
        kind = "rerouted" if plain in touched else "neighbour"
    else:
        continue
    if use == "CLOCK" or "not listed" in kind:
        failures += 1
        print(f"FAIL  routes  {plain}  {kind}{'  clock net' if use == 'CLOCK' else ''}")
    rerouted.append((plain, kind))
for name in sorted(set(base) - set(revision)):
    failures += 1
    print(f"FAIL  routes  {name.replace(chr(92), '')}  removed")

counts = {}
for name, kind in rerouted:
    counts[kind] = counts.get(kind, 0) + 1
    print(f"net   {name:60s} {kind}")
missing = sorted(touched - {name for name, _ in rerouted})
for name in missing:
    print(f"note  {name} was listed as changed, and its routing and pins are as in the base")
summary = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
print(f"routes: {len(rerouted)} nets differ from the base ({summary}); {len(touched)} listed as changed")
if failures:
    print(f"ROUTES FAIL  {failures} nets")
    sys.exit(1)
print("ROUTES PASS  no clock net routed again, every changed net listed")
