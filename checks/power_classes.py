import argparse
import collections
import re
import sys

from netlist import fail, read_lef, read_text
from spares import Plan

CLASSES = ["clock_buffer", "clock_gate", "flop", "hold", "port_buffer", "scan_enable",
           "repair_buffer", "datapath", "tie", "spare"]
TITLES = {
    "clock_buffer": "clock tree buffers", "clock_gate": "clock gates", "flop": "flops",
    "hold": "hold and delay cells", "port_buffer": "port buffers",
    "scan_enable": "scan enable tree", "repair_buffer": "repair buffers",
    "datapath": "datapath logic", "tie": "tie cells", "spare": "spare cells",
}
SPANS = {"window": "steady window", "whole": "whole run"}
TOLERANCE = 1e-4

parser = argparse.ArgumentParser(description="Power of one power run by cell class and drive.")
parser.add_argument("--tiles", type=int, required=True, help="tile instances in the run")
parser.add_argument("--table", required=True, help="reStructuredText table to write")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells, for the spare cell plans")
parser.add_argument("log", help="power log of the run, with its CLASS and POWER lines")
args = parser.parse_args()


text = read_text(args.log)
classes = {span: collections.defaultdict(lambda: [0, 0.0, 0.0]) for span in SPANS}
drives = {span: collections.defaultdict(lambda: [0, 0.0]) for span in SPANS}
levels = {span: collections.defaultdict(float) for span in SPANS}
for span in SPANS:
    lines = re.findall(rf"^CLASS {span} (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                       text, re.M)
    if not lines:
        fail(f"{args.log}: no CLASS lines over the {SPANS[span]}")
    for level, kind, drive, vt, count, internal, switching, leakage, total in lines:
        if kind not in CLASSES and kind != "macro":
            fail(f"{args.log}: unknown class {kind}")
        level = "top" if level == "top" else "tile"
        classes[span][(level, kind)][0] += int(float(count))
        classes[span][(level, kind)][1] += float(total)
        classes[span][(level, kind)][2] += float(leakage)
        drives[span][(level, kind, drive)][0] += int(float(count))
        drives[span][(level, kind, drive)][1] += float(total)
        levels[span][level] += float(total)
    groups = collections.defaultdict(float)
    for level, group, total in re.findall(rf"^POWER {span} (\S+) (\S+) total (\S+)$", text, re.M):
        groups["top" if level == "top" else "tile"] += float(total)
    for level in ("top", "tile"):
        if abs(groups[level] - levels[span][level]) > TOLERANCE * max(groups[level], 1e-9):
            fail(f"{args.log}: classes of {level} over the {SPANS[span]} add up to "
                 f"{levels[span][level]:.6g} W, the groups to {groups[level]:.6g} W")


def milliwatts(watts, share=1):
    return f"{watts * 1e3 / share:.3f}"


rows = []
for kind in CLASSES:
    row = [TITLES[kind]]
    for level, share in (("tile", args.tiles), ("top", 1)):
        count = classes["window"][(level, kind)][0] // share
        row += [f"{count:,}", milliwatts(classes["window"][(level, kind)][1], share),
                milliwatts(classes["whole"][(level, kind)][1], share)]
    rows.append(row)
rows.append(["total", "", milliwatts(levels["window"]["tile"], args.tiles),
             milliwatts(levels["whole"]["tile"], args.tiles), "",
             milliwatts(levels["window"]["top"]), milliwatts(levels["whole"]["top"])])
rows.append(["total without spare cells", "",
             *(milliwatts(levels[span]["tile"] - classes[span][("tile", "spare")][1], args.tiles)
               for span in ("window", "whole")), "",
             *(milliwatts(levels[span]["top"] - classes[span][("top", "spare")][1])
               for span in ("window", "whole"))])

# SPARE CELLS
# The power report must class every instance named by the spare prefix as a spare cell, and
# the classes must hold each level's planned count: the tiles' counts are summed over the
# tiles. An idle spare cell draws mostly leakage.

macros = read_lef(args.lef)
faults = []
for level, plan_level, share in (("tile", "denc_tile", args.tiles), ("top", "denc_top", 1)):
    plan = Plan(plan_level, macros)
    count, watts, leakage = classes["window"][(level, "spare")]
    planned = plan.cells * share
    each = " each" if share > 1 else ""
    leakage_share = f", {100.0 * leakage / watts:.0f}% of it leakage" if watts > 0 else ""
    print(f"{level}: {count / share:g} spare cells{each}, "
          f"{plan.cells} planned; {milliwatts(watts, share)} mW{each} in the steady window{leakage_share}, "
          f"{100.0 * watts / levels['window'][level]:.2f}% of the level")
    if count != planned:
        faults.append(f"{count} spare cells in the {level} classes, {planned} planned")


def drive_order(item):
    (level, kind, drive), _ = item
    strength = float(drive.replace("p", "0.")) if re.fullmatch(r"p?\d+", drive) else 0.0
    return level, CLASSES.index(kind) if kind in CLASSES else len(CLASSES), strength


drive_rows = []
for (level, kind, drive), (count, watts) in sorted(drives["window"].items(), key=drive_order):
    if kind not in ("clock_buffer", "hold", "port_buffer", "repair_buffer"):
        continue
    share = args.tiles if level == "tile" else 1
    drive_rows.append([level, TITLES[kind], drive, f"{count // share:,}",
                       milliwatts(watts, share),
                       milliwatts(drives["whole"][(level, kind, drive)][1], share)])


def table(title, header, body):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + body:
        out.append(f"   * - {line[0]}")
        out += [f"     - {cell}" for cell in line[1:]]
    return "\n".join(out) + "\n"


with open(args.table, "w") as file:
    file.write(table("Full-load power by cell class, each tile (mean of the tiles) and the top, mW",
                     ["class", "tile cells", "tile window", "tile whole run",
                      "top cells", "top window", "top whole run"], rows))
    file.write("\n")
    file.write(table("Buffers by drive strength, each tile and the top, mW",
                     ["level", "class", "drive", "cells", "window", "whole run"], drive_rows))
print(open(args.table).read())
if faults:
    print(f"FAIL ({', '.join(faults)})")
    sys.exit(1)
print("PASS")
