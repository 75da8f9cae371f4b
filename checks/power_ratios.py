import argparse
import re
import sys
import tomllib

from netlist import fail
from power_window import CHANNELS, window, window_faults

STANDARD_CELL_GROUPS = ("sequential", "combinational", "clock")
MIN_ANNOTATED_PCT = 95.0
REPORT_TOLERANCE = 1e-4
SPANS = {"window": "steady window", "whole": "whole run"}
EXPECTED_LIVE = {"workload": set(range(CHANNELS)), "partial": {0, 1}, "idle": set()}
SRAMS = 8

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


def channel_list(channels):
    return ", ".join(str(c) for c in sorted(channels)) or "none"


def stated(channels):
    return f"channels {channel_list(channels)} live in NRZ" if channels else "all channels muted"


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
# From the lines that checks/power.tcl prints, once over the whole run and once over the steady
# window. Any net with loads but no parasitics, any partly annotated driver, or activity on
# less than 95% of the pins fails the run.


def read_span(path, text, span):
    activity = re.search(rf"^ACTIVITY {span} pins (\d+)$", text, re.M)
    origins = dict((origin, int(count))
                   for origin, count in re.findall(rf"^ACTIVITY {span} (\S+) (\d+)$", text, re.M))
    report = re.search(rf"^REPORT {span} ((?:\S+ ?){{24}})$", text, re.M)
    if not activity or not report:
        fail(f"{path}: no power over the {SPANS[span]} (no ACTIVITY or REPORT line)")
    pins = int(activity.group(1))
    if pins == 0:
        fail(f"{path}: no pins counted over the {SPANS[span]}")

    sums = {}
    for level, group, part, value in re.findall(rf"^POWER {span} (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        sums[(level, group, part)] = float(value)
    levels = sorted({level for level, _, _ in sums}, key=lambda name: (name == "top", name))

    # The sums by level must give the report's own groups.
    reported = [float(value) for value in report.group(1).split()]
    for index, group in enumerate(("total", "sequential", "combinational", "clock", "macro")):
        want = reported[4 * index + 3]
        have = sum(value for (_, name, part), value in sums.items()
                   if part == "total" and (group == "total" or name == group))
        if abs(have - want) > REPORT_TOLERANCE * max(abs(want), 1e-6):
            fail(f"{path}: {SPANS[span]}, {group} sums to {have:.6e} W, the report gives {want:.6e} W")
    return {"sums": sums, "tiles": [level for level in levels if level != "top"], "pins": pins,
            "annotated": 100.0 * origins.get("vcd", 0) / pins}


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
    bounds = re.search(r"^WINDOW (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    if not parasitics or not bounds:
        fail(f"{path}: the power run did not finish (no PARASITICS or WINDOW line)")
    bare, partial = int(parasitics.group(1)), int(parasitics.group(2))
    spans = {span: read_span(path, text, span) for span in SPANS}

    boundary, top_misses, tile_misses = boundary_misses(text)
    coverage = ", ".join(f"{spans[span]['annotated']:.2f}% over the {SPANS[span]}" for span in SPANS)
    print(f"{run}: parasitics on every loaded net: {'yes' if bare == 0 else f'no, {bare} without'}; "
          f"partly annotated drivers {partial}; tile pins {boundary}, without the top's part "
          f"{len(top_misses)}, without the tile's part {len(tile_misses)}; "
          f"activity of {spans['whole']['pins']} pins on {coverage}; {len(spans['whole']['tiles'])} tiles")
    for miss in top_misses[:5]:
        print(f"  no parasitics in the top's SPEF for {miss}")
    for miss in tile_misses[:5]:
        print(f"  no parasitics in the tile's SPEF for port {miss}")
    if bare or partial or top_misses or tile_misses:
        print(f"{run}: FAIL, nets without parasitics")
        failures += 1
    for span, figures in spans.items():
        if figures["annotated"] < MIN_ANNOTATED_PCT:
            print(f"{run}: FAIL, activity on less than {MIN_ANNOTATED_PCT:g}% of pins over the {SPANS[span]}")
            failures += 1
        if len(figures["tiles"]) != arguments.tiles:
            print(f"{run}: FAIL, power of {len(figures['tiles'])} tiles over the {SPANS[span]}, "
                  f"not {arguments.tiles}")
            failures += 1
    runs[run] = {"spans": spans, "read": (int(bounds.group(1)), int(bounds.group(2)))}

# WORKLOADS AND THEIR WINDOWS
# Each case is replayed on the reference model. Every edge that the power was read over must
# have exactly the stated channels live in NRZ, and the bounds must be those of the case's
# steady window.

for run in runs:
    if run not in EXPECTED_LIVE:
        fail(f"no stated channels for the run {run}")
    expected = EXPECTED_LIVE[run]
    facts = window(arguments.cases, run)
    runs[run]["window"] = facts
    edges = len(facts["edges"])
    first, last, count = facts["first"], facts["last"], facts["count"]
    whole_live = {c for live in facts["edges"] for c in live}
    share = ", ".join(f"{100.0 * sum(c in live for live in facts['edges']) / edges:.0f}%"
                      for c in range(CHANNELS))
    print(f"{run}: {edges} dac edges, live share by channel {share} over the whole run; "
          f"last write accepted before edge {facts['last_write']}; steady window edges {first} to {last}, "
          f"{count} edges")
    read_first, read_last = runs[run]["read"]
    if (read_first, read_last) != (first, last):
        print(f"{run}: FAIL, power read over edges {read_first} to {read_last}, "
              f"the case's steady window is {first} to {last}")
        failures += 1
    faults = window_faults(facts, expected, read_first, read_last)
    if faults:
        live = facts["edges"][faults[0]] if faults[0] < edges else {}
        print(f"{run}: FAIL, {len(faults)} of the {read_last - read_first + 1} edges read do not have "
              f"{stated(expected)} (edges {faults[0]} to {faults[-1]}, live at edge {faults[0]}: "
              f"{channel_list(live)})")
        failures += 1
    else:
        print(f"{run}: {stated(expected)} on every edge read; live at some edge of the whole run: "
              f"{channel_list(whole_live)}")

# TABLES


def power_mw(run, span, levels, groups, part="total"):
    sums = runs[run]["spans"][span]["sums"]
    return 1000.0 * sum(sums.get((level, group, part), 0.0) for level in levels for group in groups)


with open(arguments.limits, "rb") as handle:
    limits = tomllib.load(handle)
sram_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeregfile_128x64")
if sram_mw is None:
    fail(f"{arguments.limits}: no power.macro_mw for the SRAM")

lines = []
for run in runs:
    for span in SPANS:
        tiles = runs[run]["spans"][span]["tiles"]
        lines.append(f"{run}, {SPANS[span]}:")
        lines.append(f"  {'level':<16}{'sequential':>12}{'combinational':>15}{'clock':>9}{'total':>9}  mW")
        for name, levels in [("tile, mean", None), ("tiles, all", tiles), ("top's own", ["top"]),
                             ("standard cells", tiles + ["top"])]:
            scale = 1.0
            if levels is None:
                levels, scale = tiles, 1.0 / len(tiles)
            row = [scale * power_mw(run, span, levels, [group]) for group in STANDARD_CELL_GROUPS]
            lines.append(f"  {name:<16}{row[0]:>12.3f}{row[1]:>15.3f}{row[2]:>9.3f}{sum(row):>9.3f}")
        spread = [power_mw(run, span, [tile], STANDARD_CELL_GROUPS) for tile in tiles]
        lines.append(f"  tiles from {min(spread):.3f} to {max(spread):.3f} mW")
lines.append(f"SRAMs {SRAMS * sram_mw:.3f} mW in every run ({SRAMS} at {sram_mw:g} mW each, the view has no power)")
print("\n".join(lines))

# RATIOS
# Judged over the steady windows, where the full load runs as the specification states it. The
# whole-run ratios are shown beside.

if "workload" not in runs:
    fail("no workload run")
ratios = {}
for span in SPANS:
    full = power_mw("workload", span, runs["workload"]["spans"][span]["tiles"] + ["top"], STANDARD_CELL_GROUPS)
    if full <= 0:
        fail(f"no standard-cell power of the workload run over the {SPANS[span]}")
    for run in ("partial", "idle"):
        if run in runs:
            power = power_mw(run, span, runs[run]["spans"][span]["tiles"] + ["top"], STANDARD_CELL_GROUPS)
            ratios[run, span] = (power, 100.0 * power / full, full)

for run, limit in {"partial": arguments.partial_max_pct, "idle": arguments.idle_max_pct}.items():
    if run not in runs:
        print(f"{run}: not given")
        failures += 1
        continue
    power, share, full = ratios[run, "window"]
    whole_power, whole_share, whole_full = ratios[run, "whole"]
    ok = share <= limit
    print(f"{run} / workload, steady windows: {power:.2f} of {full:.2f} mW, {share:.1f}% (at most {limit:g}%) "
          f"{'pass' if ok else 'FAIL'}; whole runs: {whole_power:.2f} of {whole_full:.2f} mW, "
          f"{whole_share:.1f}%, not judged")
    failures += not ok

# FIGURES FOR THE POWER REPORT


def list_table(handle, header, rows):
    handle.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        handle.write("   * - " + "\n     - ".join(row) + "\n")
    handle.write("\n")


if arguments.table:
    window_rows = []
    for run in runs:
        facts = runs[run]["window"]
        window_rows.append([run, str(len(facts["edges"])), str(facts["last_write"]), str(facts["first"]),
                            str(facts["last"]), str(facts["count"]), channel_list(EXPECTED_LIVE[run])])
    power_rows = []
    for run in runs:
        for span in SPANS:
            tiles = runs[run]["spans"][span]["tiles"]
            for name, levels in [(f"tiles ({len(tiles)})", tiles), ("top's own", ["top"]),
                                 ("standard cells", tiles + ["top"])]:
                values = [power_mw(run, span, levels, [group]) for group in STANDARD_CELL_GROUPS]
                power_rows.append([run, SPANS[span], name] + [f"{value:.2f}" for value in values]
                                  + [f"{sum(values):.2f}"])
    ratio_rows = []
    for run, limit in {"partial": arguments.partial_max_pct, "idle": arguments.idle_max_pct}.items():
        if (run, "window") in ratios:
            power, share, _ = ratios[run, "window"]
            whole_power, whole_share, _ = ratios[run, "whole"]
            ratio_rows.append([run, f"{power:.2f}", f"{share:.1f}%", f"{whole_power:.2f}", f"{whole_share:.1f}%",
                               f"at most {limit:g}%"])
    with open(arguments.table, "w") as handle:
        list_table(handle, ["run", "dac edges", "last write at line", "first edge", "last edge",
                            "window edges", "channels live in NRZ"], window_rows)
        list_table(handle, ["run", "span", "level", "sequential", "combinational", "clock tree", "total"],
                   power_rows)
        handle.write(f"SRAMs: {SRAMS * sram_mw:.2f} mW in every run, an estimate.\n\n")
        list_table(handle, ["run", "window, mW", "window, share", "whole run, mW", "whole run, share",
                            "limit, judged over the window"], ratio_rows)

if failures:
    print("FAIL")
    sys.exit(1)
print("PASS")
