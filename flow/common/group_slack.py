import argparse
import re
import sys

# Groups by endpoint, as the flow's group_slack.tcl of each level forms them.
GROUPS = {
    "denc_tile": [
        ("equalizer", r"^lane\[.*/D$"),
        ("offset", r"^offset_q.*/D$"),
        ("encoder", r"^encoder_.*/D$"),
        ("counts", r"^glitch\[.*/D$"),
        ("code", r"^code_q.*/D$"),
        ("registers", r"/D$"),
        ("code_out", r"^code_out\["),
        ("exchange_out", r"^x[ew]_code_out\["),
    ],
    "denc_top": [
        ("feed_window", r"\.u_tile/feed_window\["),
        ("ctl", r"\.u_tile/ctl_"),
        ("cfg", r"\.u_tile/cfg_"),
        ("exchange", r"\.u_tile/x[ew]_code_in\["),
        ("sram_write", r"\.u_macro/w\w*_in"),
        ("sram_read", r"\.u_macro/r\w*_in"),
        ("registers", r"/D$"),
        ("code_out", r"^code_out\["),
        ("apb_out", r"^apb_p\w*(\[|$)"),
    ],
}


def read_flow(path):
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            groups[fields[0]] = (float(fields[1]), fields[2])
    return groups


CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def read_signoff(path, groups, delay):
    """Worst slack of each group from sign-off's record of every endpoint, in ps."""
    worst = {}
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay or fields[2] not in CHECKS[delay]:
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows += 1
            slack = 1000.0 * float(fields[4])
            endpoint = fields[5]
            for name, pattern in groups:
                if re.search(pattern, endpoint) and (name not in worst or slack < worst[name][0]):
                    worst[name] = (slack, endpoint)
    if not rows:
        sys.exit(f"{path}: no {delay} slack recorded")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst slack by group, flow against sign-off.")
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("delay", choices=sorted(CHECKS), help="max for setup, min for hold")
    parser.add_argument("flow")
    parser.add_argument("signoff", help="sign-off's timing record of the same mode and corner")
    parser.add_argument("--gap", type=float, default=10.0, help="ps; larger gaps are marked")
    arguments = parser.parse_args()

    groups = GROUPS[arguments.level]
    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff, groups, arguments.delay)
    names = [name for name, _ in groups]
    for source, found in (("flow", flow), ("sign-off", signoff)):
        missing = [name for name in names if name not in found]
        if missing:
            sys.exit(f"{source}: no path in {', '.join(missing)}")

    print(f"{'group':<10} {'flow':>8} {'sign-off':>9} {'gap':>7}  endpoint at sign-off")
    for name in names:
        gap = flow[name][0] - signoff[name][0]
        mark = "  over" if abs(gap) > arguments.gap else ""
        print(f"{name:<10} {flow[name][0]:8.1f} {signoff[name][0]:9.1f} {gap:7.1f}  {signoff[name][1]}{mark}")


if __name__ == "__main__":
    main()
