#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap
from fractions import Fraction
from pathlib import Path

EDGES = ("south", "east", "north", "west")
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
SUPPLY_USES = {"POWER", "GROUND"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
KEYWORDS = ("NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", *PLACEMENTS)

# pin shapes are turned about the placement point, then moved to it
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class Tokens:
    def __init__(self, items, path, lines):
        self.items = items
        self.path = path
        self.lines = lines
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def peek(self):
        return self.items[self.index][0] if self.more() else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def refuse(self, line, detail=None):
        reason = f" ({detail})" if detail else ""
        raise DefError(f"{self.path}:{line}: cannot parse '{self.lines[line]}' in PINS{reason}")

    def take(self):
        if not self.more():
            self.refuse(self.line(), "the statement ends early")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def take_integer(self):
        line = self.line()
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.refuse(line, f"'{token}' is not an integer")
        return int(token)

    def take_point(self):
        self.expect("(")
        point = (self.take_integer(), self.take_integer())
        self.expect(")")
        return point

    def expect(self, word):
        line = self.line()
        token = self.take()
        if token != word:
            self.refuse(line, f"'{word}' expected before '{token}'")


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []


class Port:
    def __init__(self):
        self.shapes = []
        self.placement = None


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def parse_pin(tokens):
    start = tokens.line()
    tokens.expect("-")
    pin = Pin(tokens.take(), start)
    while tokens.more():
        line = tokens.line()
        plus = tokens.take()
        keyword = tokens.take() if plus == "+" and tokens.more() else None
        if plus == "-":
            tokens.refuse(line, "the pin before it has no semicolon")
        if keyword not in KEYWORDS:
            tokens.refuse(line)

        if keyword == "NET":
            tokens.take()
        elif keyword == "DIRECTION":
            pin.direction = tokens.take()
            if pin.direction not in DIRECTIONS:
                raise DefError(f"{tokens.path}:{line}: pin {pin.name} has an unknown direction {pin.direction}")
        elif keyword == "USE":
            pin.use = tokens.take()
            if pin.use not in USES:
                raise DefError(f"{tokens.path}:{line}: pin {pin.name} has an unknown use {pin.use}")
        elif keyword == "PORT":
            pin.ports.append(Port())
        elif keyword in ("LAYER", *PLACEMENTS):
            # a pin written without PORT has one port
            if not pin.ports:
                pin.ports.append(Port())
            port = pin.ports[-1]
            if port.placement is not None:
                raise DefError(f"{tokens.path}:{line}: pin {pin.name} continues a port after its placement")
            if keyword == "LAYER":
                layer = tokens.take()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.take()
                    tokens.take_integer()
                port.shapes.append((layer, tokens.take_point(), tokens.take_point()))
            else:
                point = tokens.take_point()
                orientation = tokens.take()
                if orientation not in ORIENTATIONS:
                    raise DefError(f"{tokens.path}:{line}: pin {pin.name} has an unknown orientation {orientation}")
                port.placement = (point, orientation)
    return pin


def read_def(path):
    digest = hashlib.sha256()
    header = {}
    declared = None
    items = []
    lines = {}
    state = "header"
    with open(path, "rb") as source:
        for number, raw in enumerate(source, 1):
            digest.update(raw)
            if state == "done":
                continue
            text = raw.decode("ascii", errors="replace").strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()

            if state == "header":
                if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    if words[0] in header:
                        raise DefError(f"{path}:{number}: a second {words[0]} statement")
                    header[words[0]] = (text, number)
                elif words[0] == "PINS":
                    match = re.fullmatch(r"PINS (\d+) ;", " ".join(words))
                    if not match:
                        raise DefError(f"{path}:{number}: cannot parse '{text}'")
                    declared = int(match.group(1))
                    state = "pins"
                continue

            if words[:2] == ["END", "PINS"]:
                state = "done"
                continue
            lines[number] = text
            items.extend((word, number) for word in words)

    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if state != "done":
        raise DefError(f"{path}: the PINS section has no END PINS")

    design = parse_header(path, header, "DESIGN", r"DESIGN (\S+) ;")
    units = parse_header(path, header, "UNITS", r"UNITS DISTANCE MICRONS (\d+) ;")
    die = parse_header(path, header, "DIEAREA", r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
    die = tuple(int(value) for value in die)
    units = int(units[0])
    if units <= 0 or die[0] >= die[2] or die[1] >= die[3]:
        raise DefError(f"{path}: UNITS or DIEAREA out of range")

    # split the section into statements, each from its dash to its semicolon
    pins = []
    statement = []
    for item in items:
        if not statement and item[0] != "-":
            raise DefError(f"{path}:{item[1]}: cannot parse '{lines[item[1]]}' in PINS")
        if item[0] == ";":
            pins.append(parse_pin(Tokens(statement, path, lines)))
            statement = []
        else:
            statement.append(item)
    if statement:
        raise DefError(f"{path}:{statement[0][1]}: the last pin statement has no semicolon")

    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    names = [pin.name for pin in pins]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            raise DefError(f"{path}: pin {name} is written {names.count(name)} times")
    return design[0], units, die, pins, digest.hexdigest()


def parse_header(path, header, keyword, pattern):
    if keyword not in header:
        raise DefError(f"{path}: no {keyword} statement before PINS")
    text, number = header[keyword]
    match = re.fullmatch(pattern, " ".join(text.split()))
    if not match:
        raise DefError(f"{path}:{number}: cannot parse '{text}'")
    return match.groups()


def port_rectangles(path, pin):
    if not pin.ports:
        raise DefError(f"{path}:{pin.line}: pin {pin.name} has no shape and no placement")
    result = []
    for port in pin.ports:
        if not port.shapes:
            raise DefError(f"{path}:{pin.line}: pin {pin.name} has a port without a shape")
        if port.placement is None:
            raise DefError(f"{path}:{pin.line}: pin {pin.name} has a port without a placement")
        (origin_x, origin_y), orientation = port.placement
        rectangles = []
        for layer, low, high in port.shapes:
            corners = [ORIENTATIONS[orientation](*corner) for corner in (low, high)]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            rectangles.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        result.append(rectangles)
    return result


def touched_edges(box, die):
    touched = []
    if box[1] == die[1]:
        touched.append("south")
    if box[2] == die[2]:
        touched.append("east")
    if box[3] == die[3]:
        touched.append("north")
    if box[0] == die[0]:
        touched.append("west")
    return touched


def outside(box, die):
    return box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]


def place_pins(path, units, die, pins):
    rows = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        ports = port_rectangles(path, pin)
        if pin.use in SUPPLY_USES:
            layers = {}
            reached = set()
            for rectangles in ports:
                for layer, box in rectangles:
                    if outside(box, die):
                        raise DefError(f"{path}:{pin.line}: a shape of supply pin {pin.name} lies outside the die")
                    layers[layer] = layers.get(layer, 0) + 1
                    reached.update(touched_edges(box, die))
            supplies.append((pin, layers, [edge for edge in EDGES if edge in reached]))
            continue

        if pin.direction is None:
            raise DefError(f"{path}:{pin.line}: signal pin {pin.name} has no direction")
        for rectangles in ports:
            boxes = [box for layer, box in rectangles]
            bounds = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))
            centre = (Fraction(bounds[0] + bounds[2], 2), Fraction(bounds[1] + bounds[3], 2))
            places = max(decimal_places(Fraction(value, units)) for value in (1, *centre))
            where = f"centre ({microns(centre[0], units, places)}, {microns(centre[1], units, places)}) um"
            if outside(bounds, die):
                raise DefError(f"{path}:{pin.line}: signal pin {pin.name} extends outside the die ({where})")
            edges = touched_edges(bounds, die)
            if not edges:
                raise DefError(f"{path}:{pin.line}: signal pin {pin.name} touches no die edge ({where})")
            if len(edges) > 1:
                raise DefError(f"{path}:{pin.line}: signal pin {pin.name} touches the {' and '.join(edges)} edges "
                               f"({where})")

            # distance from the corner where the counterclockwise walk enters the edge
            edge = edges[0]
            if edge == "south":
                position, width = centre[0] - die[0], bounds[2] - bounds[0]
            elif edge == "east":
                position, width = centre[1] - die[1], bounds[3] - bounds[1]
            elif edge == "north":
                position, width = die[2] - centre[0], bounds[2] - bounds[0]
            else:
                position, width = die[3] - centre[1], bounds[3] - bounds[1]
            layers = ", ".join(sorted({layer for layer, box in rectangles}, key=natural_key))
            rows[edge].append((position, layers, pin.name, pin.direction.lower(), Fraction(width)))

    for edge in EDGES:
        rows[edge].sort(key=lambda row: (row[0], natural_key(row[1]), natural_key(row[2])))
    return rows, supplies


