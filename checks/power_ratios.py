import argparse
import os
import re
import sys
import tomllib

from netlist import fail

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from denc_model import CHANNELS, NRZ, DencModel  # noqa: E402

SUSTAINED = 2
MODE_NAMES = {0: "NRZ", 1: "mix", 2: "doubled"}
STANDARD_CELL_GROUPS = ("sequential", "combinational", "clock")
MIN_ANNOTATED_PCT = 95.0
REPORT_TOLERANCE = 1e-4

parser = argparse.ArgumentParser()
parser.add_argument("--idle-max-pct", type=float, required=True)
parser.add_argument("--partial-max-pct", type=float, required=True)
parser.add_argument("--cases", required=True, help="folder of the bench's case files")
parser.add_argument("--limits", required=True, help="the top's limits, for the SRAM's power")
parser.add_argument("--tiles", type=int, required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--table", help="where to write the figures as reStructuredText tables")
parser.add_argument("runs", nargs="+", help="RUN=POWER_LOG for the runs workload, partial and idle")
arguments = parser.parse_args()

# WORKLOADS
# Each run's case is replayed on the reference model, which gives each channel's registered
# mute and its mode at every dac edge.


def describe(case):
    path = os.path.join(arguments.cases, case)
    try:
        with open(path + ".dac") as handle:
            dac_lines = handle.readlines()
        with open(path + ".apb") as handle:
            apb_lines = [line.split() for line in handle]
    except OSError as error:
        fail(f"cannot read the case {case}: {error.strerror}")
    model = DencModel()
    live = [0] * CHANNELS
    modes = [set() for _ in range(CHANNELS)]
    valid = [0] * CHANNELS
    sustained = 0
    sustained_full = 0
    inputs = None
    for k, line in enumerate(dac_lines):
        fields = line.split()
        if k % 10 == 0:
            s, e, w, addr, wdata = apb_lines[k // 10][:5]
            inputs = (int(s, 16), int(e, 16), int(w, 16), int(addr, 16), int(wdata, 16))
            model.apb_outputs(*inputs)
        if k % 10 == 5:
            model.apb_clock(*inputs)
        resets = int(fields[0], 16)
        model.dac_clock(resets & 1, resets >> 1 & 1, int(fields[1], 16), int(fields[2], 16))
        shadow = model.shadow
        full = True
        for c, channel in enumerate(model.channels):
            valid[c] += int(fields[1], 16) >> c & 1
            if channel.mute_q == 0 and shadow is not None:
                live[c] += 1
                modes[c].add(shadow.modes[c])
                full = full and shadow.modes[c] == NRZ
            else:
                full = False
        if int(fields[3], 16) & SUSTAINED:
            sustained += 1
            sustained_full += full
    return {"edges": len(dac_lines), "live": live, "modes": modes, "valid": valid,
            "sustained": sustained, "sustained_full": sustained_full}


# PARASITICS AT THE TILE PINS
# A net that crosses a tile's edge has one part in each SPEF. The timer takes a net with either
# part alone as annotated, so both files must name it: the top's net and the tile's port.


def spef_nets(path):
    names = {}
    nets = set()
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET "):
                    name = line.split()[1]
                    nets.add(names.get(name, name).replace("\\", ""))
                elif line.startswith("*") and not nets:
                    fields = line.split()
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not nets:
        fail(f"{path}: no nets")
    return nets


def boundary_misses(text):
    pins = re.findall(r"^BOUNDARY (\d+) (\S+) (\S+)$", text, re.M)
    if not pins:
        fail("no tile pins listed by the power run")
    top = [f"{net} at tile {tile} pin {port}" for tile, port, net in pins
           if net.replace("\\", "") not in top_nets]
    tile = sorted({port for _, port, _ in pins if port.replace("\\", "") not in tile_nets})
    return len(pins), top, tile


top_nets = spef_nets(arguments.top_spef)
tile_nets = spef_nets(arguments.tile_spef)

# POWER OF EACH RUN
# From the lines that checks/power.tcl prints. Any net with loads but no parasitics, any
# partly annotated driver, or activity on less than 95% of the pins fails the run.

failures = 0
runs = {}
for item in arguments.runs:
    run, _, path = item.partition("=")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    parasitics = re.search(r"^PARASITICS loaded_unannotated (\d+) partial (\d+)$", text, re.M)
    activity = re.search(r"^ACTIVITY pins (\d+)$", text, re.M)
    origins = dict((origin, int(count)) for origin, count in re.findall(r"^ACTIVITY (\S+) (\d+)$", text, re.M))
    report = re.search(r"^REPORT ((?:\S+ ?){24})$", text, re.M)
    if not parasitics or not activity or not report:
        fail(f"{path}: the power run did not finish (no PARASITICS, ACTIVITY or REPORT line)")
    bare, partial = int(parasitics.group(1)), int(parasitics.group(2))
    pins = int(activity.group(1))
    user = origins.get("vcd", 0)
    if pins == 0:
        fail(f"{path}: no pins counted")
    annotated = 100.0 * user / pins

    sums = {}
    for level, group, part, value in re.findall(r"^POWER (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        sums[(level, group, part)] = float(value)
    levels = sorted({level for level, _, _ in sums}, key=lambda name: (name == "top", name))
    tiles = [level for level in levels if level != "top"]

    # The sums by level must give the report's own groups.
    reported = [float(value) for value in report.group(1).split()]
    for index, group in enumerate(("total", "sequential", "combinational", "clock", "macro")):
        want = reported[4 * index + 3]
        have = sum(value for (_, name, part), value in sums.items()
                   if part == "total" and (group == "total" or name == group))
        if abs(have - want) > REPORT_TOLERANCE * max(abs(want), 1e-6):
            fail(f"{path}: {group} sums to {have:.6e} W, the report gives {want:.6e} W")

    boundary, top_misses, tile_misses = boundary_misses(text)
    print(f"{run}: parasitics on every loaded net: {'yes' if bare == 0 else f'no, {bare} without'}; "
          f"partly annotated drivers {partial}; tile pins {boundary}, without the top's part "
          f"{len(top_misses)}, without the tile's part {len(tile_misses)}; "
          f"activity on {annotated:.2f}% of {pins} pins; {len(tiles)} tiles")
    for miss in top_misses[:5]:
        print(f"  no parasitics in the top's SPEF for {miss}")
    for miss in tile_misses[:5]:
        print(f"  no parasitics in the tile's SPEF for port {miss}")
    if bare or partial or top_misses or tile_misses:
        print(f"{run}: FAIL, nets without parasitics")
        failures += 1
    if annotated < MIN_ANNOTATED_PCT:
        print(f"{run}: FAIL, activity on less than {MIN_ANNOTATED_PCT:g}% of pins")
        failures += 1
    if len(tiles) != arguments.tiles:
        print(f"{run}: FAIL, power of {len(tiles)} tiles, not {arguments.tiles}")
        failures += 1
    runs[run] = {"sums": sums, "tiles": tiles, "annotated": annotated, "pins": pins}

# TABLES


def power_mw(run, levels, groups, part="total"):
    sums = runs[run]["sums"]
    return 1000.0 * sum(sums.get((level, group, part), 0.0) for level in levels for group in groups)


with open(arguments.limits, "rb") as handle:
    limits = tomllib.load(handle)
sram_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeregfile_128x64")
if sram_mw is None:
    fail(f"{arguments.limits}: no power.macro_mw for the SRAM")
SRAMS = 8

lines = []
for run in runs:
    tiles = runs[run]["tiles"]
    lines.append(f"{run}:")
    lines.append(f"  {'level':<16}{'sequential':>12}{'combinational':>15}{'clock':>9}{'total':>9}  mW")
    for name, levels in [("tile, mean", None), ("tiles, all", tiles), ("top's own", ["top"]),
                         ("standard cells", tiles + ["top"])]:
        scale = 1.0
        if levels is None:
            levels, scale = tiles, 1.0 / len(tiles)
        row = [scale * power_mw(run, levels, [group]) for group in STANDARD_CELL_GROUPS]
        lines.append(f"  {name:<16}{row[0]:>12.3f}{row[1]:>15.3f}{row[2]:>9.3f}{sum(row):>9.3f}")
    lines.append(f"  {'SRAMs':<16}{SRAMS * sram_mw:>45.3f}  ({SRAMS} at {sram_mw:g} mW each, "
                 "the view has no power)")
    spread = [power_mw(run, [tile], STANDARD_CELL_GROUPS) for tile in tiles]
    lines.append(f"  tiles from {min(spread):.3f} to {max(spread):.3f} mW")
print("\n".join(lines))

# WORKLOADS
# The full load must run four channels in NRZ over its whole sustained window, partial two of
# them, and idle none.

expected_live = {"workload": CHANNELS, "partial": 2, "idle": 0}
for run in runs:
    if run not in expected_live:
        continue
    facts = describe(run)
    live = [c for c in range(CHANNELS) if facts["live"][c]]
    modes = sorted({MODE_NAMES[mode] for c in live for mode in facts["modes"][c]})
    share = ", ".join(f"{100.0 * facts['live'][c] / facts['edges']:.0f}%" for c in range(CHANNELS))
    print(f"{run}: {facts['edges']} dac edges; channels live {live or 'none'} in {modes or 'no mode'}; "
          f"live share by channel {share}; sustained window {facts['sustained']} edges, "
          f"all four live in NRZ on {facts['sustained_full']}")
    if len(live) != expected_live[run] or (live and modes != ["NRZ"]):
        print(f"{run}: FAIL, expected {expected_live[run]} channels live in NRZ")
        failures += 1
    if run == "workload" and (facts["sustained"] == 0 or facts["sustained_full"] != facts["sustained"]):
        print("workload: FAIL, four channels are not live in NRZ over the sustained window")
        failures += 1

# RATIOS

if "workload" not in runs:
    fail("no workload run")
full = power_mw("workload", runs["workload"]["tiles"] + ["top"], STANDARD_CELL_GROUPS)
if full <= 0:
    fail("no standard-cell power of the workload run")
ratios = {}
for run, limit in {"partial": arguments.partial_max_pct, "idle": arguments.idle_max_pct}.items():
    if run not in runs:
        print(f"{run}: not given")
        failures += 1
        continue
    power = power_mw(run, runs[run]["tiles"] + ["top"], STANDARD_CELL_GROUPS)
    share = 100.0 * power / full
    ratios[run] = (power, share, limit)
    ok = share <= limit
    print(f"{run} / workload: {power:.2f} of {full:.2f} mW, {share:.1f}% (at most {limit:g}%) "
          f"{'pass' if ok else 'FAIL'}")
    failures += not ok

# FIGURES FOR THE POWER REPORT

if arguments.table:
    rows = []
    for run in runs:
        tiles = runs[run]["tiles"]
        for name, levels in [("tiles (8)", tiles), ("top's own", ["top"]), ("standard cells", tiles + ["top"])]:
            values = [power_mw(run, levels, [group]) for group in STANDARD_CELL_GROUPS]
            rows.append([run, name] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"])
        rows.append([run, "SRAMs (8)", "", "", "", f"{SRAMS * sram_mw:.2f}"])
    with open(arguments.table, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [["run", "level", "sequential", "combinational", "clock tree", "total"]] + rows:
            handle.write("   * - " + "\n     - ".join(row) + "\n")
        handle.write("\n")
        for run, (power, share, limit) in ratios.items():
            handle.write(f"- {run}: {power:.2f} mW, {share:.1f}% of full load (at most {limit:g}%)\n")

if failures:
    print("FAIL")
    sys.exit(1)
print("PASS")
