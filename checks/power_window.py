import argparse
import os
import re
import sys

from netlist import fail

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from denc_model import CHANNELS, NRZ, DencModel  # noqa: E402

APB_RATIO = 10
APB_EDGE = 5                                  # dac line of each APB cycle that holds its edge
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

# REPLAY
# The case is replayed on the reference model. Each dac edge records the channels that are live
# there (registered mute low and a configuration loaded) and the mode each one runs in.


def replay(cases, case):
    path = os.path.join(cases, case)
    try:
        with open(path + ".dac") as handle:
            dac_lines = handle.readlines()
        with open(path + ".apb") as handle:
            apb_lines = [line.split() for line in handle]
    except OSError as error:
        fail(f"cannot read the case {case}: {error.strerror}")
    if len(apb_lines) * APB_RATIO < len(dac_lines):
        fail(f"the case {case} has {len(apb_lines)} APB lines for {len(dac_lines)} dac lines")

    model = DencModel()
    edges = []
    last_write = None
    settled = None
    inputs = None
    accepted = False
    for k, line in enumerate(dac_lines):
        fields = line.split()
        if k % APB_RATIO == 0:
            select, enable, write, address, data = apb_lines[k // APB_RATIO][:5]
            inputs = (int(select, 16), int(enable, 16), int(write, 16), int(address, 16), int(data, 16))
            pready, pslverr, _ = model.apb_outputs(*inputs)
            accepted = inputs[0] and inputs[1] and inputs[2] and pready == 1 and pslverr == 0
        if k % APB_RATIO == APB_EDGE:
            if accepted:
                last_write = k
                settled = None
            model.apb_clock(*inputs)
        resets = int(fields[0], 16)
        model.dac_clock(resets & 1, resets >> 1 & 1, int(fields[1], 16), int(fields[2], 16))

        shadow = model.shadow
        live = {c: shadow.modes[c] for c in range(CHANNELS)
                if model.channels[c].mute_q == 0 and shadow is not None}
        edges.append(live)

        # The writes are in effect once every channel's registered mute follows the MUTE
        # register and the loaded configuration equals the written one.
        mute = model.apb.mute
        if (last_write is not None and settled is None and mute is not None and shadow is not None
                and shadow == model.apb.staged()
                and all(channel.mute_q == (mute >> c & 1) for c, channel in enumerate(model.channels))):
            settled = k
    return {"edges": edges, "last_write": last_write, "first": settled}


# STEADY WINDOW
# From the first edge at which the last configuration write and MUTE write are in effect to the
# last edge of the case.


def window(cases, case):
    facts = replay(cases, case)
    if facts["last_write"] is None:
        fail(f"the case {case} writes no register")
    if facts["first"] is None:
        fail(f"the case {case}: the last write, before edge {facts['last_write']}, never takes effect")
    facts["last"] = len(facts["edges"]) - 1
    facts["count"] = facts["last"] - facts["first"] + 1
    return facts


def window_faults(facts, expected, first, last):
    """Edges from first to last whose live channels or modes differ from the expected NRZ set."""
    faults = []
    for k in range(first, last + 1):
        live = facts["edges"][k] if 0 <= k < len(facts["edges"]) else {}
        if set(live) != expected or any(mode != NRZ for mode in live.values()):
            faults.append(k)
    return faults


# TIMES IN THE DUMP
# The inputs of edge k are driven at k periods and the edge rises half a period later, so the
# window's cycles run from `first` periods to the end of the run.


def dump_timescale(path):
    with open(path, errors="replace") as handle:
        header = handle.read(1 << 16)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        fail(f"{path}: no $timescale in the header")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def dump_end(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        fail(f"{path}: no time stamp near the end")
    return int(stamps[-1])


def run_period(path, case, lines):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^test {re.escape(case)}: (\d+) dac lines, \d+ APB lines, period ([\d.]+) ns$",
                      text, re.M)
    if not match:
        fail(f"{path}: no line that gives the run's period")
    if int(match.group(1)) != lines:
        fail(f"{path}: the run had {match.group(1)} dac lines, the case has {lines}")
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of the bench's case files")
    parser.add_argument("--log", required=True, help="the simulator's log of the run")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("case")
    arguments = parser.parse_args()

    facts = window(arguments.cases, arguments.case)
    lines = len(facts["edges"])
    period_ps = 1000.0 * run_period(arguments.log, arguments.case, lines)
    step_ps = dump_timescale(arguments.vcd)
    end = dump_end(arguments.vcd)
    if abs(end * step_ps - lines * period_ps) > step_ps:
        fail(f"{arguments.vcd} ends at {end * step_ps:g} ps, the run's {lines} cycles at {lines * period_ps:g} ps")
    begin = round(facts["first"] * period_ps / step_ps)

    # first and last edge, then the dump times that bound the window
    print(facts["first"], facts["last"], begin, end)


if __name__ == "__main__":
    main()
