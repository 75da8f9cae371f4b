import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{};:,.=\#])
""", re.VERBOSE | re.DOTALL)

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ParseError(Exception):
    pass


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(2)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def vt_of(master):
    match = STANDARD_CELL.search(master)
    return match.group(1) if match else None


# VERILOG

def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "line_comment", "block_comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}      # port name: input, output or inout
        self.ranges = {}          # declared name: (msb, lsb)
        self.instances = []       # (master, instance name, {pin: [bit nets, msb first]})
        self.assigns = []         # (left bit, right bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise ParseError("unexpected end of file")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise ParseError(f"expected {value!r}, found {item[1]!r} near token {self.index}")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise ParseError(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        result = {}
        while self.index < len(self.items):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_parenthesis_after("#")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ending=(",", ")"))
                    continue
                if kind == "name" and value not in ("wire", "reg"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise ParseError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise ParseError(f"module {module.name}: unexpected {value!r}")

    def skip_parenthesis_after(self, value):
        self.take(value)
        self.take("(")
        depth = 1
        while depth:
            item = self.take()[1]
            depth += {"(": 1, ")": -1}.get(item, 0)

    def declaration(self, module, direction, ending=(";",)):
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        declared_range = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            declared_range = (msb, lsb)
        while True:
            name = self.take()[1]
            if declared_range:
                module.ranges[name] = declared_range
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            following = self.peek()[1]
            if following == ",":
                if ending != (";",) and self.peek(1)[1] in ("input", "output", "inout"):
                    self.take(",")
                    return
                self.take(",")
                continue
            if following in ending:
                if following == ";":
                    self.take()
                return
            raise ParseError(f"module {module.name}: unexpected {following!r} in a declaration")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result.extend(self.expression(module))
                if self.take()[1] == "}":
                    return result
        if value == ")":
            return []
        self.take()
        if kind == "constant":
            digits = re.sub(r"\s", "", value)
            width_text, _, rest = digits.partition("'")
            base = rest.lstrip("sS")[0].lower()
            body = rest.lstrip("sS")[1:].replace("_", "")
            width = int(width_text) if width_text else 32
            if base == "b":
                text = body.rjust(width, "0")[-width:]
            elif base == "h":
                text = "".join(format(int(c, 16), "04b") if c not in "xXzZ?" else c * 4 for c in body)
                text = text.rjust(width, "0")[-width:]
            else:
                text = format(int(body, 8 if base == "o" else 10), "b").rjust(width, "0")[-width:]
            return [f"'{c.lower()}" for c in text]
        if kind == "number":
            return [f"'{c}" for c in format(int(value), "b")]
        if kind != "name":
            raise ParseError(f"module {module.name}: unexpected {value!r} in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise ParseError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_parenthesis_after("#")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = read_text(path)
        try:
            modules.update(Parser(tokens(text)).modules())
        except ParseError as error:
            fail(f"{path}: {error}")
    if not modules:
        fail(f"no module in {' '.join(paths)}")
    return modules


def pick_module(modules, top):
    if top:
        if top not in modules:
            fail(f"module {top} not found")
        return modules[top]
    instantiated = {master for module in modules.values() for master, _, _ in module.instances}
    roots = [name for name in modules if name not in instantiated]
    if len(roots) != 1:
        fail(f"cannot tell the top module among {', '.join(sorted(roots)) or 'none'}")
    return modules[roots[0]]


# LEF

# Size, class, pin directions and pin uses of every macro and site
def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        current = None
        pin = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                current = {"size": None, "class": None, "pins": {}, "uses": {}}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                current["uses"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
    if not macros:
        fail(f"no MACRO in {' '.join(paths)}")
    return macros


# DEF

def read_def(path):
    text = read_text(path)
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}}
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (name and units and die):
        fail(f"{path}: no DESIGN, UNITS or DIEAREA")
    design["name"] = name.group(1)
    design["units"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y),
                               int(step_x or 0), int(step_y or 0)))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read component {' '.join(words[:4])}")
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        if "+" in words:
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component["status"] = word
                    component["location"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
                elif word == "UNPLACED":
                    component["status"] = word
        design["components"][unescape(words[1])] = component
    if len(design["components"]) != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)}, found {len(design['components'])}")

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for entry in re.split(r";\s*$", nets.group(1), flags=re.M):
            body = entry.split("+")[0]
            words = body.split()
            if len(words) < 2 or words[0] != "-":
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            design["nets"][unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in connections]
    return design


def unescape(name):
    return name.replace("\\", "")
