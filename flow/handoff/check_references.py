import argparse
import os
import re
import sys

REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]")


def read_references(path):
    references = {}
    with open(path) as file:
        for clock, pin in REFERENCE.findall(file.read()):
            if references.setdefault(clock, pin) != pin:
                raise SystemExit(f"error: {path} names two reference registers of {clock}")
    if not references:
        raise SystemExit(f"error: {path} names no reference register")
    return references


# Arrival of each register's clock pin and sign-off's own pick, by clock, in ps.
def read_record(path):
    arrivals = {}
    picks = {}
    if not os.path.isfile(path):
        raise SystemExit(f"error: {path} is missing, the level's sign-off run writes it")
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3]) * 1000
            elif fields[0] == "reference" and len(fields) >= 3:
                picks[fields[1]] = fields[2]
    if not arrivals:
        raise SystemExit(f"error: {path} holds no clock arrivals")
    return arrivals, picks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, help="corner at which the registers were picked")
    parser.add_argument("--limit", type=float, required=True, metavar="PS")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "MODE", "SDC", "RECORDS"),
                        help="RECORDS holds sign-off's timing record of the mode as CORNER/sta.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    options = parser.parse_args()

    if options.corner not in options.corners:
        raise SystemExit(f"error: the corner of the pick, {options.corner}, is not among {options.corners}")

    # OFFSETS BY CORNER

    faults = []
    rows = []
    for level, mode, sdc, records in options.check:
        references = read_references(sdc)
        offsets = {}
        for corner in options.corners:
            arrivals, picks = read_record(f"{records}/{corner}/sta.tsv")
            for clock, pin in sorted(references.items()):
                sinks = arrivals.get(clock, {})
                if pin not in sinks:
                    faults.append(f"{level} {mode} {clock}: {pin} is no register of sign-off's at {corner}")
                    continue
                mean = sum(sinks.values()) / len(sinks)
                offset = sinks[pin] - mean
                own = sinks[picks[clock]] - mean if picks.get(clock) in sinks else None
                offsets.setdefault(clock, {})[corner] = (offset, own)
                if abs(offset) > options.limit:
                    faults.append(f"{level} {mode} {clock}: {pin} is clocked {offset:+.1f} ps from sign-off's "
                                  f"mean at {corner}, {options.limit:g} ps allowed")
        for clock, pin in sorted(references.items()):
            rows.append((level, mode, clock, pin, offsets.get(clock, {})))

    # REPORT

    lines = [f"Reference registers of the resolved constraints, picked at {options.corner}: clock arrival against "
             f"the mean of sign-off's registers, ps, with sign-off's own pick in parentheses. Allowed: "
             f"{options.limit:g} ps at every corner.", ""]
    rows.sort(key=lambda row: row[:3])
    width = max(len(row[3]) for row in rows)
    lines.append(f"{'level':9} {'mode':5} {'clock':7} {'register':{width}}  "
                 + "  ".join(f"{corner:>14}" for corner in options.corners))
    for level, mode, clock, pin, offsets in rows:
        cells = []
        for corner in options.corners:
            if corner not in offsets:
                cells.append(f"{'-':>14}")
                continue
            offset, own = offsets[corner]
            cells.append(f"{offset:+6.1f} ({own:+5.1f})" if own is not None else f"{offset:+6.1f} {'':7}")
        lines.append(f"{level:9} {mode:5} {clock:7} {pin:{width}}  " + "  ".join(cells))
    lines.append("")
    if faults:
        lines.extend(faults)
        lines.append("FAIL reference registers")
    else:
        lines.append("PASS reference registers")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
