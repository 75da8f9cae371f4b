import argparse
import collections
import sys

from netlist import PHYSICAL_ONLY, fail, pick_module, read_def, read_verilog, vt_of

parser = argparse.ArgumentParser()
parser.add_argument("--top")
parser.add_argument("--max-pct", type=float, required=True)
parser.add_argument("design", nargs="+", help="a DEF, or the files of a Verilog netlist")
arguments = parser.parse_args()

if arguments.design[0].endswith(".def"):
    design = read_def(arguments.design[0])
    name = design["name"]
    masters = [component["master"] for component in design["components"].values()]
else:
    module = pick_module(read_verilog(arguments.design), arguments.top)
    name = module.name
    masters = [master for master, _, _ in module.instances]

# STANDARD CELLS BY THRESHOLD
# Fill, taps and decaps are left out, and so are macros, which have no threshold suffix.

counts = collections.Counter()
for master in masters:
    vt = vt_of(master)
    if vt is not None and not PHYSICAL_ONLY.match(master):
        counts[vt] += 1
cells = sum(counts.values())
if cells == 0:
    fail(f"no standard cell in {name}")

share = 100.0 * counts["SL"] / cells
print(f"design {name}: {cells} standard cells, " +
      ", ".join(f"{label} {counts[vt]} ({100.0 * counts[vt] / cells:.1f}%)"
                for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))))
print(f"SLVT cells {share:.1f}% (at most {arguments.max_pct:g}%)")
if share > arguments.max_pct:
    print("FAIL")
    sys.exit(1)
print("PASS")
