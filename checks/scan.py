import argparse
import json
import random
import sys

from netlist import BUFFER, INVERTER, fail, pick_module, read_lef, read_verilog
from spares import LEVELS, Plan, judge_count, spare_prefix

SCAN_FLOP_PREFIX = "SDF"


# Scan chains of each module, from its scan_in bits to its scan_out bits
class Chains:
    def __init__(self, modules, macros, scan_in, scan_out):
        self.modules = modules
        self.macros = macros
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.done = {}
        self.on_chains = {}       # module name: its own flops on its chains

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        if master not in self.macros:
            fail(f"cell {master} is in no LEF and no netlist given")
        return self.macros[master]["pins"].get(pin)

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) == count:
                return bits
        return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def of(self, name):
        if name in self.done:
            return self.done[name]
        module = self.modules[name]

        # NETS, JOINED THROUGH ASSIGNMENTS
        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[root(left)] = root(right)

        loads = {}
        outputs = {}
        for master, instance, pins in module.instances:
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    if direction == "input":
                        loads.setdefault(root(net), []).append((master, instance, bit))
                    elif direction == "output":
                        outputs[(instance, bit)] = root(net)
        ports = {}
        for port in module.ports:
            if module.directions.get(port) == "output" and port == self.scan_out:
                for bit in module.bits(port):
                    ports.setdefault(root(bit), []).append(bit)

        # TRACE
        # From a net, the next element of the chain is the one scan input, submodule scan_in or
        # scan_out bit that it reaches through buffers and inverters; parity counts inversions.

        def next_elements(net, parity, depth=0):
            found = [("port", bit, None, parity) for bit in ports.get(net, [])]
            for master, instance, bit in loads.get(net, []):
                if master.startswith(SCAN_FLOP_PREFIX) and bit == "SI":
                    found.append(("flop", instance, master, parity))
                elif master in self.modules and bit.split("[")[0] == self.scan_in:
                    found.append(("module", instance, (master, bit), parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and bit == "A" and depth < 50:
                    after = outputs.get((instance, "Y"))
                    if after is not None:
                        found += next_elements(after, parity ^ bool(INVERTER.match(master)), depth + 1)
            return found

        chains = {}
        visited_flops = set()
        for start in module.bits(self.scan_in) if self.scan_in in module.directions else []:
            net = root(start)
            length = 0
            parity = False
            path = []
            visited = set()
            while True:
                found = next_elements(net, parity)
                if len(found) != 1:
                    reason = "reaches nothing" if not found else "forks to " + ", ".join(
                        f"{kind} {what}" for kind, what, _, _ in found[:4])
                    fail(f"module {name}: chain from {start} {reason} after {length} flops "
                         f"(last {path[-1] if path else start})")
                kind, what, extra, parity = found[0]
                if kind == "port":
                    chains[start] = {"out": what, "length": length, "inverted": parity, "first": path[:1],
                                     "last": path[-1:]}
                    break
                if what in visited:
                    fail(f"module {name}: chain from {start} loops at {what}")
                visited.add(what)
                if kind == "flop":
                    visited_flops.add(what)
                    length += 1
                    parity = not parity
                    path.append(what)
                    net = outputs.get((what, "QN"))
                else:
                    master, bit = extra
                    inner = self.of(master).get(bit)
                    if inner is None:
                        fail(f"module {master} has no chain from {bit}")
                    length += inner["length"]
                    parity ^= inner["inverted"]
                    path.append(f"{what}/{bit}")
                    net = outputs.get((what, inner["out"]))
                if net is None:
                    fail(f"module {name}: chain from {start} stops at {what}, whose output is unconnected")
        self.done[name] = chains
        self.on_chains[name] = visited_flops
        return chains


# COMMANDS

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trace = commands.add_parser("trace")
trace.add_argument("--top")
trace.add_argument("--lef", nargs="+", required=True)
trace.add_argument("--clocks", nargs="+", required=True)
trace.add_argument("--scan-enable", default="scan_en")
trace.add_argument("--scan-in", default="scan_in")
trace.add_argument("--scan-out", default="scan_out")
trace.add_argument("--bench", required=True)
trace.add_argument("--chains", required=True)
trace.add_argument("--seed", type=int, default=1)
trace.add_argument("netlist", nargs="+")
judge = commands.add_parser("judge")
judge.add_argument("--chains", required=True)
judge.add_argument("log")
arguments = parser.parse_args()

if arguments.command == "trace":
    modules = {}
    sources = {}
    for path in arguments.netlist:
        for name, module in read_verilog([path]).items():
            modules[name] = module
            sources[name] = path
    top = pick_module(modules, arguments.top)
    for port in [arguments.scan_enable, arguments.scan_in, arguments.scan_out] + arguments.clocks:
        if port not in top.directions:
            fail(f"module {top.name} has no port {port}")
    macros = read_lef(arguments.lef)
    tracer = Chains(modules, macros, arguments.scan_in, arguments.scan_out)
    chains = tracer.of(top.name)
    if not chains:
        fail(f"module {top.name} has no chain")

    # FLOPS OFF THE CHAINS AND SPARE FLOPS
    # Each module is judged on its own flops, so the top's figures leave out the tiles' and a
    # module without a plan must hold no spare flop.
    faults = 0
    prefix = spare_prefix()
    for name in sorted(tracer.done):
        flops = [instance for master, instance, _ in modules[name].instances
                 if master.startswith(SCAN_FLOP_PREFIX)]
        off = [flop for flop in flops if flop not in tracer.on_chains[name]]
        if name in LEVELS:
            plan = Plan(name, macros)
            spares = [flop for flop in tracer.on_chains[name] if plan.is_spare(flop)]
            ok, text = judge_count(plan, len(spares), plan.flops, "flops on the chains", sources[name])
        else:
            spares = [flop for flop in tracer.on_chains[name] if flop.startswith(prefix)]
            ok, text = not spares, f"{len(spares)} spare flops on the chains, none planned"
        print(f"module {name}: {len(flops)} scan flops, {len(flops) - len(off)} on its chains; {text}")
        if off:
            print(f"  {len(off)} off every chain, for example {off[0]}")
        faults += bool(off) + (not ok)
    if faults:
        print("FAIL")
        sys.exit(1)

    in_bits = top.bits(arguments.scan_in)
    out_bits = top.bits(arguments.scan_out)
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 2

    # PATTERNS
    # Each chain gets its own random bits; every scan_in bit without a chain is held at 0.
    generator = random.Random(arguments.seed)
    patterns = {start: [generator.randint(0, 1) for _ in range(cycles)] for start in chains}
    with open(arguments.chains, "w") as handle:
        json.dump({"module": top.name, "cycles": cycles, "out_bits": out_bits,
                   "chains": chains, "patterns": patterns}, handle, indent=1)

    # BENCH
    # Inputs are driven at the falling edge and scan_out is read just before the next rising
    # edge, so sample t shows the chain after t + 1 shift edges.
    lines = ["`timescale 1ns/1ps", "", f"module scan_tb;", ""]
    connections = []
    for port in top.ports:
        width = len(top.bits(port))
        declaration = f"[{width - 1}:0] " if port in top.ranges else ""
        kind = "wire" if top.directions[port] == "output" else "reg"
        lines.append(f"  {kind} {declaration}{port}{' = 0' if kind == 'reg' else ''};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  initial begin", f"    {arguments.scan_enable} = 1'b1;"]
    for cycle in range(cycles):
        bits = "".join(str(patterns[bit][cycle]) if bit in patterns else "0" for bit in in_bits)
        lines.append(f"    {arguments.scan_in} = {len(in_bits)}'b{bits};")
        lines.append("    #5 " + " ".join(f"{clock} = 1'b1;" for clock in arguments.clocks))
        lines.append("    #4 $display(\"SCAN %0d %b\", " + f"{cycle}, {arguments.scan_out});")
        lines.append("    #1 " + " ".join(f"{clock} = 1'b0;" for clock in arguments.clocks))
    lines += ["    $display(\"SCAN END\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(arguments.bench, "w") as handle:
        handle.write("// Generated by checks/scan.py from the netlist's scan chains.\n")
        handle.write("\n".join(lines))
    print(f"module {top.name}: {len(chains)} chains, {sum(c['length'] for c in chains.values())} flops, "
          f"longest {longest}, {cycles} shift cycles")
    sys.exit(0)

# JUDGE
# After t + 1 edges the last flop of a chain of length L holds the bit shifted in at cycle
# t + 1 - L, inverted when the chain has an odd number of inversions.

with open(arguments.chains) as handle:
    expected = json.load(handle)
samples = {}
ended = False
try:
    with open(arguments.log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SCAN", "END"]:
                ended = True
            elif len(words) == 3 and words[0] == "SCAN":
                samples[int(words[1])] = words[2]
except OSError as error:
    fail(f"cannot read {arguments.log}: {error.strerror}")
if not ended or len(samples) != expected["cycles"]:
    fail(f"the simulation gave {len(samples)} of {expected['cycles']} samples")

out_bits = expected["out_bits"]
failures = 0
def bit_index(name):
    return int(name.split("[")[1].rstrip("]")) if "[" in name else 0

for start, chain in sorted(expected["chains"].items(), key=lambda item: bit_index(item[0])):
    position = out_bits.index(chain["out"])
    length = chain["length"]
    pattern = expected["patterns"][start]
    wrong = 0
    first_wrong = None
    for cycle in range(length - 1, expected["cycles"]):
        shifted = pattern[cycle + 1 - length] ^ int(chain["inverted"])
        seen = samples[cycle][position]
        if seen != str(shifted):
            wrong += 1
            first_wrong = first_wrong if first_wrong is not None else (cycle, seen, shifted)
    checked = expected["cycles"] - length + 1
    polarity = "inverted" if chain["inverted"] else "not inverted"
    verdict = "ok" if wrong == 0 else f"{wrong} wrong, first at cycle {first_wrong[0]} " \
                                       f"({first_wrong[1]} for {first_wrong[2]})"
    print(f"{start} -> {chain['out']}: {length} flops, {polarity}, {checked} bits checked, {verdict}")
    failures += wrong != 0

print(f"{len(expected['chains'])} chains of {expected['module']}, {failures} failed")
if failures:
    print("FAIL")
    sys.exit(1)
print("PASS")
