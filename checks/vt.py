import argparse
import collections
import sys

from netlist import PHYSICAL_ONLY, fail, pick_module, read_def, read_lef, read_verilog, vt_of
from spares import Plan, judge_count

parser = argparse.ArgumentParser()
parser.add_argument("--top")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--max-pct", type=float, required=True)
parser.add_argument("design", nargs="+", help="a DEF, or the files of a Verilog netlist")
arguments = parser.parse_args()

if arguments.design[0].endswith(".def"):
    design = read_def(arguments.design[0])
    name = design["name"]
    instances = [(instance, component["master"]) for instance, component in design["components"].items()]
else:
    module = pick_module(read_verilog(arguments.design), arguments.top)
    name = module.name
    instances = [(instance, master) for master, instance, _ in module.instances]
plan = Plan(name, read_lef(arguments.lef))

# STANDARD CELLS BY THRESHOLD
# Fill, taps and decaps are left out, and so are macros, which have no threshold suffix.

counts = collections.Counter()
spare_counts = collections.Counter()
for instance, master in instances:
    vt = vt_of(master)
    if vt is not None and not PHYSICAL_ONLY.match(master):
        counts[vt] += 1
        if plan.is_spare(instance):
            spare_counts[vt] += 1
cells = sum(counts.values())
spares = sum(spare_counts.values())
if cells == 0:
    fail(f"no standard cell in {name}")


def shares(counts):
    total = sum(counts.values())
    return ", ".join(f"{label} {counts[vt]} ({100.0 * counts[vt] / total:.1f}%)"
                     for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")))


share = 100.0 * counts["SL"] / cells
print(f"design {name}: {cells} standard cells, {shares(counts)}")
if cells > spares:
    own = counts - spare_counts
    print(f"without spare cells: {cells - spares} standard cells, {shares(own)}")
count_ok, count_text = judge_count(plan, spares, plan.cells, "cells", arguments.design[0])
print(count_text + (f", {shares(spare_counts)}" if spares else ""))
print(f"SLVT cells {share:.1f}% with spare cells (at most {arguments.max_pct:g}%)")

problems = []
if share > arguments.max_pct:
    problems.append("SLVT share over the bar")
if not count_ok:
    problems.append("spare cells not as planned")
if problems:
    print(f"FAIL ({', '.join(problems)})")
    sys.exit(1)
print("PASS")
