import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

LANES = 1 << 18
MASK = (1 << LANES) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w* \S+ \(\);\s*$", re.M)
CHANNEL = re.compile(r"^chan\[(\d)\]\.u_channel\.")


# LIBRARY

def read_functions(paths):
    functions = {}
    for path in paths:
        text = netlist.read_text(path)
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
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, text, "eval"), names


# NETLISTS

class Design:
    def __init__(self, path, directions, functions, label):
        self.label = label
        text = netlist.read_text(path)
        text = PHYSICAL.sub("", text)
        modules = netlist.Parser(netlist.tokens(text)).modules()
        top = modules["denc_top"]
        self.ports = {}
        for port in top.ports:
            for bit in top.bits(port):
                self.ports[bit] = top.directions[port]
        self.alias = {}
        for left, right in top.assigns:
            self.alias[left] = right
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.raw_insts = {}
        self.raw_nets = {}
        for master, raw_name, pins in top.instances:
            name = raw_name.replace("\\", "")
            self.raw_insts[name] = raw_name
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = self.net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit)
            self.insts[name] = (master, connections)
            macro = directions.get(master)
            if macro is None:
                netlist.fail(f"{label}: no LEF for {master}")
            for pin, net in connections.items():
                direction = macro["pins"].get(pin)
                if direction is None:
                    netlist.fail(f"{label}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(port)] = ("<port>", port)
            else:
                self.loads.setdefault(self.net(port), []).append(("<port>", port))
        self.functions = functions

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        clean = bit.replace("\\", "")
        self.raw_nets[clean] = bit
        return clean

    def master(self, name):
        return self.insts[name][0]

    def combinational(self, name):
        master = self.master(name)
        return master in self.functions and not SEQUENTIAL.match(master)


# SIMULATION
# The patched netlist and the start database are simulated side by side, 262,144 lanes at once.
# A source's vector follows from its name alone, so a register, macro pin or input port of the
# same name draws the same vector in both. Nets of equal vectors are taken as equal, and the
# equivalence checks of sign-off prove the result. The APB address counts through every value 64
# times, and select, enable, reset and the commit handshake lean towards the values at which a
# write is taken, so that every register's write enable is seen active in a few dozen lanes.
# With the handshake at random, the writes of WEIGHT(2) and WEIGHT(3) were active in no lane,
# and their enables were taken for an unrelated gate's.
RARE = re.compile(r"u_register_file\.(apb_reset|request|u_ack_sync\.second|stale)(\$|\b)")


def source_vector(key):
    kind, name, pin = key
    if kind == "port" and name.startswith("apb_paddr["):
        bit = int(name[len("apb_paddr["):-1])
        period = 1 << bit
        word = ((1 << period) - 1) << period
        length = 2 * period
        while length < LANES:
            word |= word << length
            length *= 2
        return word & MASK
    generator = random.Random("|".join(key))
    if kind == "port" and name in ("apb_psel", "apb_penable"):
        return generator.getrandbits(LANES) | generator.getrandbits(LANES) | generator.getrandbits(LANES)
    if kind == "inst" and RARE.match(name):
        state = generator.getrandbits(LANES) & generator.getrandbits(LANES) & generator.getrandbits(LANES)
        return ~state & MASK if pin == "QN" else state
    return generator.getrandbits(LANES)


class Simulation:
    def __init__(self, design, compiled):
        self.design = design
        self.compiled = compiled
        self.values = {}

    def source_key(self, net):
        source = self.design.driver.get(net)
        if source is None:
            return ("net", "undriven", net)
        name, pin = source
        if name == "<port>":
            return ("port", pin, "")
        return ("inst", name, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if (source is None or source[0] == "<port>" or source[0] not in self.design.insts
                    or not self.design.combinational(source[0])):
                self.values[current] = source_vector(self.source_key(current))
                stack.pop()
                continue
            name, pin = source
            master, connections = self.design.insts[name]
            code, inputs = self.compiled[(master, pin)]
            missing = [connections[input_pin] for input_pin in inputs if connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.values[connections[input_pin]] for input_pin in inputs}
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]


# EDIT

def fresh(net):
    return "eco_weights_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def database_name(name):
    # The database escapes every bracket of a name in which a level before the last has one,
    # as its reader did for the registers of the other generate blocks.
    levels = name.split(".")
    if not any("[" in level for level in levels[:-1]):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class Edit:
    def __init__(self, old):
        self.old = old
        self.new_insts = {}        # name: (master, role)
        self.new_nets = []
        self.connects = []         # (instance, pin, net or candidates)
        self.clocks = []           # (instance, pin, clock port)
        self.removed = []
        self.disconnects = []
        self.reconnected = []      # start pins given a new net
        self.count = 0

    def name(self, stem):
        self.count += 1
        return f"eco_weights_{stem}_{self.count}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="netlist of the routed start database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions = netlist.read_lef(arguments.lef)
    functions = read_functions(arguments.liberty)
    functions["TIEHIx1_ASAP7_75t_R"] = {"H": "1"}
    compiled = {}
    for master, outputs in functions.items():
        for pin, text in outputs.items():
            if text.strip() in ("1", "0"):
                compiled[(master, pin)] = (compile("-1" if text.strip() == "1" else "0", text, "eval"), [])
            else:
                compiled[(master, pin)] = compile_function(text)
    for master in list(directions):
        match = TIE.match(master)
        if match and master not in functions:
            functions[master] = {}
        if match:
            pin = "H" if match.group(1) == "HI" else "L"
            functions[master][pin] = "1" if pin == "H" else "0"
            compiled[(master, pin)] = (compile("-1" if pin == "H" else "0", master, "eval"), [])

    old = Design(arguments.old, directions, functions, "start")
    new = Design(arguments.new, directions, functions, "patched")
    edit = Edit(old)
    log = []

    # CHANNEL BRANCHES
    # Each start cell is labelled with the channels whose registers it feeds. A branch of a 1.2
    # weight net that feeds channel c alone, c > 0, moves to channel c's new register, at the
    # polarity it had.
    owners = {}

    def owner(name):
        if name in owners:
            return owners[name]
        stack = [(name, False)]
        seen = set()
        order = []
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen or current in owners:
                continue
            seen.add(current)
            stack.append((current, True))
            master, connections = old.insts[current]
            for pin, net in connections.items():
                if directions[master]["pins"][pin] != "output":
                    continue
                for load, load_pin in old.loads.get(net, []):
                    if load == "<port>" or not old.combinational(load):
                        continue
                    stack.append((load, False))
        for current in order:
            labels = set()
            master, connections = old.insts[current]
            for pin, net in connections.items():
                if directions[master]["pins"][pin] != "output":
                    continue
                for load, load_pin in old.loads.get(net, []):
                    if load == "<port>":
                        labels.add("other")
                    elif old.combinational(load):
                        labels |= owners.get(load, set())
                    else:
                        match = CHANNEL.match(load)
                        labels.add(f"chan{match.group(1)}" if match else "other")
            owners[current] = labels
        return owners[name]

    def is_repeater(name):
        master = old.master(name)
        return bool(REPEATER.match(master) or INVERTER.match(master))

    def branch_labels(name, pin):
        if name == "<port>":
            return {"other"}
        if old.combinational(name):
            return owner(name)
        match = CHANNEL.match(name)
        return {f"chan{match.group(1)}"} if match else {"other"}

    inverted_new = {}

    def new_register_net(register, polarity):
        master, connections = new.insts[register]
        net = fresh(connections["QN"])
        if not polarity:
            return net
        if register not in inverted_new:
            inverter = edit.name("inverter")
            output = inverter + "_net"
            edit.new_insts[inverter] = ("INVx2_ASAP7_75t_R", "logic")
            edit.new_nets.append(output)
            edit.connects.append((inverter, "A", [net]))
            edit.connects.append((inverter, "Y", [output]))
            inverted_new[register] = output
        return inverted_new[register]

    moved = {}

    def move_branches(net, polarity, targets):
        for load, pin in list(old.loads.get(net, [])):
            labels = branch_labels(load, pin)
            channels = {label for label in labels if label.startswith("chan") and label != "chan0"}
            if not channels:
                continue
            if len(labels) == 1:
                channel = int(next(iter(labels))[4:])
                target = new_register_net(targets[channel], polarity)
                edit.connects.append((load, pin, [target]))
                edit.reconnected.append((load, pin, net, target))
                moved[(load, pin)] = (net, target)
                continue
            if load != "<port>" and is_repeater(load):
                master, connections = old.insts[load]
                output = connections["Y"]
                flip = bool(INVERTER.match(master))
                move_branches(output, polarity ^ flip, targets)
                continue
            netlist.fail(f"{load}/{pin} feeds {', '.join(sorted(labels))} from one gate, which the edit does not split")

    for register, (master, connections) in sorted(old.insts.items()):
        match = re.match(r"^u_register_file\.weight_(rise|fall)\[(\d)\](.*)$", register)
        if not match or not SEQUENTIAL.match(master):
            continue
        field, bit, suffix = match.groups()
        targets = {}
        for channel in (1, 2, 3):
            target = f"u_register_file.chan_weight[{channel}].{field}[{bit}]{suffix}"
            if target not in new.insts:
                netlist.fail(f"the patched netlist has no {target}")
            targets[channel] = target
        move_branches(connections["QN"], False, targets)
    log.append(f"channel branches moved: {len(moved)}")

    # Apply the moves to the start netlist before it is simulated.
    for (load, pin), (net, target) in moved.items():
        old.loads[net].remove((load, pin))
        old.loads.setdefault(target, []).append((load, pin))
        if load != "<port>":
            old.insts[load][1][pin] = target
    for register in new.insts:
        if register.startswith("u_register_file.chan_weight[") and SEQUENTIAL.match(new.master(register)):
            pin = "QN" if "QN" in new.insts[register][1] else "GCLK"
            old.driver[fresh(new.insts[register][1][pin])] = (register, pin)
    old_simulation = Simulation(old, compiled)
    new_simulation = Simulation(new, compiled)

    # New registers drive the same vectors in both designs.
    for register in new.insts:
        if register.startswith("u_register_file.chan_weight[") and new.master(register).startswith("DFF"):
            net = new.insts[register][1]["QN"]
            vector = source_vector(("inst", register, "QN"))
            old_simulation.values[fresh(net)] = vector
            new_simulation.values[net] = vector
    for register, inverted in inverted_new.items():
        net = fresh(new.insts[register][1]["QN"])
        old_simulation.values[inverted] = ~old_simulation.values[net] & MASK

    # Table of the start design's nets by vector.
    by_vector = {}
    for net in list(old.driver):
        vector = old_simulation.value(net)
        by_vector.setdefault(vector, []).append(net)

    # CHANGED POINTS
    changed = []
    for name, (master, connections) in sorted(new.insts.items()):
        if new.combinational(name):
            continue
        present = name in old.insts
        for pin, net in sorted(connections.items()):
            if directions[master]["pins"][pin] == "output":
                continue
            if pin in ("CLK",):
                continue
            new_vector = new_simulation.value(net)
            if present:
                old_net = old.insts[name][1].get(pin)
                if old_net is not None and old_simulation.value(old_net) == new_vector:
                    continue
            changed.append((name, pin, net, present))
    # The scan outputs of the top's own chains are tied low in the RTL and driven by the chains
    # that layout stitched, so they are left as they are.
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port.startswith("scan_out["):
            continue
        net = new.net(port)
        old_net = old.net(port)
        if new_simulation.value(net) == old_simulation.value(old_net):
            continue
        changed.append(("<port>", port, net, True))
    log.append(f"changed points: {len(changed)}")

    # CONES
    realized = {}

    def realize(net):
        if net in realized:
            return realized[net]
        vector = new_simulation.value(net)
        if vector in by_vector:
            realized[net] = by_vector[vector]
            return realized[net]
        inverse = ~vector & MASK
        source = new.driver.get(net)
        if source is None or source[0] == "<port>":
            netlist.fail(f"patched net {net} has no counterpart and no cell to copy")
        name, pin = source
        if not new.combinational(name):
            if name in old.insts:
                netlist.fail(f"register {name} drives {net} with no counterpart")
            realized[net] = [fresh(net)]
            return realized[net]
        if inverse in by_vector:
            inverter = edit.name("inverter")
            edit.new_insts[inverter] = ("INVx2_ASAP7_75t_R", "logic")
            edit.new_nets.append(fresh(net))
            edit.connects.append((inverter, "A", by_vector[inverse]))
            edit.connects.append((inverter, "Y", [fresh(net)]))
            realized[net] = [fresh(net)]
            by_vector[vector] = [fresh(net)]
            return realized[net]
        master, connections = new.insts[name]
        cell = edit.name("logic")
        edit.new_insts[cell] = (master, "logic")
        realized[net] = [fresh(net)]
        for cell_pin, cell_net in sorted(connections.items()):
            if directions[master]["pins"][cell_pin] == "output":
                if cell_net == net:
                    edit.new_nets.append(fresh(net))
                    edit.connects.append((cell, cell_pin, [fresh(net)]))
                continue
            edit.connects.append((cell, cell_pin, realize(cell_net)))

        # Only once its cone is built may the net serve others, or an inverter taken from it
        # could feed the cone itself.
        by_vector[vector] = [fresh(net)]
        return realized[net]

    port_edits = []
    lost_drivers = []
    for name, pin, net, present in changed:
        if name == "<port>":
            old_net = old.net(pin)
            driver = old.driver.get(old_net)
            if driver is None or driver[0] == "<port>":
                netlist.fail(f"output {pin} has no driver in the start design")
            port_edits.append(pin)
            if REPEATER.match(old.master(driver[0])):
                edit.connects.append((driver[0], "A", realize(net)))
                edit.reconnected.append((driver[0], "A", old.insts[driver[0]][1]["A"], net))
                continue
            # The new cone drives the port net itself, and the old driver lets go of it.
            nets = realize(net)
            target = fresh(net)
            port_net = old.raw_nets.get(old_net, old_net)
            if nets == [target] and target in edit.new_nets:
                edit.new_nets.remove(target)
                edit.connects = [(inst, cell_pin, [port_net if candidate == target else candidate for candidate in candidates])
                                 for inst, cell_pin, candidates in edit.connects]
                for key, value in realized.items():
                    realized[key] = [port_net if candidate == target else candidate for candidate in value]
            else:
                buffer = edit.name("port_buffer")
                edit.new_insts[buffer] = ("BUFx2_ASAP7_75t_R", "logic")
                edit.connects.append((buffer, "A", nets))
                edit.connects.append((buffer, "Y", [port_net]))
            edit.disconnects.append((driver[0], driver[1]))
            lost_drivers.append((driver[0], old_net))
            continue
        if not present:
            continue
        edit.connects.append((name, pin, realize(net)))
        edit.reconnected.append((name, pin, old.insts[name][1][pin], net))

    # New registers and clock gates, with their inputs. A flop becomes its scan twin, whose scan
    # pins the stage connects when it stitches the chain.
    new_registers = []
    for name, (master, connections) in sorted(new.insts.items()):
        if name in old.insts or new.combinational(name):
            continue
        match = re.match(r"^u_register_file\.chan_weight\[(\d)\]\.", name)
        if not match:
            netlist.fail(f"unexpected new register {name}")
        channel = int(match.group(1))
        if master.startswith("DFFHQN"):
            twin = master.replace("DFFHQN", "SDFH")
            edit.new_insts[name] = (twin, f"flop {channel}")
            new_registers.append(name)
        elif master.startswith("ICG"):
            edit.new_insts[name] = (master, f"gate {channel}")
        else:
            netlist.fail(f"unexpected new register {name} of {master}")
        for pin, net in sorted(connections.items()):
            direction = directions[master]["pins"][pin]
            if direction == "output":
                edit.new_nets.append(fresh(net))
                edit.connects.append((name, pin, [fresh(net)]))
            elif pin == "CLK" and master.startswith("ICG"):
                source = new.driver.get(net)
                edit.clocks.append((name, pin, source[1] if source and source[0] == "<port>" else net))
            elif pin == "CLK":
                edit.connects.append((name, pin, [fresh(net)]))
            else:
                edit.connects.append((name, pin, realize(net)))

    # SWEEP
    # Start cells whose outputs lost every load are removed, and so on back along their inputs.
    connected = {}
    for inst, pin, nets in edit.connects:
        if inst in old.insts:
            connected[(inst, pin)] = nets
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for (inst, pin), nets in connected.items():
        old_net = old.insts[inst][1].get(pin)
        if old_net is not None and (inst, pin) not in moved:
            load_count[old_net] -= 1
    for driver, old_net in lost_drivers:
        load_count[old_net] = 0
    removed = []
    queue = [old_net for _, old_net in lost_drivers]
    queue += [old.insts[inst][1].get(pin) for inst, pin in connected if (inst, pin) not in moved]
    queue += [net for net, _ in moved.values()]
    removed_set = set()
    reused = {candidate for nets in realized.values() for candidate in nets}
    while queue:
        net = queue.pop()
        if net is None or load_count.get(net, 0) > 0 or net in reused:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "<port>" or source[0] in removed_set:
            continue
        name = source[0]
        if not old.combinational(name):
            continue
        master, connections = old.insts[name]
        outputs = [n for p, n in connections.items() if directions[master]["pins"][p] == "output"]
        if any(load_count.get(output, 0) > 0 or output in reused for output in outputs):
            continue
        removed_set.add(name)
        removed.append(name)
        for pin, input_net in connections.items():
            if directions[master]["pins"][pin] != "output":
                load_count[input_net] -= 1
                queue.append(input_net)
    edit.removed = removed

    # COUNTS
    summary = {
        "changed_points": [f"{name}/{pin}" for name, pin, _, _ in changed],
        "outputs_rebuilt": port_edits,
        "channel_pins_moved": len(moved),
        "new_registers": len(new_registers),
        "new_clock_gates": sum(1 for master, role in edit.new_insts.values() if role.startswith("gate")),
        "new_logic_cells": sum(1 for master, role in edit.new_insts.values() if role == "logic"),
        "cells_added_by_edit": len(edit.new_insts),
        "cells_removed_by_edit": len(removed),
        "removed": removed,
        "removed_by_kind": {},
        "start_pins_reconnected": len(edit.reconnected),
    }
    for name in removed:
        kind = "repeater" if is_repeater(name) else "logic"
        summary["removed_by_kind"][kind] = summary["removed_by_kind"].get(kind, 0) + 1
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)

    # TCL
    def quote(name):
        return "{" + name + "}"

    def instance(name):
        return quote(old.raw_insts.get(name, database_name(name)))

    def net_name(name):
        return quote(old.raw_nets.get(name, name))

    lines = ["# Written by flow/denc_top_weights/patch.py"]
    for name, (master, role) in edit.new_insts.items():
        lines.append(f"eco_cell {instance(name)} {master} {quote(role)}")
    for net in dict.fromkeys(edit.new_nets):
        lines.append(f"eco_net {quote(net)}")
    for inst, pin, nets in edit.connects:
        lines.append(f"eco_connect {instance(inst)} {pin} [list {' '.join(net_name(net) for net in nets)}]")
    for inst, pin in edit.disconnects:
        lines.append(f"eco_disconnect {instance(inst)} {pin}")
    for inst, pin, clock in edit.clocks:
        lines.append(f"eco_clock {instance(inst)} {pin} {quote(clock)}")
    for name in removed:
        lines.append(f"eco_remove {instance(name)}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in log:
        print(line)
    print(f"new cells {len(edit.new_insts)}, removed {len(removed)}, start pins reconnected {len(edit.reconnected)}")


if __name__ == "__main__":
    main()
