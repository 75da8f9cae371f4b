import argparse
import collections
import math
import re
import sys

from netlist import PHYSICAL_ONLY, fail, read_def, read_lef
from spares import Plan

PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_TREE = re.compile(r"^clk(buf|load|inv)")    # the clock tree builder's names

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("def_file")
arguments = parser.parse_args()

design = read_def(arguments.def_file)
macros = read_lef(arguments.lef)
plan = Plan(design["name"], macros)
dbu = design["units"]


def master_of(name, component):
    master = component["master"]
    if master not in macros or macros[master]["size"] is None:
        fail(f"{name}: master {master} has no SIZE in the LEF given")
    return macros[master]


def center(name, component):
    if component["location"] is None:
        fail(f"{name} ({component['master']}) is not placed")
    width, height = master_of(name, component)["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / dbu for value in component["location"])
    return x + width / 2, y + height / 2


def area(name, component):
    width, height = master_of(name, component)["size"]
    return width * height


# CELLS OF THE LEVEL
# Standard cells are those of a CORE class other than taps, fill and decaps. Logic cells are
# the standard cells that a metal fix may have to reach, so tie cells, port buffers, the clock
# tree's buffers and the spare cells themselves are left out of them.

standard = {}
spares = {}
logic = {}
left_out = collections.Counter()
for name, component in design["components"].items():
    cell_class = master_of(name, component)["class"] or ""
    if not cell_class.startswith("CORE") or PHYSICAL_ONLY.match(component["master"]) \
            or cell_class in ("CORE WELLTAP", "CORE SPACER"):
        continue
    standard[name] = component
    if plan.is_spare(name):
        spares[name] = component
    elif cell_class in ("CORE TIEHIGH", "CORE TIELOW"):
        left_out["tie cells"] += 1
    elif PORT_BUFFER.match(name):
        left_out["port buffers"] += 1
    elif CLOCK_TREE.match(name):
        left_out["clock tree buffers"] += 1
    elif cell_class != "CORE":
        left_out[f"cells of class {cell_class}"] += 1
    else:
        logic[name] = component

if not spares:
    fail(f"{arguments.def_file}: no cell named by the spare prefix {plan.prefix}")
if not logic:
    fail(f"{arguments.def_file}: no logic cell")

# CLUSTERS
# Every cluster of the plan must be there whole, each cell with its planned master.

problems = []
clusters = collections.defaultdict(list)
for name in spares:
    cluster = plan.cluster_of(name)
    if cluster is None:
        problems.append(f"{name} belongs to no cluster")
        continue
    clusters[cluster].append(name)

planned = {}
for index in range(plan.clusters):
    cluster, members = plan.members(index)
    planned[cluster] = members
    missing = [name for name in members if name not in spares]
    wrong = [name for name in members if name in spares and spares[name]["master"] != members[name]]
    if missing:
        problems.append(f"{cluster} lacks {len(missing)} of {len(members)} cells, for example {missing[0]}")
    if wrong:
        problems.append(f"{cluster}: {wrong[0]} is a {spares[wrong[0]]['master']}, "
                        f"not a {members[wrong[0]]}")
for cluster, names in sorted(clusters.items()):
    extra = [name for name in names if name not in planned.get(cluster, {})]
    if extra:
        problems.append(f"{cluster} holds {len(extra)} unplanned cells, for example {extra[0]}")

print(f"design {design['name']}: {len(spares)} spare cells in {len(clusters)} clusters found by prefix "
      f"{plan.prefix}; planned {plan.cells} in {plan.summary()}")

# CELLS IN USE
# A spare cell is in use once one of its inputs, other than a clock, scan input or scan enable,
# is on a net that no spare tie cell drives, or once a gate's output is connected. A clock gate
# is in use once a flop that it clocks is.

SPARE_TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
OUTPUTS = ("Y", "GCLK", "QN")
FREE_PINS = ("CLK", "SI", "SE")
tie_nets = set()
pin_net = {}
for net, connections in design["nets"].items():
    for instance, pin in connections:
        if instance in spares:
            pin_net[(instance, pin)] = net
            if SPARE_TIE.match(spares[instance]["master"]):
                tie_nets.add(net)
in_use = []
for name, component in sorted(spares.items()):
    master = component["master"]
    if SPARE_TIE.match(master):
        continue
    pins = {pin: net for (instance, pin), net in pin_net.items() if instance == name}
    inputs = [pin for pin in pins if pin not in OUTPUTS and pin not in FREE_PINS]
    driving = "Y" in pins
    if driving or any(pins[pin] not in tie_nets for pin in inputs):
        in_use.append(name)
gated = {pin_net.get((name, "CLK")) for name in in_use}
in_use += [name for name in spares if CLOCK_GATE_CELL.match(spares[name]["master"])
           and pin_net.get((name, "GCLK")) in gated and name not in in_use]
in_use.sort()
if in_use:
    by_cluster = collections.defaultdict(list)
    for name in in_use:
        by_cluster[plan.cluster_of(name)].append(name)
    print(f"spare cells in use: {len(in_use)} in {len(by_cluster)} "
          f"{'cluster' if len(by_cluster) == 1 else 'clusters'}")
    for cluster, names in sorted(by_cluster.items()):
        free = [name for name in clusters[cluster] if name not in in_use
                and not SPARE_TIE.match(spares[name]["master"])]
        print(f"  {cluster}: " + ", ".join(f"{name} ({spares[name]['master']})" for name in names))
        print(f"  {cluster} left free: " + ", ".join(f"{name} ({spares[name]['master']})" for name in free))
else:
    print("spare cells in use: none")

# NEAREST SPARE CELL
# Clusters are searched nearest box first, and a cluster whose box lies farther than the best
# distance so far is skipped.

points = {name: center(name, component) for name, component in spares.items()}
boxes = {}
for cluster, names in clusters.items():
    xs = [points[name][0] for name in names]
    ys = [points[name][1] for name in names]
    boxes[cluster] = (min(xs), min(ys), max(xs), max(ys))


def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


served = collections.Counter()
distances = []
worst = (-1.0, None, None)
for name, component in logic.items():
    x, y = center(name, component)
    best = (math.inf, None)
    for bound, cluster in sorted((box_distance(x, y, box), cluster) for cluster, box in boxes.items()):
        if bound >= best[0]:
            break
        for spare in clusters[cluster]:
            distance = math.hypot(points[spare][0] - x, points[spare][1] - y)
            if distance < best[0]:
                best = (distance, spare)
    served[plan.cluster_of(best[1])] += 1
    distances.append(best[0])
    if best[0] > worst[0]:
        worst = (best[0], name, best[1])

# REPORT

for cluster, names in sorted(clusters.items()):
    xs = [points[name][0] for name in names]
    ys = [points[name][1] for name in names]
    box = boxes[cluster]
    print(f"  {cluster}: {len(names)} cells, centre ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um, "
          f"spread {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, nearest to {served[cluster]} logic cells")

standard_area = sum(area(name, component) for name, component in standard.items())
spare_area = sum(area(name, component) for name, component in spares.items())
print(f"spare cells are {len(spares)} of {len(standard)} standard cells ({100.0 * len(spares) / len(standard):.2f}%) "
      f"and {spare_area:.1f} of {standard_area:.1f} um2 of their area ({100.0 * spare_area / standard_area:.2f}%); "
      f"taps, fill, decaps and macros are not counted")
print(f"logic cells {len(logic)}; left out: " +
      ", ".join(f"{count} {what}" for what, count in sorted(left_out.items())) +
      f", {len(spares)} spare cells")
distances.sort()
distance, name, spare = worst
print(f"distance from a logic cell to the nearest spare cell: median {distances[len(distances) // 2]:.1f} um, "
      f"largest {distance:.1f} um from {name} ({logic[name]['master']}) to {spare}")

for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"FAIL ({len(problems)} {'problem' if len(problems) == 1 else 'problems'} with the spare clusters)")
    sys.exit(1)
print("PASS")
