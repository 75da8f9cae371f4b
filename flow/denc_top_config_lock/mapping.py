import argparse
import glob
import gzip
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

LANES = 1 << 16
MASK = (1 << LANES) - 1
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SPARE_FUNCTIONS = {
    "SDFHx1": "SDFHx1_ASAP7_75t_R", "INV": "INVx1_ASAP7_75t_R", "BUF": "BUFx2_ASAP7_75t_R",
    "AND2": "AND2x2_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R",
    "OR2": "OR2x2_ASAP7_75t_R", "XOR2": "XOR2x2_ASAP7_75t_R", "XNOR2": "XNOR2x2_ASAP7_75t_R",
    "AO21": "AO21x1_ASAP7_75t_R", "OA21": "OA21x2_ASAP7_75t_R", "AOI21": "AOI21x1_ASAP7_75t_R",
    "AO221": "AO221x1_ASAP7_75t_R",
}
NEW_NET = "eco_lock_{}"


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


# LIBRARY

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            outputs = {}
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():stop])
                if function:
                    outputs[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = outputs
    compiled = {}
    for master, outputs in functions.items():
        for pin, text in outputs.items():
            if text.strip() in ("0", "1"):
                compiled[(master, pin)] = (compile("-1" if text.strip() == "1" else "0", master, "eval"), [])
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            compiled[(master, pin)] = (compile(expression, text, "eval"), names)
    return compiled


# NETLIST

class Design:
    def __init__(self, path, label):
        self.label = label
        module = netlist.pick_module(netlist.read_verilog([path]), "denc_top")
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[bit] = module.directions[port]
        alias = dict(module.assigns)

        def net(bit):
            while bit in alias:
                bit = alias[bit]
            return bit.replace("\\", "")

        self.insts = {}
        self.driver = {}
        self.loads = {}
        for master, raw, pins in module.instances:
            if PHYSICAL.match(master):
                continue
            name = raw.replace("\\", "")
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.insts[name] = (master, connections)
            for pin, wire in connections.items():
                if pin in OUTPUT_PINS or (not master.endswith(("_R", "_L", "_SL")) and self.is_macro_output(master, pin)):
                    self.driver[wire] = (name, pin)
                else:
                    self.loads.setdefault(wire, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[net(port)] = ("<port>", port)
            else:
                self.loads.setdefault(net(port), []).append(("<port>", port))
        self.output_nets = {port: net(port) for port, direction in self.ports.items() if direction == "output"}

    macro_outputs = {}

    def is_macro_output(self, master, pin):
        return pin in self.macro_outputs.get(master, ())

    def base(self, name):
        return name.split("$")[0]


# SIMULATION
# Both netlists draw the same vector for a port, a register of the same name, or a macro pin. The
# APB address counts through all 4,096 values in a quarter of the lanes and through the first 256,
# where the register map lies, in the rest. Select and enable lean high so that writes are taken
# in many lanes.

def port_vector(name):
    if name.startswith("apb_paddr["):
        bit = int(name[len("apb_paddr["):-1])
        word = 0
        for lane in range(LANES):
            address = lane % 4096 if lane < LANES // 4 else lane % 256
            word |= (address >> bit & 1) << lane
        return word
    if name == "scan_en":
        return 0
    generator = random.Random(name)
    if name in ("apb_psel", "apb_penable"):
        return generator.getrandbits(LANES) | generator.getrandbits(LANES)
    return generator.getrandbits(LANES)


def state_vector(name):
    generator = random.Random("state " + name)
    if name.endswith(("apb_reset", "apb_reset_d")):
        return generator.getrandbits(LANES) & generator.getrandbits(LANES)
    return generator.getrandbits(LANES)


class Simulation:
    def __init__(self, design, compiled, holds):
        self.design = design
        self.compiled = compiled
        self.holds = holds          # spare flop: the register whose state it holds
        self.values = {}

    def register(self, name):
        return self.holds.get(name, self.design.base(name))

    def source(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "<port>":
            return port_vector(pin)
        master = self.design.insts[name][0]
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        if FLOP.match(master):
            state = state_vector(self.register(name))
            return ~state & MASK if pin == "QN" else state
        return random.Random(f"macro {name} {pin}").getrandbits(LANES)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            combinational = False
            if driver and driver[0] != "<port>":
                master, connections = self.design.insts[driver[0]]
                combinational = (master, driver[1]) in self.compiled and not FLOP.match(master) \
                    and not CLOCK_GATE.match(master) and not master.startswith("TIE")
            if not combinational:
                self.values[current] = self.source(current)
                stack.pop()
                continue
            code, inputs = self.compiled[(master, driver[1])]
            missing = [connections[pin] for pin in inputs if connections[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {pin: self.values[connections[pin]] for pin in inputs}
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]

    def clock_gate(self, net):
        for _ in range(64):
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return None
            master, connections = self.design.insts[driver[0]]
            if CLOCK_GATE.match(master):
                return driver[0]
            if not REPEATER.match(master):
                return None
            net = connections["A"]
        return None

    # Next state of every register, each output port and each macro input.
    def points(self):
        result = {}
        for name, (master, connections) in self.design.insts.items():
            if FLOP.match(master) and "D" in connections:
                register = self.register(name)
                if name.startswith("spare_") and name not in self.holds:
                    continue
                data = self.value(connections["D"])
                if "SE" in connections:
                    enable = self.value(connections["SE"])
                    data = (enable & self.value(connections["SI"])) | (~enable & data)
                gate = self.clock_gate(connections["CLK"])
                if gate:
                    gate_pins = self.design.insts[gate][1]
                    enable = self.value(gate_pins["ENA"]) | self.value(gate_pins["SE"])
                    data = (enable & data) | (~enable & state_vector(register))
                result[f"register {register}"] = data & MASK
            elif not master.endswith(("_R", "_L", "_SL")):
                for pin, net in connections.items():
                    if (name, pin) in self.design.loads.get(net, []) and not pin.startswith(("CLK", "clk", "dac_clk")):
                        result[f"macro {name}/{pin}"] = self.value(net)
        for port, net in self.design.output_nets.items():
            if not port.startswith("scan_out"):
                result[f"port {port}"] = self.value(net)
        return result


# QUERIES
# Functions of the 1.4 register file, written from the register map of release 1.4 (TAPS = 9,
# so five coefficients a set). Each names the net that a row of the table joins.

CHAN = [0x010 + 4 * channel for channel in range(4)]
COEF = [0x020 + 32 * mode + 4 * tap for mode in range(3) for tap in range(5)]
WEIGHT = [0x080 + 4 * channel for channel in range(4)]
MAPPED_1_4 = [0x000, 0x004, 0x008] + CHAN + COEF + WEIGHT


def queries():
    address = [port_vector(f"apb_paddr[{bit}]") for bit in range(12)]

    def matches(value, care=0xFFF):
        result = MASK
        for bit in range(12):
            if care >> bit & 1:
                result &= address[bit] if value >> bit & 1 else ~address[bit] & MASK
        return result

    def any_of(values):
        result = 0
        for value in values:
            result |= matches(value)
        return result

    def negate(value):
        return ~value & MASK

    psel, penable, pwrite = (port_vector(name) for name in ("apb_psel", "apb_penable", "apb_pwrite"))
    pwdata = [port_vector(f"apb_pwdata[{bit}]") for bit in range(32)]
    apb_reset = state_vector("u_register_file.apb_reset")
    pending = state_vector("u_register_file.request") | state_vector("u_register_file.u_ack_sync.second")
    chan = any_of(CHAN)
    staged = chan | any_of(COEF) | any_of(WEIGHT)
    mapped = any_of(MAPPED_1_4)
    refused = matches(0x008) | ((staged | matches(0x004)) & pending) | (chan & pwdata[0] & pwdata[1])
    error = negate(mapped) | (pwrite & refused)
    return {
        "address_c": ("apb_paddr[11:8] == 0 and apb_paddr[3:0] == 0xC", matches(0x00C, 0xF0F)),
        "address_mid": ("apb_paddr[7:4] != 0", negate(matches(0x000, 0x0F0))),
        "no_error": ("no PSLVERR for the transfer, by the 1.4 rules", negate(error)),
        "write": ("a write taken at this edge, by the 1.4 rules", psel & penable & negate(apb_reset) & pwrite & negate(error)),
        "apb_reset": ("APB reset asserted", apb_reset),
        "not_pwrite": ("apb_pwrite low", negate(pwrite)),
        "psel": ("apb_psel", psel),
        "pwdata0": ("apb_pwdata[0]", pwdata[0]),
        "read_data0": ("apb_prdata[0] of release 1.4", None),
    }


# TABLE

def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 3 or words[1] not in SPARE_FUNCTIONS:
                fail(f"{path} line {number}: expected 'SPARE FUNCTION PIN=NET ...'")
            fields = {}
            for word in words[2:]:
                if "=" not in word:
                    fail(f"{path} line {number}: {word} is not PIN=NET")
                key, value = word.split("=", 1)
                fields[key] = value
            rows.append({"spare": words[0], "function": words[1], "fields": fields, "line": number})
    return rows


def read_positions(path):
    text = netlist.read_text(path)
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    positions = {}
    for entry in section.split(";"):
        name = re.search(r"^\s*-\s+(\S+)\s+\S+", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            positions[name.group(1).replace("\\", "")] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed 1.4 database")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--synth", required=True, help="the patched RTL, synthesized")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--resolved", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--netlist", help="the 1.4 netlist with the table applied")
    arguments = parser.parse_args()

    compiled = read_functions(arguments.liberty)
    macros = netlist.read_lef(arguments.macro_lef) if arguments.macro_lef else {}
    Design.macro_outputs = {name: {pin for pin, direction in macro["pins"].items() if direction == "output"}
                            for name, macro in macros.items()}
    rows = read_table(arguments.table)
    holds = {row["spare"]: row["fields"]["holds"] for row in rows if "holds" in row["fields"]}

    start = Design(arguments.start, "start")
    positions = read_positions(arguments.start_def)
    for row in rows:
        if row["spare"] not in start.insts:
            fail(f"{row['spare']} is not in the start netlist")
        master = start.insts[row["spare"]][0]
        if not master.startswith(SPARE_FUNCTIONS[row["function"]].rsplit("_ASAP7", 1)[0]):
            fail(f"{row['spare']} is {master}, not {row['function']}")

    # QUERIES ON THE 1.4 NETLIST
    simulation = Simulation(start, compiled, {})
    start_points = simulation.points()
    targets = queries()
    cluster = sorted({row["spare"].rsplit("_", 1)[0] for row in rows})
    cells = [position for name, position in positions.items() if any(name.startswith(c + "_") for c in cluster)]
    centre = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))

    def distance(net):
        places = []
        for name, _ in [start.driver.get(net, ("<port>", ""))] + start.loads.get(net, []):
            if name in positions:
                places.append(positions[name])
        return min((math.hypot(x - centre[0], y - centre[1]) for x, y in places), default=1e9)

    def depth(net, candidates):
        steps = 0
        while True:
            driver = start.driver.get(net)
            if not driver or driver[0] == "<port>":
                return steps
            master, connections = start.insts[driver[0]]
            if not REPEATER.match(master) or connections.get("A") not in candidates:
                return steps
            net = connections["A"]
            steps += 1

    moved_queries = {row["fields"]["moves"][1:] for row in rows if "moves" in row["fields"]}
    used = sorted({value[1:] for row in rows for value in row["fields"].values() if value.startswith("@")})
    found = {}
    report = []
    for name in used:
        if name not in targets:
            fail(f"no query named {name}")
        text, vector = targets[name]
        if vector is None:
            vector = start_points["port apb_prdata[0]"]
        positive = [net for net, value in simulation.values.items() if value == vector]
        negative = {net for net, value in simulation.values.items() if value == ~vector & MASK}
        if not positive:
            fail(f"query {name} ({text}) matches no net of the start netlist")
        if name in moved_queries:
            candidates = set(positive) | negative
            ranked = sorted(positive, key=lambda net: (depth(net, candidates), net))
            best = [net for net in ranked if depth(net, candidates) == depth(ranked[0], candidates)]
            if len(best) != 1:
                fail(f"query {name} has no single net at the root of its repeaters: {' '.join(best)}")
            choice = best[0]
            rule = "root of its repeater tree"
        else:
            choice = min(positive, key=lambda net: (distance(net), net))
            rule = "nearest to the cluster"
        found[name] = choice
        report.append(f"@{name:<12} {choice:<14} {distance(choice):6.1f} um  {rule}; "
                      f"{len(positive)} nets match, {len(negative)} inverted  ({text})")

    # EDIT
    # Each spare pin leaves its tie net for the table's net; moved loads come first.
    new_nets = set()
    connections = []    # (instance, pin, old net, new net)
    aliases = {}
    for row in rows:
        master, pins = start.insts[row["spare"]]
        for pin, value in row["fields"].items():
            if pin in ("holds", "moves") or pin not in OUTPUT_PINS:
                continue
            if FLOP.match(master):
                aliases[value] = pins[pin]
            else:
                aliases[value] = NEW_NET.format(value)
                new_nets.add(aliases[value])

    def net_of(value):
        if value.startswith("@"):
            return found[value[1:]]
        if value not in aliases:
            fail(f"net {value} is read but no row drives it")
        return aliases[value]

    moved = []
    for row in rows:
        if "moves" not in row["fields"]:
            continue
        old = net_of(row["fields"]["moves"])
        output = [net_of(value) for pin, value in row["fields"].items() if pin in OUTPUT_PINS][0]
        for load, pin in start.loads.get(old, []):
            if load == "<port>":
                fail(f"{old} drives a port; a port cannot move")
            connections.append((load, pin, old, output))
            moved.append(f"{load}/{pin}")
    ties = set()
    for row in rows:
        master, pins = start.insts[row["spare"]]
        for pin, value in row["fields"].items():
            if pin in ("holds", "moves"):
                continue
            if pin not in pins and pin not in OUTPUT_PINS:
                fail(f"{row['spare']} has no pin {pin}")
            if pin in OUTPUT_PINS:
                if FLOP.match(master):
                    continue
                connections.append((row["spare"], pin, pins.get(pin), net_of(value)))
            else:
                ties.add(pins[pin])
                connections.append((row["spare"], pin, pins[pin], net_of(value)))

    # CHECK BY SIMULATION
    # The edited netlist against the patched RTL's netlist, point by point, from the same random
    # states: every register's next state, every output port and every macro input.
    edited = Design(arguments.start, "edited")
    for instance, pin, old, new in connections:
        master, pins = edited.insts[instance]
        if old is not None and old in edited.loads and (instance, pin) in edited.loads[old]:
            edited.loads[old].remove((instance, pin))
        pins[pin] = new
        if pin in OUTPUT_PINS:
            edited.driver[new] = (instance, pin)
        else:
            edited.loads.setdefault(new, []).append((instance, pin))
    ours = Simulation(edited, compiled, holds).points()
    theirs = Simulation(Design(arguments.synth, "synth"), compiled, {}).points()
    common = sorted(set(ours) & set(theirs))
    differ = [point for point in common if ours[point] != theirs[point]]
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))

    with open(arguments.resolved, "w") as handle:
        handle.write("# Written by flow/denc_top_config_lock/mapping.py from mapping.txt and the 1.4 netlist\n")
        handle.write(f"# cluster {' '.join(cluster)} at ({centre[0]:.1f}, {centre[1]:.1f}) um\n\n# QUERIES\n")
        handle.write("\n".join(report) + "\n\n# PINS\n")
        for instance, pin, old, new in connections:
            handle.write(f"{instance}/{pin:<4} {old or '-':<26} -> {new}\n")
        handle.write(f"\n# CHECK\n{len(common)} points compared with the patched netlist, {len(differ)} differ\n")
        for point in differ[:40]:
            handle.write(f"differs: {point}\n")
        for point in only_theirs:
            handle.write(f"only in the patched netlist: {point}\n")
    touched = sorted({net for _, _, old, new in connections for net in (old, new) if net})
    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by flow/denc_top_config_lock/mapping.py\n")
        for net in sorted(new_nets):
            handle.write(f"eco_net {{{net}}}\n")
        for instance, pin, old, new in connections:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{new}}}\n")
        handle.write(f"set eco_touched_nets {{{' '.join('{' + net + '}' for net in touched)}}}\n")
    summary = {
        "cluster": cluster, "spares_used": [row["spare"] for row in rows], "queries": found,
        "new_nets": sorted(new_nets), "tie_nets": sorted(ties), "moved_pins": moved,
        "touched_nets": touched, "points": len(common), "differ": differ, "only_in_patched": only_theirs,
        "only_in_edited": [point for point in only_ours if not point.startswith("register spare_")],
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)

    if arguments.netlist:
        text = netlist.read_text(arguments.start)
        declarations = "".join(f" wire {net};\n" for net in sorted(new_nets))
        text = re.sub(r"(\bmodule\s+denc_top\b[^;]*;\n)", lambda match: match.group(1) + declarations, text, count=1)
        for instance, pin, old, new in connections:
            pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S)
            match = pattern.search(text)
            body = match.group(2)
            if re.search(r"\." + pin + r"\(", body):
                body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({new})", body)
            else:
                body = body.rstrip() + f",\n    .{pin}({new})"
            text = text[:match.start(2)] + body + text[match.end(2):]
        with open(arguments.netlist, "w") as handle:
            handle.write(text)

    print(f"ECO: {len(rows)} spare cells, {len(touched)} nets touched, {len(moved)} load pins moved")
    print(f"ECO: {len(common)} points compared with the patched netlist, {len(differ)} differ")
    if differ or only_theirs:
        for point in (differ + only_theirs)[:20]:
            print(f"  {point}")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
