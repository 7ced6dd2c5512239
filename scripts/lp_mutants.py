#!/usr/bin/env python3
# ===========================================================================
# lp_mutants.py   Mutants of the power recovery patch, on the patched RTL
# ===========================================================================

# usage: lp_mutants.py MUTANTS.txt PATCHED_SRC OUT JOBS PARALLEL [NAME ...]
#
# For each mutant of MUTANTS.txt (or those named), copies the patched
# sources PATCHED_SRC (its rtl/ and design.json) to OUT/NAME, makes the
# one change, and runs the sign-off's design and bench checks on the copy
# (signoff/brambling_lp.toml with lp_src set to the copy), so that the
# locked testbench runs unedited on the mutant. A mutant is killed when
# the bench check fails, and survives when it passes.
#
# Exit status 0 when every mutant ends as expected: killed where the file
# says killed, surviving where it says survives, either where it says
# either. A change that does not apply exactly once, a design check that
# fails, a run that gives no bench verdict or any other error fails.

import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

if len(sys.argv) < 6:
    sys.exit("usage: lp_mutants.py MUTANTS.txt PATCHED_SRC OUT JOBS PARALLEL [NAME ...]")
listing, source, out, jobs, parallel = sys.argv[1:6]
wanted = set(sys.argv[6:])
signoff = os.environ.get("SIGNOFF", "signoff")

mutants = []
for number, line in enumerate(open(listing), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = [field.strip() for field in line.split(";")]
    if len(fields) != 5 or fields[4] not in ("killed", "survives", "either"):
        print(f"FAIL  lp_mutants  {listing} line {number} does not parse: {line.strip()}")
        sys.exit(1)
    if not wanted or fields[0] in wanted:
        mutants.append(fields)
if not mutants or (wanted and len(mutants) != len(wanted)):
    print(f"FAIL  lp_mutants  no mutant, or not every named mutant, found in {listing}")
    sys.exit(1)


def run(mutant):
    name, path, text, replacement, expected = mutant
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(folder, "rtl"))
    target = os.path.join(folder, path)
    code = open(target).read()
    if code.count(text) != 1:
        return name, "error", f"the change applies {code.count(text)} times in {path}, not once"
    open(target, "w").write(code.replace(text, replacement))
    design = open(os.path.join(source, "design.json")).read()
    moved = design.replace(f'"{source}/rtl/', f'"{folder}/rtl/')
    if moved == design:
        return name, "error", f"{source}/design.json names no file under {source}/rtl"
    open(os.path.join(folder, "design.json"), "w").write(moved)
    command = [signoff, "run", "signoff/brambling_lp.toml", "-D", f"lp_src={folder}", "--only", "design,bench",
               "-j", jobs, "--out", os.path.join(folder, "signoff")]
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(folder, "signoff.log"), "w").write(result.stdout + result.stderr)
    if not re.search(r"^PASS\s+design\b", result.stdout, re.M):
        return name, "error", "the design check did not pass on the mutant"
    if re.search(r"^FAIL\s+bench\b", result.stdout, re.M):
        return name, "killed", expected
    if re.search(r"^PASS\s+bench\b", result.stdout, re.M):
        return name, "survives", expected
    return name, "error", "no bench verdict in the sign-off's output"


failures = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=int(parallel)) as pool:
    for name, verdict, note in pool.map(run, mutants):
        if verdict == "error":
            print(f"FAIL  lp_mutants  {name}: {note}")
            failures += 1
        elif note in (verdict, "either"):
            print(f"PASS  lp_mutants  {name}: {verdict}, as expected ({note})")
        else:
            print(f"FAIL  lp_mutants  {name}: {verdict}, expected {note}")
            failures += 1
print(f"lp_mutants: {len(mutants) - failures} of {len(mutants)} mutants ended as expected")
sys.exit(1 if failures else 0)
