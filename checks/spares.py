import math
import re
from pathlib import Path

from netlist import fail

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("denc_tile", "denc_top")
CLOCK_GATE = re.compile(r"^ICG")          # ICG* and SDFH*, as place_spare_clusters sorts them
FLOP = re.compile(r"^SDFH")
NAME = r"[A-Za-z_][A-Za-z0-9_]*"
STAGE = re.compile(r"^(\d)_(\d)_")


# TCL SETTINGS

def setting(text, name, path, pattern):
    lines = re.findall(rf"^[ \t]*set[ \t]+{name}\b(.*)$", text, re.M)
    if len(lines) != 1:
        fail(f"{path}: {len(lines)} settings of {name}, one expected")
    match = re.fullmatch(rf"[ \t]+({pattern})[ \t]*(?:;[ \t]*#.*)?", lines[0])
    if not match:
        fail(f"{path}: cannot read 'set {name}{lines[0]}'")
    return match.group(1)


def cell_list(text, name, path):
    starts = re.findall(rf"^[ \t]*set[ \t]+{name}\b", text, re.M)
    match = re.search(rf"^[ \t]*set[ \t]+{name}[ \t]+\{{([^{{}}]*)\}}[ \t]*$", text, re.M)
    if len(starts) != 1 or not match:
        fail(f"{path}: cannot read the braced list {name}")
    cells = match.group(1).split()
    odd = [cell for cell in cells if not re.fullmatch(NAME, cell)]
    if odd or not cells:
        fail(f"{path}: {name} holds {' '.join(odd) if odd else 'nothing'}, not cell names")
    return cells


def read_tcl(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def spare_prefix(root=ROOT):
    path = root / "flow" / "common" / "spares.tcl"
    return setting(read_tcl(path), "spare_prefix", path, NAME)


# PLAN OF ONE LEVEL

class Plan:
    def __init__(self, level, macros, root=ROOT):
        if level not in LEVELS:
            fail(f"no spare cell plan for {level}, only for {' and '.join(LEVELS)}")
        self.level = level

        path = root / "flow" / "common" / "spares.tcl"
        library = read_tcl(path)
        self.prefix = setting(library, "spare_prefix", path, NAME)
        self.tie_low = setting(library, "spare_tie_low", path, NAME)
        self.tie_high = setting(library, "spare_tie_high", path, NAME)
        self.pins_per_tie = int(setting(library, "spare_pins_per_tie", path, r"[1-9]\d*"))

        path = root / "flow" / level / "settings.tcl"
        settings = read_tcl(path)
        known = {"spare_clusters", "spare_cluster_cells", "spare_clock"}
        unknown = sorted(set(re.findall(r"^[ \t]*set[ \t]+(spare_\w*)", settings, re.M)) - known)
        if unknown:
            fail(f"{path}: spare setting {', '.join(unknown)} is not understood by the checks")
        self.clusters = int(setting(settings, "spare_clusters", path, r"[1-9]\d*"))
        self.cluster_cells = cell_list(settings, "spare_cluster_cells", path)

        for master in self.cluster_cells + [self.tie_low, self.tie_high]:
            if master not in macros or macros[master]["size"] is None:
                fail(f"spare cell {master} of {level} is in no LEF given")
        gates = [cell for cell in self.cluster_cells if CLOCK_GATE.match(cell)]
        flops = [cell for cell in self.cluster_cells if FLOP.match(cell)]
        if len(gates) != 1:
            fail(f"{path}: a cluster holds {len(gates)} clock gates, one expected")

        # Tied inputs as spare_tied_pins gives them: none of the clock gate's, a flop's D and SI,
        # and every signal input of a logic cell (a CLK pin's LEF use is CLOCK).
        def tied(master):
            if CLOCK_GATE.match(master):
                return 0
            if FLOP.match(master):
                return 2
            return sum(1 for pin, direction in macros[master]["pins"].items()
                       if direction == "input" and macros[master]["uses"].get(pin, "signal") == "signal")

        self.inputs = sum(tied(master) for master in self.cluster_cells)
        self.ties = math.ceil(self.inputs / self.pins_per_tie)
        self.cluster_size = len(self.cluster_cells) + self.ties + 1
        self.cells = self.clusters * self.cluster_size
        self.flops = self.clusters * len(flops)
        self.clock_gates = self.clusters * len(gates)
        self.logic_gates = self.clusters * (len(self.cluster_cells) - len(flops) - len(gates))

        def area(master):
            width, height = macros[master]["size"]
            return width * height

        self.cluster_area = (sum(area(master) for master in self.cluster_cells)
                             + self.ties * area(self.tie_low) + area(self.tie_high))
        self.area = self.clusters * self.cluster_area

    def is_spare(self, name):
        return name.startswith(self.prefix)

    def cluster_of(self, name):
        match = re.match(rf"{re.escape(self.prefix)}c(\d+)_", name)
        return f"{self.prefix}c{match.group(1)}" if match else None

    # Instance names and masters of one cluster, as place_spare_clusters names them
    def members(self, index):
        cluster = f"{self.prefix}c{index:02d}"
        members = {f"{cluster}_{number:02d}": master for number, master in enumerate(self.cluster_cells)}
        for number in range(self.ties):
            members[f"{cluster}_tie_low{number}"] = self.tie_low
        members[f"{cluster}_tie_high"] = self.tie_high
        return cluster, members

    def summary(self):
        return (f"{self.clusters} clusters of {self.cluster_size} cells ({len(self.cluster_cells)} listed, "
                f"{self.ties} tie-low for {self.inputs} inputs, 1 tie-high)")


# Spare cells are placed after global placement, so a synthesized netlist and the stages
# before 3_1 hold none.
def expected_in(path):
    name = Path(path).name
    stage = STAGE.match(name)
    if stage:
        return (int(stage.group(1)), int(stage.group(2))) >= (3, 1)
    return "synth" not in Path(path).parts


# One line of a check on a count of spare cells against the plan; a design before spare
# placement must hold none.
def judge_count(plan, found, planned, what, path):
    if not expected_in(path):
        ok = found == 0
        return ok, f"{found} spare {what}, none expected before global placement ({Path(path).name})"
    ok = found == planned
    return ok, f"{found} spare {what} by prefix {plan.prefix}, {planned} planned"


def report_plan(plan):
    print(f"spare plan of {plan.level}: {plan.summary()}, {plan.cells} cells, {plan.flops} flops, "
          f"{plan.clock_gates} clock gates, {plan.logic_gates} logic gates, {plan.area:.2f} um2")


if __name__ == "__main__":
    import argparse

    from netlist import read_lef

    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("level", nargs="+", choices=LEVELS)
    arguments = parser.parse_args()
    macros = read_lef(arguments.lef)
    for level in arguments.level:
        report_plan(Plan(level, macros))
    print("PASS")
