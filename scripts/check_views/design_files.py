"""Readers for the DEF, LEF, Liberty and SDC files that the view checks compare."""
import bisect
import gzip
import re


class FormatError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# def

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(orientation, x, y):
    """Point of a pin shape, relative to its placement, after the DEF orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def read_def_header(path):
    """Units, die area and pins of a DEF, stopping at its nets."""
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise FormatError(f"{path}: die area is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[0] == "PINS":
                pins = read_def_pins(handle, path)
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if units is None or die is None or not pins:
        raise FormatError(f"{path}: no UNITS, DIEAREA or PINS")
    return units, die, pins


def read_def_pins(handle, path):
    pins = {}
    statement = []
    for line in handle:
        if line.startswith("END PINS"):
            return pins
        statement.append(line)
        if line.rstrip().endswith(";"):
            name, pin = def_pin(" ".join(statement), path)
            pins[name] = pin
            statement = []
    raise FormatError(f"{path}: PINS has no end")


def def_pin(text, path):
    """Name, direction, use and absolute shapes (layer, x1, y1, x2, y2) of one DEF pin."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-":
        raise FormatError(f"{path}: unparsed pin statement: {text.strip()[:80]}")
    name = words[1]
    direction = None
    use = "SIGNAL"
    ports = []
    layer_shapes = []
    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            direction = words[at + 1]
        elif word == "USE":
            use = words[at + 1]
        elif word == "PORT":
            ports.append((layer_shapes, None))
            layer_shapes = []
        elif word == "LAYER":
            numbers = [int(words[index]) for index in (at + 3, at + 4, at + 7, at + 8)]
            if words[at + 2] != "(" or words[at + 6] != "(":
                raise FormatError(f"{path}: unparsed LAYER of pin {name}")
            layer_shapes.append((words[at + 1], *numbers))
            at += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[at + 2]), int(words[at + 3]))
            orientation = words[at + 5]
            if orientation not in ORIENTATIONS:
                raise FormatError(f"{path}: unparsed placement of pin {name}")
            ports.append((layer_shapes, (origin, orientation)))
            layer_shapes = []
            at += 6
            continue
        at += 1
    shapes = []
    for port_shapes, placement in ports:
        if placement is None:
            continue
        (x0, y0), orientation = placement
        for layer, x1, y1, x2, y2 in port_shapes:
            ax, ay = transform(orientation, x1, y1)
            bx, by = transform(orientation, x2, y2)
            shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if direction is None or not shapes:
        raise FormatError(f"{path}: pin {name} has no direction or no placed shape")
    return name, {"direction": direction, "use": use, "shapes": sorted(shapes)}


# lef

def read_lef_macro(path, top):
    """Size, pins and obstructions of one macro of a LEF, in database units of the LEF."""
    with open(path) as handle:
        text = handle.read()
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    units = int(units_match.group(1)) if units_match else 1000
    macro_match = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro_match:
        raise FormatError(f"{path}: no MACRO {top}")
    body = macro_match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise FormatError(f"{path}: macro {top} has no SIZE")
    to_units = lambda value: round(float(value) * units)
    macro = {
        "units": units,
        "size": (to_units(size.group(1)), to_units(size.group(2))),
        "origin": (to_units(origin.group(1)), to_units(origin.group(2))) if origin else (0, 0),
        "pins": {},
        "obstructions": [],
    }
    lines = body.splitlines()
    at = 0
    while at < len(lines):
        words = lines[at].split()
        if words[:1] == ["PIN"]:
            name = words[1]
            end = next((index for index in range(at + 1, len(lines)) if lines[index].split() == ["END", name]), None)
            if end is None:
                raise FormatError(f"{path}: pin {name} has no END")
            macro["pins"][name] = lef_pin(lines[at + 1:end], name, path, to_units)
            at = end + 1
            continue
        if words[:1] == ["OBS"]:
            end = next((index for index in range(at + 1, len(lines)) if lines[index].split() == ["END"]), None)
            if end is None:
                raise FormatError(f"{path}: OBS has no END")
            macro["obstructions"] = lef_shapes(lines[at + 1:end], "OBS", path, to_units)
            at = end + 1
            continue
        at += 1
    return macro


def lef_pin(lines, name, path, to_units):
    direction = None
    use = "SIGNAL"
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif words[:1] == ["USE"]:
            use = words[1]
    port_lines = [line for line in lines if line.split()[:1] in (["LAYER"], ["RECT"])]
    shapes = lef_shapes(port_lines, name, path, to_units)
    if direction is None or not shapes:
        raise FormatError(f"{path}: pin {name} has no direction or no shape")
    return {"direction": direction, "use": use, "shapes": sorted(shapes)}


