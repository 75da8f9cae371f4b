import argparse
import re
import sys

from netlist import fail

STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
MIN_ANNOTATED_PCT = 95.0

parser = argparse.ArgumentParser()
parser.add_argument("--idle-max-pct", type=float, required=True)
parser.add_argument("--partial-max-pct", type=float, required=True)
parser.add_argument("runs", nargs="+", help="RUN=POWER_LOG for the runs workload, partial and idle")
arguments = parser.parse_args()

# STANDARD-CELL POWER OF EACH RUN
# From the power report, the sum of the sequential, combinational and clock groups, which
# leaves out macros and pads. A run whose activity covers less than 95% of the pins is refused.

power = {}
for item in arguments.runs:
    run, _, path = item.partition("=")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    sources = dict((name.strip(), int(count)) for name, count in
                   re.findall(r"^(vcd|saif|unannotated|constant|default|input|clock)\s+(\d+)\s*$", text, re.M))
    pins = sum(sources.values())
    if pins == 0:
        fail(f"{path}: no activity annotation report")
    annotated = 100.0 * (pins - sources.get("unannotated", 0)) / pins

    groups = {}
    for name in STANDARD_CELL_GROUPS + ("Macro", "Total"):
        match = re.search(rf"^{name}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            fail(f"{path}: no {name} line in the power report")
        groups[name] = float(match.group(1))
    cells = sum(groups[name] for name in STANDARD_CELL_GROUPS)
    power[run] = cells
    print(f"{run}: standard cells {1000 * cells:.3f} mW (macros {1000 * groups['Macro']:.3f} mW, "
          f"total {1000 * groups['Total']:.3f} mW), activity on {annotated:.1f}% of pins")
    if annotated < MIN_ANNOTATED_PCT:
        fail(f"{run}: activity on only {annotated:.1f}% of pins (at least {MIN_ANNOTATED_PCT:g}%)")

# RATIOS

if "workload" not in power or power["workload"] <= 0:
    fail("no standard-cell power of the workload run")
failures = 0
limits = {"partial": arguments.partial_max_pct, "idle": arguments.idle_max_pct}
for run, limit in limits.items():
    if run not in power:
        print(f"{run}: not given")
        failures += 1
        continue
    share = 100.0 * power[run] / power["workload"]
    ok = share <= limit
    print(f"{run} / workload {share:.1f}% (at most {limit:g}%) {'pass' if ok else 'FAIL'}")
    failures += not ok

if failures:
    print("FAIL")
    sys.exit(1)
print("PASS")
