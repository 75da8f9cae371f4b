import argparse
import sys

from netlist import BUFFER, PHYSICAL_ONLY, fail, read_def, read_lef
from spares import Plan, judge_count

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tile", default="denc_tile")
parser.add_argument("--sram", default="fakeregfile_128x64")
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--tile-bits", type=int, default=308)
parser.add_argument("--utilization-pct", type=float, required=True)
parser.add_argument("--utilization-over-pct", type=float, default=6.0)
parser.add_argument("--channel-max-um", type=float, required=True)
parser.add_argument("def_file")
arguments = parser.parse_args()

design = read_def(arguments.def_file)
macros = read_lef(arguments.lef)
dbu = design["units"]
components = design["components"]
failures = 0

def judge(ok, text):
    global failures
    print(("pass: " if ok else "FAIL: ") + text)
    if not ok:
        failures += 1

def size(master):
    if master not in macros or macros[master]["size"] is None:
        fail(f"master {master} has no SIZE in the LEF given")
    return macros[master]["size"]

def box(component):
    if component["location"] is None:
        fail(f"a {component['master']} is not placed")
    width, height = size(component["master"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / dbu for value in component["location"])
    return x, y, x + width, y + height

# UTILIZATION
# Cells and macros over the core, which is the extent of the rows. Taps, fill and decaps are
# left out, as in the tile's floorplan check. Spare cells count, and the bar is judged with them.

if not design["rows"]:
    fail("the DEF has no rows")
row_boxes = []
for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
    site_width, site_height = size(site)
    width = (count_x - 1) * step_x / dbu + site_width
    height = (count_y - 1) * step_y / dbu + site_height
    row_boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
        max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
core_area = (core[2] - core[0]) * (core[3] - core[1])

plan = Plan(design["name"], macros)
used = 0.0
spare_area = 0.0
spares = 0
for name, component in components.items():
    master = component["master"]
    if PHYSICAL_ONLY.match(master):
        continue
    width, height = size(master)
    used += width * height
    if plan.is_spare(name):
        spares += 1
        spare_area += width * height
utilization = 100.0 * used / core_area
low = arguments.utilization_pct - 0.5
high = arguments.utilization_pct + arguments.utilization_over_pct
print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2; "
      f"cells and macros {used:.0f} um2, {spare_area:.1f} um2 of it spare cells")
print(f"utilization without spare cells {100.0 * (used - spare_area) / core_area:.2f}%, "
      f"with them {utilization:.2f}%")
judge(low <= utilization <= high, f"utilization {utilization:.1f}% with spare cells lies in {low:g}% to {high:g}%")
count_ok, count_text = judge_count(plan, spares, plan.cells, "cells", arguments.def_file)
judge(count_ok, count_text)

# TILE ROW

tiles = {name: component for name, component in components.items() if component["master"] == arguments.tile}
judge(len(tiles) == arguments.tiles, f"{len(tiles)} instances of {arguments.tile} ({arguments.tiles} wanted)")
if not tiles:
    fail(f"no {arguments.tile} in the DEF")

pin_nets = {}
for net, connections in design["nets"].items():
    for instance, pin in connections:
        pin_nets[(instance, pin)] = net
if not pin_nets:
    fail("the DEF has no NETS section")

# The port that an output pin reaches, through the buffers of the port strip
def port_of(instance, pin):
    net = pin_nets.get((instance, pin))
    for _ in range(20):
        if net is None:
            return None
        connections = design["nets"][net]
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if ports:
            return ports[0]
        buffers = [instance for instance, pin in connections
                   if instance in components and BUFFER.match(components[instance]["master"]) and pin == "A"]
        if len(buffers) != 1:
            return None
        net = pin_nets.get((buffers[0], "Y"))
    return None

order = []
for name, component in tiles.items():
    port = port_of(name, "code_out[0]")
    if port is None or not port.startswith("code_out[") or int(port[9:-1]) % arguments.tile_bits:
        judge(False, f"tile {name} code_out[0] reaches no word of the code_out port ({port})")
        continue
    order.append((box(component)[0], int(port[9:-1]) // arguments.tile_bits, name, component))
order.sort()

indices = [index for _, index, _, _ in order]
judge(indices == list(range(arguments.tiles)), f"tiles west to east in code order {indices}")
orientations = sorted({component["orient"] for _, _, _, component in order})
judge(orientations == ["N"], f"every tile R0 (DEF orientations {' '.join(orientations)})")
rows = sorted({box(component)[1] for _, _, _, component in order})
judge(len(rows) == 1, f"tiles in one row (bottom edges {' '.join(f'{y:.3f}' for y in rows)} um)")

channels = []
for (_, _, west, west_tile), (_, _, east, east_tile) in zip(order, order[1:]):
    channels.append((box(east_tile)[0] - box(west_tile)[2], west, east))
if channels:
    widest = max(channels)
    print("channels " + " ".join(f"{width:.3f}" for width, _, _ in channels) + " um")
    judge(widest[0] <= arguments.channel_max_um + 1e-6,
          f"widest channel {widest[0]:.3f} um, between {widest[1]} and {widest[2]} "
          f"(at most {arguments.channel_max_um:g} um)")
    judge(min(channels)[0] >= 0, f"no tiles overlap (narrowest channel {min(channels)[0]:.3f} um)")

# SRAM PAIRS
# Pairs are taken west to east, two by two. The west one of each is mirrored (MY, DEF FN), so
# that the pin edges of both face the feeder between them.

srams = sorted((box(component)[0], name, component) for name, component in components.items()
               if component["master"] == arguments.sram)
judge(len(srams) == arguments.tiles, f"{len(srams)} instances of {arguments.sram} ({arguments.tiles} wanted)")
wrong = []
for index in range(0, len(srams) - 1, 2):
    (_, west, west_sram), (_, east, east_sram) = srams[index], srams[index + 1]
    if west_sram["orient"] != "FN":
        wrong.append(f"{west} {west_sram['orient']}")
    if east_sram["orient"] != "N":
        wrong.append(f"{east} {east_sram['orient']}")
judge(not wrong and len(srams) % 2 == 0, "SRAM pairs MY west, R0 east" + (f" ({', '.join(wrong)})" if wrong else ""))

# VERDICT

if failures:
    print(f"FAIL ({failures} failed)")
    sys.exit(1)
print("PASS")
