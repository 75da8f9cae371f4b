import argparse
import sys

from netlist import (BUFFER, CLOCK_GATE, FLOP, INVERTER, fail, pick_module, read_lef,
                     read_verilog)
from spares import Plan, judge_count

parser = argparse.ArgumentParser()
parser.add_argument("--top")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--min-pct", type=float, required=True)
parser.add_argument("netlist", nargs="+")
arguments = parser.parse_args()

module = pick_module(read_verilog(arguments.netlist), arguments.top)
macros = read_lef(arguments.lef)
plan = Plan(module.name, macros)

# DRIVERS OF EVERY NET

aliases = {}
for left, right in module.assigns:
    aliases[left] = right

def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net

drivers = {}
for master, name, pins in module.instances:
    if master not in macros:
        fail(f"cell {master} of {name} is in no LEF given")
    for pin, nets in pins.items():
        if macros[master]["pins"].get(pin) == "output":
            for net in nets:
                drivers[resolve(net)] = (master, name, pins)

# CLOCK SOURCE OF EACH FLOP
# A flop counts as gated when its clock comes from a clock gate's GCLK through any number of
# buffers and inverters, as left by the clock tree and repair.

def clock_source(net):
    for _ in range(1000):
        net = resolve(net)
        driver = drivers.get(net)
        if driver is None:
            bus = net.split("[")[0]
            return f"port {bus}" if bus in module.directions else f"undriven net {net}"
        master, name, pins = driver
        if CLOCK_GATE.match(master):
            return f"gate {name}"
        if BUFFER.match(master) or INVERTER.match(master):
            if len(pins.get("A", [])) != 1:
                fail(f"{master} {name} has no single input A")
            net = pins["A"][0]
            continue
        return f"cell {master}"
    fail(f"clock net {net} loops through buffers")

flops = 0
gated = 0
ungated = {}
spare_flops = 0
spare_gated = 0
astray = []
for master, name, pins in module.instances:
    if not FLOP.match(master):
        continue
    flops += 1
    if len(pins.get("CLK", [])) != 1:
        fail(f"flop {name} ({master}) has no clock pin CLK")
    source = clock_source(pins["CLK"][0])
    if source.startswith("gate "):
        gated += 1
    else:
        ungated.setdefault(source, []).append(name)

    # A spare flop must hang on the clock gate of its own cluster.
    if plan.is_spare(name):
        spare_flops += 1
        cluster = plan.cluster_of(name)
        if cluster and source.startswith(f"gate {cluster}_"):
            spare_gated += 1
        else:
            astray.append(f"{name} from {source}")

if flops == 0:
    fail(f"no flop in module {module.name}")

# VERDICT
# The bar is judged with the spare flops, which count as gated like any other.

share = 100.0 * gated / flops
print(f"module {module.name}: {flops} flops, {gated} behind clock gates, {flops - gated} not")
for source, names in sorted(ungated.items()):
    print(f"  {len(names):6d} clocked from {source}, for example {names[0]}")
count_ok, count_text = judge_count(plan, spare_flops, plan.flops, "flops", arguments.netlist[0])
print(f"{count_text}, {spare_gated} behind the clock gate of their own cluster")
for text in astray[:5]:
    print(f"  not behind its cluster's gate: {text}")
if flops > spare_flops:
    own_share = 100.0 * (gated - spare_gated) / (flops - spare_flops)
    print(f"gated flops without spare flops {own_share:.1f}% ({gated - spare_gated} of {flops - spare_flops})")
print(f"gated flops {share:.1f}% with spare flops (at least {arguments.min_pct:g}%)")

problems = []
if share < arguments.min_pct:
    problems.append("gated share under the bar")
if not count_ok:
    problems.append("spare flops not as planned")
if astray:
    problems.append(f"{len(astray)} spare flops off their cluster's gate")
if problems:
    print(f"FAIL ({', '.join(problems)})")
    sys.exit(1)
print("PASS")
