import argparse
import collections
import re
import sys

# DEF pin orientations as maps of a shape's offset from the pin's location.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# TECHNOLOGY LEF

def read_layers(path):
    with open(path) as file:
        return set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", file.read(), re.M))


# BLOCK LEF
# Shapes in database units from the macro's lower-left corner.

def read_lef(path, dbu):
    with open(path) as file:
        tokens = file.read().replace(";", " ; ").split()
    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    name = tokens[macros[0] + 1]
    position = macros[0] + 2
    origin = (0.0, 0.0)
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)

    def units(value):
        return round(float(value) * dbu)

    def read_shapes(owner, layers_seen):
        nonlocal position
        layer = None
        while tokens[position] != "END":
            word = tokens[position]
            if word == "LAYER":
                layer = tokens[position + 1]
                layers_seen.add(layer)
                position = tokens.index(";", position) + 1
            elif word == "RECT":
                values = tokens[position + 1:tokens.index(";", position)]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{path}: unread RECT {' '.join(values)} in {owner}")
                x1, y1, x2, y2 = (units(value) for value in values)
                shift_x, shift_y = units(origin[0]), units(origin[1])
                yield layer, box(x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)
                position = tokens.index(";", position) + 1
            else:
                raise Unreadable(f"{path}: unread {word} in {owner}")
        position += 1

    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == name:
            break
        if word == "ORIGIN":
            origin = (float(tokens[position + 1]), float(tokens[position + 2]))
            position = tokens.index(";", position) + 1
        elif word == "SIZE":
            size = (units(tokens[position + 1]), units(tokens[position + 3]))
            position = tokens.index(";", position) + 1
        elif word == "PIN":
            pin = tokens[position + 1]
            entry = {"direction": None, "use": "SIGNAL", "shapes": [], "layers": set()}
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == pin):
                word = tokens[position]
                if word == "DIRECTION":
                    entry["direction"] = tokens[position + 1]
                    position = tokens.index(";", position) + 1
                elif word == "USE":
                    entry["use"] = tokens[position + 1]
                    position = tokens.index(";", position) + 1
                elif word == "PORT":
                    position += 1
                    entry["shapes"].extend(read_shapes(f"pin {pin}", entry["layers"]))
                elif word in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                    position = tokens.index(";", position) + 1
                else:
                    raise Unreadable(f"{path}: unread {word} in pin {pin}")
            pins[pin] = entry
            position += 2
        elif word == "OBS":
            position += 1
            layers = set()
            for layer, shape in list(read_shapes("OBS", layers)):
                obstructions[layer].append(shape)
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            position = tokens.index(";", position) + 1
        else:
            raise Unreadable(f"{path}: unread {word} in macro {name}")
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    return name, size, pins, obstructions


# FINAL DEF
# Only the header, the DIEAREA and the PINS section are read.

