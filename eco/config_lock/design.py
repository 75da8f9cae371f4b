"""Writes the design file of the patched copy, with every source path under the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True)
parser.add_argument("design")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{arguments.prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{plusarg} +cases={moved('tests/cases')}" for plusarg in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
print(json.dumps(design, indent=2))
