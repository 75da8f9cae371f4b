import argparse
import json
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figure", required=True)
parser.add_argument("--max", type=float, required=True)
parser.add_argument("--whole", action="store_true", help="refuse a partial or early run")
parser.add_argument("report", nargs="+")
arguments = parser.parse_args()

# FIGURES OF EACH REPORT
# A figure that the report does not hold fails the check, so a run that skipped the step which
# measures it can never pass.

total = 0.0
missing = []
for path in arguments.report:
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        missing.append(f"{path}: {error.strerror}")
        continue
    except json.JSONDecodeError as error:
        missing.append(f"{path}: not JSON ({error.msg})")
        continue
    figures = report.get("figures") if isinstance(report, dict) else None
    value = figures.get(arguments.figure) if isinstance(figures, dict) else None
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        missing.append(f"{path}: no figure {arguments.figure}")
        continue
    if arguments.whole and (report.get("not_run") or report.get("early")):
        missing.append(f"{path}: not a whole run (not run: {', '.join(report.get('not_run') or ['early'])})")
        continue
    print(f"{report.get('name', path)}: {arguments.figure} {value:g} ({report.get('verdict', 'no verdict')})")
    total += value

# VERDICT

for text in missing:
    print(f"error: {text}")
if missing:
    print("FAIL")
    sys.exit(2)
label = "sum of " if len(arguments.report) > 1 else ""
print(f"{label}{arguments.figure} {total:g} (at most {arguments.max:g})")
if total > arguments.max:
    print("FAIL")
    sys.exit(1)
print("PASS")
