import argparse
import sys

GROUPS = ["smp", "apb_in", "code", "apb_out", "apb_through", "clock"]


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"error: {path}:{number}: cannot read '{line.rstrip()}'")
            group, port, kind, clock, value = fields
            figures[(group, port, kind)] = (clock, float(value))
    if not figures:
        raise SystemExit(f"error: {path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--value-pct", type=float, required=True)
    parser.add_argument("--period-pct", type=float, required=True)
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS")
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("flat")
    parser.add_argument("liberty")
    options = parser.parse_args()

    periods = {}
    for item in options.period:
        clock, value = item.split("=")
        periods[clock] = float(value)
    flat = read_figures(options.flat)
    liberty = read_figures(options.liberty)

    # RESULTS BY FIGURE

    faults = []
    rows = {}
    for key in sorted(set(flat) | set(liberty)):
        group, port, kind = key
        if key not in liberty:
            faults.append(f"{port} {kind}: flat {flat[key][1]:.1f} ps, no arc in the Liberty")
            continue
        if key not in flat:
            faults.append(f"{port} {kind}: Liberty {liberty[key][1]:.1f} ps, no path in the flat layout")
            continue
        clock, flat_value = flat[key]
        if clock not in periods:
            raise SystemExit(f"error: no period given for {clock}")
        difference = liberty[key][1] - flat_value
        limit = max(options.value_pct / 100 * abs(flat_value), options.period_pct / 100 * periods[clock])
        if abs(difference) > limit:
            faults.append(f"{port} {kind}: Liberty {liberty[key][1]:.1f} ps, flat {flat_value:.1f} ps, "
                          f"{difference:+.1f} ps against {limit:.1f} ps allowed")
        figure = kind.rsplit("_", 1)[0] if kind.endswith(("_rise", "_fall")) else kind
        rows.setdefault((group, figure), []).append((difference, flat_value, liberty[key][1], port, kind))

    for group in GROUPS:
        if not any(key[0] == group for key in rows):
            faults.append(f"group {group}: no figure on either side")

    # REPORT

    lines = [f"Port timing at {options.corner}: Liberty against flat, ps. Allowed: "
             f"{options.value_pct:g}% of the figure or {options.period_pct:g}% of its clock's period, "
             f"whichever is larger.", f"Flat parasitics: {options.parasitics}.", ""]
    lines.append(f"{'group':12} {'figure':14} {'count':>5}  {'flat':>15}  {'Liberty':>15}  "
                 f"{'difference':>15}  worst at")
    for group in GROUPS:
        for (row_group, figure), entries in sorted(rows.items()):
            if row_group != group:
                continue
            differences = [entry[0] for entry in entries]
            worst = max(entries, key=lambda entry: abs(entry[0]))
            flat_values = [entry[1] for entry in entries]
            liberty_values = [entry[2] for entry in entries]
            lines.append(f"{group:12} {figure:14} {len(entries):5d}  "
                         f"{min(flat_values):7.1f}..{max(flat_values):<7.1f} "
                         f"{min(liberty_values):7.1f}..{max(liberty_values):<7.1f} "
                         f"{min(differences):+7.1f}..{max(differences):<+7.1f} {worst[3]} {worst[4]}")
    lines.append("")
    if faults:
        lines.append(f"{len(faults)} figures beyond the tolerance or on one side only:")
        lines.extend(f"  {fault}" for fault in faults[:40])
        if len(faults) > 40:
            lines.append(f"  and {len(faults) - 40} more")
        lines.append(f"FAIL port timing at {options.corner}")
    else:
        lines.append(f"PASS port timing at {options.corner}")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