def decimal_places(value):
    for places in range(13):
        if (value * 10 ** places).denominator == 1:
            return places
    raise DefError(f"{value} has no short decimal form")


def microns(value, units, places=None):
    value = Fraction(value) / units
    if places is None:
        places = decimal_places(value)
    scaled = value * 10 ** places
    sign = "-" if scaled < 0 else ""
    digits = str(abs(scaled.numerator)).rjust(places + 1, "0")
    return sign + (digits[:-places] + "." + digits[-places:] if places else digits)


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_document(design, units, die, rows, supplies, def_path, digest, run):
    values = [value for edge in EDGES for row in rows[edge] for value in (row[0], row[4])]
    places = max(decimal_places(Fraction(value, units)) for value in [1, *values])
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    title = f"{design} pin order"
    signals = len({row[2] for edge in EDGES for row in rows[edge]})
    ports = sum(len(rows[edge]) for edge in EDGES)

    lines = [title, "=" * len(title), ""]
    script = f"scripts/{Path(__file__).name}"
    source = f"``{def_path}`` of {run}" if run else f"``{def_path}``"
    lines.append(f"Generated by ``{script}`` from {source} (sha256 {digest[:16]}); do not edit.")
    lines.append("")
    text = (f"The die of ``{design}`` measures {width} x {height} um and carries {signals} signal pins on its edges "
            f"and {len(supplies)} supply pins. The signal pins are listed counterclockwise from the lower-left "
            "corner, so the south edge runs from west to east, the east edge from south to north, the north edge "
            "from east to west and the west edge from north to south. A position is the distance in um from the "
            "start of the edge in that walk to the centre of the pin, and the width is the pin's extent along the "
            "edge. Pins at the same position are listed by layer, then by name.")
    if ports > signals:
        text += " A pin with several ports is listed once for each port."
    lines.extend([textwrap.fill(text, 79), ""])
    summary = []
    for edge in EDGES:
        layers = sorted({row[1] for row in rows[edge]}, key=natural_key)
        summary.append((edge, len(rows[edge]), ", ".join(layers) if layers else "none"))
    lines.extend(table(("edge", "pins", "layers"), summary))

    for edge in EDGES:
        heading = f"{edge.capitalize()} edge"
        lines.extend(["", heading, "-" * len(heading), ""])
        if not rows[edge]:
            lines.append("No signal pin is placed on this edge.")
            continue
        body = [(name, direction, layer, microns(position, units, places), microns(size, units, places))
                for position, layer, name, direction, size in rows[edge]]
        lines.extend(table(("pin", "direction", "layer", "position (um)", "width (um)"), body))

    lines.extend(["", "Supply pins", "-----------", ""])
    if not supplies:
        lines.append("The DEF holds no supply pin.")
    else:
        lines.append(textwrap.fill("The supply pins are area pins drawn over the power grid, not points on an edge, "
                                   "so they take no place in the order above. The table counts their shapes by layer "
                                   "and names the die edges that a shape reaches.", 79))
        lines.append("")
        body = []
        for pin, layers, reached in supplies:
            counts = ", ".join(f"{layer} {layers[layer]}" for layer in sorted(layers, key=natural_key))
            body.append((pin.name, pin.use.lower(), counts, ", ".join(reached) if reached else "none"))
        lines.extend(table(("pin", "use", "shapes by layer", "edges reached"), body))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a placed DEF as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", help="the run that wrote the DEF, as the document names it")
    arguments = parser.parse_args()

    try:
        design, units, die, pins, digest = read_def(arguments.def_path)
        rows, supplies = place_pins(arguments.def_path, units, die, pins)
        document = write_document(design, units, die, rows, supplies, arguments.def_path, digest,
                                  arguments.run)
    except (DefError, OSError) as error:
        sys.exit(f"pin_order: {error}")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(document, encoding="utf-8", newline="\n")
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    signals = len({row[2] for edge in EDGES for row in rows[edge]})
    print(f"{design}: {signals} signal pins, ports by edge {counts}, {len(supplies)} supply pins, "
          f"written to {output}")


if __name__ == "__main__":
    main()