def lef_shapes(lines, owner, path, to_units):
    shapes = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            x1, y1, x2, y2 = (to_units(word) for word in words[1:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise FormatError(f"{path}: unparsed line in {owner}: {line.strip()}")
    return shapes


# liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    at = 0
    end = len(text.rstrip())
    while at < end:
        match = TOKEN.match(text, at)
        if not match or match.end() == at:
            raise FormatError(f"unparsed Liberty text at offset {at}: {text[at:at + 40]!r}")
        at = match.end()
        if match.group(1) or match.group(4):
            continue
        yield match.group(2) or match.group(3) or match.group(5)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.names[0] if self.names else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    with open_text(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def expect(word):
        nonlocal position
        if tokens[position] != word:
            raise FormatError(f"{path}: expected {word!r}, found {tokens[position]!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[key] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(key, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    expect(";")
                    group.attributes[key] = values
            else:
                raise FormatError(f"{path}: unparsed Liberty statement at {key!r}")
        position += 1

    kind = tokens[position]
    position += 1
    names = arguments()
    expect("{")
    library = Group(kind, names)
    group_body(library)
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    """A one- or two-dimensional Liberty table, looked up by linear interpolation."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.indexes = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}") or (template and template.attributes.get(f"index_{axis}"))
            variable = template and template.attributes.get(f"variable_{axis}")
            if index is None:
                break
            self.indexes.append(numbers(index))
            self.variables.append(variable)
        values = [numbers([row]) for row in group.attributes["values"]]
        if not self.indexes:
            self.rows = values
        elif len(self.indexes) == 1:
            self.rows = [numbers(group.attributes["values"])]
        else:
            self.rows = values
        expected = [len(self.indexes[0])] if len(self.indexes) == 1 else [len(index) for index in self.indexes]
        if len(self.indexes) == 2 and (len(self.rows) != expected[0] or any(len(row) != expected[1] for row in self.rows)):
            raise FormatError(f"table {group.name()} does not match its indexes")

    @staticmethod
    def bracket(index, value):
        at = bisect.bisect_right(index, value) - 1
        return min(max(at, 0), len(index) - 2)

    @staticmethod
    def curvature_bound(index, values, at):
        """Largest error of linear interpolation in interval at, from the second differences beside it."""
        width = index[at + 1] - index[at]
        second = 0.0
        for start in (at - 1, at):
            if start < 0 or start + 2 >= len(index):
                continue
            x0, x1, x2 = index[start:start + 3]
            y0, y1, y2 = values[start:start + 3]
            divided = ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)
            second = max(second, abs(2 * divided))
        return width * width * second / 8

    def lookup(self, **point):
        """Value at the point and a bound on the interpolation error, by variable name."""
        if not self.indexes:
            return self.rows[0][0], 0.0
        if len(self.indexes) == 1:
            index, values = self.indexes[0], self.rows[0]
            x = point[self.variables[0]]
            at = self.bracket(index, x)
            share = (x - index[at]) / (index[at + 1] - index[at])
            return values[at] + share * (values[at + 1] - values[at]), self.curvature_bound(index, values, at)
        first, second = self.indexes
        x = point[self.variables[0]]
        y = point[self.variables[1]]
        i = self.bracket(first, x)
        j = self.bracket(second, y)
        u = (x - first[i]) / (first[i + 1] - first[i])
        v = (y - second[j]) / (second[j + 1] - second[j])
        rows = self.rows
        value = ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                 + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])
        column = [rows[k][j] + v * (rows[k][j + 1] - rows[k][j]) for k in range(len(first))]
        row = [rows[i][k] + u * (rows[i + 1][k] - rows[i][k]) for k in range(len(second))]
        error = self.curvature_bound(first, column, i) + self.curvature_bound(second, row, j)
        return value, error


def liberty_cell(path, top):
    """Pins of the cell, each with its direction, clock flag and timing groups."""
    library = read_liberty(path)
    templates = {group.name(): group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.name() == top]
    if len(cells) != 1:
        raise FormatError(f"{path}: {len(cells)} cells named {top}")
    pins = {}
    groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        groups.extend(bus.find("pin"))
    for pin in groups:
        timings = []
        for timing in pin.find("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            timings.append({
                "related_pin": timing.attributes.get("related_pin", ""),
                "type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        pins[pin.name()] = {
            "direction": pin.attributes.get("direction"),
            "clock": pin.attributes.get("clock") == "true",
            "capacitance": float(pin.attributes.get("capacitance", 0.0)),
            "timings": timings,
        }
    return pins


# sdc

def sdc_loads(path):
    """Pin load of each port from the set_load lines of a written SDC."""
    loads = {}
    pattern = re.compile(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{([^}]*)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                for port in match.group(2).split():
                    loads[port] = float(match.group(1))
    return loads


def sdc_periods(path):
    """Period of each clock, named after its port, from a written SDC."""
    periods = {}
    pattern = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+.*\[get_ports\s+\{(\S+)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                if match.group(1) != match.group(3):
                    raise FormatError(f"{path}: clock {match.group(1)} is not named after its port {match.group(3)}")
                periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise FormatError(f"{path}: no clocks")
    return periods


def sdc_port_clocks(path):
    """Clock of each port's input or output delay."""
    clocks = {}
    pattern = re.compile(r"^set_(?:input|output)_delay\s.*-clock\s+\[get_clocks\s+\{(\S+)\}\].*\[get_ports\s+\{([^}]+)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                clocks[match.group(2)] = match.group(1)
    return clocks