def read_def(path):
    dbu = None
    die = None
    design = None
    statements = []
    with open(path) as file:
        inside = False
        text = []
        for line in file:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                    die = box(*points)
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if line.split()[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise Unreadable(f"{path}: no PINS section")
    if dbu is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the pins")

    pins = {}
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unreadable(f"{path}: unread pin statement {' '.join(tokens[:6])}")
        name = tokens[1]
        entry = {"direction": None, "use": "SIGNAL", "shapes": [], "layers": set()}
        ports = [[]]
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise Unreadable(f"{path}: unread {tokens[position]} in pin {name}")
            word = tokens[position + 1]
            if word in ("NET", "DIRECTION", "USE"):
                if word != "NET":
                    entry[word.lower()] = tokens[position + 2]
                position += 3
            elif word == "SPECIAL":
                position += 2
            elif word == "PORT":
                if ports[-1]:
                    ports.append([])
                position += 2
            elif word == "LAYER":
                layer = tokens[position + 2]
                numbers = []
                position += 3
                while position < len(tokens) and tokens[position] != "+":
                    if tokens[position] not in ("(", ")"):
                        if not re.fullmatch(r"-?\d+", tokens[position]):
                            raise Unreadable(f"{path}: unread LAYER option {tokens[position]} in pin {name}")
                        numbers.append(int(tokens[position]))
                    position += 1
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: unread LAYER shape in pin {name}")
                ports[-1].append(("shape", layer, numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[position + 3]), int(tokens[position + 4]), tokens[position + 6]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{path}: orientation {orientation} of pin {name}")
                ports[-1].append(("place", x, y, orientation))
                position += 7
            else:
                raise Unreadable(f"{path}: unread {word} in pin {name}")
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                raise Unreadable(f"{path}: pin {name} has a port without one location")
            _, x, y, orientation = places[0]
            turn = ORIENTATIONS[orientation]
            for item in port:
                if item[0] != "shape":
                    continue
                _, layer, (x1, y1, x2, y2) = item
                (a, b), (c, d) = turn(x1, y1), turn(x2, y2)
                entry["shapes"].append((layer, box(x + a - die[0], y + b - die[1], x + c - die[0], y + d - die[1])))
                entry["layers"].add(layer)
        pins[name] = entry
    return design, dbu, die, pins


# COMPARISON

def compare(lef_path, def_path, tech_layers):
    faults = []
    notes = []
    design, dbu, die, def_pins = read_def(def_path)
    macro, size, lef_pins, obstructions = read_lef(lef_path, dbu)
    width, height = die[2] - die[0], die[3] - die[1]

    if macro != design:
        faults.append(f"macro {macro}, design {design}")
    if size != (width, height):
        faults.append(f"outline {size[0] / dbu:g} x {size[1] / dbu:g} um, DIEAREA {width / dbu:g} x {height / dbu:g} um")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF only")

    shapes = 0
    outside = collections.defaultdict(list)
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        shapes += len(lef_pin["shapes"])
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        if lef_pin["layers"] != def_pin["layers"]:
            faults.append(f"pin {name}: layers {sorted(lef_pin['layers'])} in the LEF, "
                          f"{sorted(def_pin['layers'])} in the DEF")
        elif collections.Counter(lef_pin["shapes"]) != collections.Counter(def_pin["shapes"]):
            extra = collections.Counter(lef_pin["shapes"]) - collections.Counter(def_pin["shapes"])
            missing = collections.Counter(def_pin["shapes"]) - collections.Counter(lef_pin["shapes"])

            def show(found):
                return ", ".join(f"{layer} ({' '.join(f'{value / dbu:g}' for value in shape)})"
                                 for layer, shape in sorted(found)[:3])
            faults.append(f"pin {name}: LEF has {show(extra) or 'nothing more'}, DEF has {show(missing) or 'nothing more'}")
        outside[f"pin {name}"].extend(lef_pin["shapes"])

    lef_pin_layers = set().union(*(pin["layers"] for pin in lef_pins.values())) if lef_pins else set()
    def_pin_layers = set().union(*(pin["layers"] for pin in def_pins.values())) if def_pins else set()
    if lef_pin_layers != def_pin_layers:
        faults.append(f"pin layers {sorted(lef_pin_layers)} in the LEF, {sorted(def_pin_layers)} in the DEF")
    unknown = (lef_pin_layers | set(obstructions)) - tech_layers
    if unknown:
        faults.append(f"layers {sorted(unknown)} are not in the technology LEF")
    for layer, boxes in obstructions.items():
        outside["obstruction"].extend((layer, shape) for shape in boxes)

    # Shapes past the outline are noted, not failed: the final DEF's supply pins reach past it too.
    for owner, owned in outside.items():
        past = collections.defaultdict(int)
        for layer, shape in owned:
            overhang = max(-shape[0], -shape[1], shape[2] - width, shape[3] - height)
            if overhang > 0:
                past[layer] = max(past[layer], overhang)
        for overhang in sorted(set(past.values())):
            layers = ", ".join(sorted(layer for layer in past if past[layer] == overhang))
            notes.append(f"{owner} reaches {overhang / dbu * 1000:g} nm past the outline on {layers}")

    summary = (f"{macro}: outline {width / dbu:g} x {height / dbu:g} um, {len(lef_pins)} pins with {shapes} shapes "
               f"on {', '.join(sorted(lef_pin_layers))}, obstructions on {len(obstructions)} layers")
    return summary, faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = [f"LEF {options.lef} against DEF {options.def_file}"]
    try:
        summary, faults, notes = compare(options.lef, options.def_file, read_layers(options.tech))
    except (Unreadable, OSError, ValueError, IndexError) as error:
        summary, faults, notes = "unread", [f"cannot compare: {error}"], []
    lines.append(summary)
    lines.extend(f"  note: {note}" for note in notes[:10])
    if len(notes) > 10:
        lines.append(f"  and {len(notes) - 10} more notes")
    lines.extend(f"  {fault}" for fault in faults[:40])
    if len(faults) > 40:
        lines.append(f"  and {len(faults) - 40} more differences")
    lines.append(f"{'FAIL' if faults else 'PASS'} {options.lef}")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
