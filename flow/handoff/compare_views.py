import argparse
import gzip
import re
import statistics
import sys

SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
TABLES = {
    "cell_rise": "rise",
    "cell_fall": "fall",
    "rise_constraint": "rise",
    "fall_constraint": "fall",
}

# Rows in the order the top's timing meets them: the clock pin, then outputs, then inputs.
ARC_NAMES = {
    ("min_clock_tree_path", ""): (0, "clock tree min"),
    ("max_clock_tree_path", ""): (1, "clock tree max"),
    ("minimum_period", ""): (2, "minimum period"),
    ("min_pulse_width", ""): (3, "min pulse width"),
    ("rising_edge", "early"): (4, "clock to out early"),
    ("rising_edge", "late"): (5, "clock to out late"),
    ("falling_edge", "early"): (6, "clock fall to out early"),
    ("falling_edge", "late"): (7, "clock fall to out late"),
    ("hold_rising", ""): (8, "hold"),
    ("setup_rising", ""): (9, "setup"),
    ("hold_falling", ""): (10, "hold on fall"),
    ("setup_falling", ""): (11, "setup on fall"),
}


class Unreadable(Exception):
    pass


# LIBERTY SYNTAX

TOKEN = re.compile(r'"(?:[^"\\\n]|\\\r?\n|\\.)*"|[(){}:;,]|\\\r?\n|[^\s(){}:;,"\\]+|\n')


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        if not values:
            return default
        value = values[-1]
        return value[0] if len(value) == 1 else value


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_text(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    text = data.decode("utf-8", errors="replace")
    return re.sub(r"/\*.*?\*/", lambda match: "\\\n" * match.group().count("\n"), text, flags=re.S)


def parse_liberty(path):
    # Each token keeps its line in the file and its statement line, which a continuation does not end.
    tokens = []
    line = statement = 1
    source = read_text(path)
    end = 0
    for match in TOKEN.finditer(source):
        if source[end:match.start()].strip():
            raise Unreadable(f"{path}:{line}: cannot read '{source[end:match.start()].strip()[:40]}'")
        end = match.end()
        token = match.group()
        if token == "\n":
            line += 1
            statement += 1
        elif token.startswith("\\"):
            line += 1
        else:
            tokens.append((token, line, statement))
    if source[end:].strip():
        raise Unreadable(f"{path}:{line}: cannot read '{source[end:].strip()[:40]}'")
    position = 0

    def fail(message):
        where = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Unreadable(f"{path}:{where}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][0]
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def statements(group):
        while True:
            token = peek()
            if token is None:
                if group.kind != "":
                    fail(f"group {group.kind} from line {group.line} is not closed")
                return
            if token == "}":
                if group.kind == "":
                    fail("'}' without a group")
                take()
                return
            if token == ";":
                take()
                continue
            name = take()
            name_line, name_statement = tokens[position - 1][1:]
            following = take()
            if following == ":":
                words = []
                while peek() not in (";", "}", None) and tokens[position][2] == name_statement:
                    words.append(unquote(take()))
                if not words:
                    fail(f"attribute {name} has no value")
                group.attributes.setdefault(name, []).append([" ".join(words)])
            elif following == "(":
                arguments = []
                while peek() != ")":
                    token = take()
                    if token in ("(", "{", "}", ";", ":"):
                        fail(f"unexpected '{token}' in the arguments of {name}")
                    if token != ",":
                        arguments.append(unquote(token))
                take()
                if peek() == "{":
                    take()
                    child = Group(name, arguments, name_line)
                    group.groups.append(child)
                    statements(child)
                else:
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                fail(f"cannot read '{name} {following}'")

    root = Group("", [], 0)
    statements(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


# TABLES

def numbers(text, path, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{path}:{where}: cannot read the numbers '{text}'")


class Table:
    def __init__(self, axes, grid):
        self.axes = axes  # (variable kind, index) for each dimension
        self.grid = grid

    def kinds(self):
        return tuple(kind for kind, _ in self.axes)

    def nearest(self, slew, load):
        target = {"slew": slew, "load": load}
        return tuple(min(index, key=lambda value: (abs(value - target[kind]), value)) for kind, index in self.axes)

    def on_grid(self, point):
        return all(value in index for (_, index), value in zip(self.axes, point))

    def value_at(self, point):
        # Linear in each variable between neighboring index points, and beyond the ends as well.
        def along(grid, axes, point):
            if not axes:
                return grid
            (_, index), value = axes[0], point[0]
            if len(index) == 1:
                return along(grid[0], axes[1:], point[1:])
            upper = next((position for position, entry in enumerate(index) if entry >= value), len(index) - 1)
            upper = max(upper, 1)
            low, high = index[upper - 1], index[upper]
            share = (value - low) / (high - low) if high != low else 0.0
            below = along(grid[upper - 1], axes[1:], point[1:])
            above = along(grid[upper], axes[1:], point[1:])
            return below + share * (above - below)
        return along(self.grid, self.axes, point)


def read_table(table, templates, path):
    where = table.line
    values = table.attributes.get("values")
    if not values or len(values) != 1:
        raise Unreadable(f"{path}:{where}: {table.kind} has no single values list")
    rows = [numbers(row, path, where) for row in values[0]]
    template_name = table.names[0] if table.names else ""
    if template_name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Unreadable(f"{path}:{where}: scalar {table.kind} holds more than one value")
        return Table([], rows[0][0])
    if template_name not in templates:
        raise Unreadable(f"{path}:{where}: {table.kind} uses an unknown template '{template_name}'")
    template = templates[template_name]
    axes = []
    for number in (1, 2, 3):
        variable = template.value(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index or len(index[-1]) != 1:
            raise Unreadable(f"{path}:{where}: no index_{number} for {table.kind}")
        if variable in SLEW_VARIABLES:
            kind = "slew"
        elif variable in LOAD_VARIABLES:
            kind = "load"
        else:
            raise Unreadable(f"{path}:{where}: template {template_name} has the variable {variable}")
        index = numbers(index[-1][0], path, where)
        if not index or index != sorted(index):
            raise Unreadable(f"{path}:{where}: index_{number} of {table.kind} is empty or out of order")
        axes.append((kind, index))
    if len(axes) == 1:
        grid = [value for row in rows for value in row]
        if len(grid) != len(axes[0][1]):
            raise Unreadable(f"{path}:{where}: {len(grid)} values against {len(axes[0][1])} indices")
        return Table(axes, grid)
    if len(axes) == 2:
        if len(rows) != len(axes[0][1]):
            raise Unreadable(f"{path}:{where}: {table.kind} has {len(rows)} rows against {len(axes[0][1])} indices")
        for number, row in enumerate(rows, 1):
            if len(row) != len(axes[1][1]):
                raise Unreadable(f"{path}:{where}: row {number} of {table.kind} has {len(row)} values against "
                                 f"{len(axes[1][1])} indices")
        return Table(axes, rows)
    raise Unreadable(f"{path}:{where}: template {template_name} has {len(axes)} variables")


# ARCS
# {pin: (group, direction, {(related pin, timing type, side, edge): table})}

def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                yield name, name, group
        elif group.kind in ("bus", "bundle"):
            bus = group.names[0]
            members = group.children("pin")
            if group.children("timing") or not members:
                yield bus, bus, group
            for member in members:
                for name in member.names:
                    yield name, bus, member


def read_arcs(path, cell_name):
    library = parse_liberty(path)
    templates = {group.names[0]: group for group in library.children("lu_table_template") if group.names}
    cells = library.children("cell")
    if cell_name:
        cells = [cell for cell in cells if cell.names and cell.names[0] == cell_name]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells{' named ' + cell_name if cell_name else ''}, one expected")
    cell = cells[0]

    pins = {}
    for name, group_name, group in pins_of(cell):
        direction = group.value("direction", "")
        timings = group.children("timing")

        # The model writer puts the early times in the group with an sdf_cond, beside a plain
        # group for the late times of the same arc.
        conditions = {}
        for timing in timings:
            key = (timing.value("related_pin", ""), timing.value("timing_type", "combinational"))
            conditions.setdefault(key, set()).add(timing.value("sdf_cond") is not None)
        arcs = {}
        for timing in timings:
            related, timing_type = key = (timing.value("related_pin", ""), timing.value("timing_type", "combinational"))
            side = ""
            if conditions[key] == {True, False}:
                side = "early" if timing.value("sdf_cond") is not None else "late"
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                arc = (related, timing_type, side, TABLES[table.kind])
                if arc in arcs:
                    raise Unreadable(f"{path}:{table.line}: {name} has {timing_type} {TABLES[table.kind]} "
                                     f"from {related} twice")
                arcs[arc] = read_table(table, templates, path)
        if name in pins:
            raise Unreadable(f"{path}:{group.line}: pin {name} is given twice")
        pins[name] = (group_name, direction, arcs)
    if not any(arcs for _, _, arcs in pins.values()):
        raise Unreadable(f"{path}: cell {cell.names[0]} has no timing tables")
    return cell.names[0], pins


# COMPARISON

def arc_label(arc):
    related, timing_type, side, edge = arc
    order, label = ARC_NAMES.get((timing_type, side), (99, f"{timing_type} {side}".strip()))
    return order, label, related, edge


def span(values):
    return f"{min(values):8.1f} {max(values):8.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--slew", type=float, required=True, help="input slew at the pins, ps")
    parser.add_argument("--load", type=float, required=True, help="load on the outputs, fF")
    parser.add_argument("--cell")
    parser.add_argument("old")
    parser.add_argument("new")
    options = parser.parse_args()

    try:
        old_cell, old_pins = read_arcs(options.old, options.cell)
        new_cell, new_pins = read_arcs(options.new, options.cell)
    except (OSError, Unreadable) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    faults = []
    if old_cell != new_cell:
        faults.append(f"the views model different cells, {old_cell} and {new_cell}")
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} only in the old view")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} only in the new view")

    # ROWS BY PIN GROUP AND ARC

    rows = {}
    interpolated = []
    for name in sorted(set(old_pins) & set(new_pins)):
        group, direction, old_arcs = old_pins[name]
        new_group, new_direction, new_arcs = new_pins[name]
        if (group, direction) != (new_group, new_direction):
            faults.append(f"pin {name} is {direction} in {group} in the old view and "
                          f"{new_direction} in {new_group} in the new")
        for arc in sorted(set(old_arcs) | set(new_arcs)):
            order, label, related, edge = arc_label(arc)
            description = f"{name} {label} {edge} from {related or 'no pin'}"
            if arc not in new_arcs:
                faults.append(f"{description}: only in the old view")
                continue
            if arc not in old_arcs:
                faults.append(f"{description}: only in the new view")
                continue
            old_table, new_table = old_arcs[arc], new_arcs[arc]
            if old_table.kinds() != new_table.kinds():
                faults.append(f"{description}: tables by {old_table.kinds()} and {new_table.kinds()}")
                continue

            # Both views are read at the old view's index point, so that a moved index does not
            # count as a change of delay.
            point = old_table.nearest(options.slew, options.load)
            old_value = old_table.value_at(point)
            new_value = new_table.value_at(point)
            if not new_table.on_grid(point):
                interpolated.append(f"{description} at {', '.join(f'{value:g}' for value in point)}")
            key = (order, group, label, related, edge)
            rows.setdefault(key, []).append((name, old_value, new_value))

    # REPORT

    lines = [
        f"Views of {old_cell} at {options.corner}, in ps: each table at the old view's index point nearest "
        f"{options.slew:g} ps of input slew and {options.load:g} fF of output load.",
        f"Old: {options.old}",
        f"New: {options.new}",
        "",
        f"{'group':18} {'arc':22} {'edge':4} {'from':8} {'pins':>5} {'old min':>8} {'old max':>8} "
        f"{'new min':>8} {'new max':>8} {'diff min':>8} {'diff max':>8} {'diff mean':>9}  largest at",
    ]
    for (order, group, label, related, edge), entries in sorted(rows.items()):
        differences = [new - old for _, old, new in entries]
        largest = max(entries, key=lambda entry: abs(entry[2] - entry[1]))
        lines.append(
            f"{group:18} {label:22} {edge:4} {related:8} {len(entries):5d} "
            f"{span([entry[1] for entry in entries])} {span([entry[2] for entry in entries])} "
            f"{min(differences):+8.1f} {max(differences):+8.1f} {statistics.fmean(differences):+9.1f}  "
            f"{largest[0]}")
    lines.append("")
    if interpolated:
        lines.append(f"{len(interpolated)} tables of the new view lack the old view's index point and are "
                     f"interpolated there:")
        lines.extend(f"  {entry}" for entry in interpolated[:10])
        if len(interpolated) > 10:
            lines.append(f"  and {len(interpolated) - 10} more")
        lines.append("")
    if faults:
        lines.append(f"Pins or arcs in one view only, or changed ({len(faults)}):")
        lines.extend(f"  {fault}" for fault in faults[:40])
        if len(faults) > 40:
            lines.append(f"  and {len(faults) - 40} more")
        lines.append(f"FAIL views at {options.corner}")
    else:
        lines.append(f"PASS views at {options.corner}: {sum(len(entries) for entries in rows.values())} arcs "
                     f"on {len(old_pins)} pins in both views")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
