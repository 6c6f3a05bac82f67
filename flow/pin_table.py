import argparse
import math
import re
import sys
import textwrap
from collections import Counter
from fractions import Fraction
from pathlib import Path

EDGES = ("north", "south", "west", "east")
EDGE_CAPTIONS = {
    "north": "North edge, west to east",
    "south": "South edge, west to east",
    "west": "West edge, south to north",
    "east": "East edge, south to north",
}
SUPPLY_USES = ("POWER", "GROUND")
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
DOC_COMMAND = "make pins-doc"

# DEF pin orientations as maps of (x, y) about the pin's own origin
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


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, (x0, y0, x1, y1)) in database units
        self.vias = []  # (via, x, y)

    @property
    def supply(self):
        return self.use in SUPPLY_USES


class Block:
    def __init__(self, name):
        self.name = name
        self.units = 1000
        self.size = None
        self.pins = {}


def to_units(text, units):
    return round(float(text) * units)


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# LEF ABSTRACT
def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return text.replace(";", " ; ").split()


def skip_statement(tokens, position):
    while tokens[position] != ";":
        position += 1
    return position + 1


def skip_until_end(tokens, position, name):
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        position += 1
    return position + 2


def read_lef(path, macro=None, units=None):
    """Read one macro of a LEF file. Coordinates are scaled by `units` per micron, else by the LEF's own."""
    tokens = lef_tokens(path)
    position = 0
    database = 1000
    blocks = []
    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS":
            end = skip_until_end(tokens, position, "UNITS")
            for index in range(position, end - 2):
                if tokens[index:index + 2] == ["DATABASE", "MICRONS"]:
                    database = int(float(tokens[index + 2]))
            position = end
        elif word in LEF_SECTIONS:
            position = skip_until_end(tokens, position, word)
        elif word in LEF_BLOCKS:
            position = skip_until_end(tokens, position, tokens[position + 1])
        elif word == "MACRO":
            block, position = read_macro(tokens, position + 2, tokens[position + 1], units or database)
            block.units = units or database
            blocks.append(block)
        elif word == "END" and tokens[position + 1] == "LIBRARY":
            break
        else:
            position = skip_statement(tokens, position)

    chosen = [block for block in blocks if macro is None or block.name == macro]
    if len(chosen) != 1:
        names = ", ".join(block.name for block in blocks) or "none"
        sys.exit(f"{path}: expected one macro{' ' + macro if macro else ''}, found {names}")
    return chosen[0]


def read_macro(tokens, position, name, units):
    block = Block(name)
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        word = tokens[position]
        if word == "SIZE":
            block.size = (to_units(tokens[position + 1], units), to_units(tokens[position + 3], units))
            position = skip_statement(tokens, position)
        elif word == "ORIGIN":
            # The pins are read in the frame of the outline, which an offset origin would move.
            if float(tokens[position + 1]) != 0 or float(tokens[position + 2]) != 0:
                sys.exit(f"macro {name}: ORIGIN {tokens[position + 1]} {tokens[position + 2]} is not handled, only 0 0")
            position = skip_statement(tokens, position)
        elif word == "PIN":
            pin, position = read_lef_pin(tokens, position + 2, tokens[position + 1], units)
            block.pins[pin.name] = pin
        elif word == "OBS":
            position = tokens.index("END", position) + 1
        else:
            position = skip_statement(tokens, position)
    return block, position + 2


def read_lef_pin(tokens, position, name, units):
    pin = Pin(name)
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        word = tokens[position]
        if word == "DIRECTION":
            pin.direction = tokens[position + 1]
            position = skip_statement(tokens, position)
        elif word == "USE":
            pin.use = tokens[position + 1]
            position = skip_statement(tokens, position)
        elif word == "PORT":
            position = read_lef_port(tokens, position + 1, pin, units)
        else:
            position = skip_statement(tokens, position)
    return pin, position + 2


def read_lef_port(tokens, position, pin, units):
    layer = None
    while tokens[position] != "END":
        word = tokens[position]
        end = skip_statement(tokens, position)
        values = tokens[position + 1:end - 1]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if values[:1] == ["ITERATE"]:
            sys.exit(f"pin {pin.name}: ITERATE shapes are not read")
        if word == "LAYER":
            layer = tokens[position + 1]
        elif word == "RECT":
            numbers = [to_units(value, units) for value in values[:4]]
            pin.shapes.append((layer, box([numbers[0:2], numbers[2:4]])))
        elif word == "POLYGON":
            numbers = [to_units(value, units) for value in values]
            pin.shapes.append((layer, box(list(zip(numbers[0::2], numbers[1::2])))))
        elif word == "VIA":
            pin.vias.append((values[2], to_units(values[0], units), to_units(values[1], units)))
        position = end
    return position + 1


# ROUTED DEF
def def_statements(lines):
    text = " ".join(lines).replace(";", " ; ")
    statement = []
    for token in text.split():
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def read_def(path):
    block = Block(None)
    die = None
    pin_lines = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if pin_lines is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                pin_lines.append(line)
            elif words[0] == "DESIGN":
                block.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                block.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS":
                pin_lines = []
    if die is None:
        sys.exit(f"{path} has no DIEAREA")
    if pin_lines is None:
        sys.exit(f"{path} has no PINS section")

    for statement in def_statements(pin_lines):
        if statement and statement[0] == "-":
            pin = read_def_pin(statement)
            # Extra pins of one supply net are written as NAME.extraN.
            name = re.sub(r"\.extra\d+$", "", pin.name)
            if name in block.pins:
                block.pins[name].shapes += pin.shapes
                block.pins[name].vias += pin.vias
            else:
                pin.name = name
                block.pins[name] = pin
    return block, die


def def_points(values):
    points = []
    for index, value in enumerate(values):
        if value == "(":
            points.append((int(values[index + 1]), int(values[index + 2])))
    return points


def read_def_pin(statement):
    pin = Pin(statement[1])
    ports = []
    fields = []
    for token in statement[2:]:
        if token == "+":
            fields.append([])
        elif fields:
            fields[-1].append(token)

    for field in fields:
        key, values = field[0], field[1:]
        points = def_points(values)
        if key == "DIRECTION":
            pin.direction = values[0]
        elif key == "USE":
            pin.use = values[0]
        elif key == "PORT" or (key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and not ports):
            ports.append({"shapes": [], "vias": [], "place": (0, 0, "N")})
        if key == "LAYER":
            ports[-1]["shapes"].append((values[0], box(points)))
        elif key == "POLYGON":
            ports[-1]["shapes"].append((values[0], box(points)))
        elif key == "VIA":
            ports[-1]["vias"].append((values[0], *points[0]))
        elif key in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (*points[0], values[-1])

    for port in ports:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            pin.shapes.append((layer, box([(x + cx, y + cy) for cx, cy in corners])))
        for via, vx, vy in port["vias"]:
            tx, ty = turn(vx, vy)
            pin.vias.append((via, x + tx, y + ty))
    return pin


# COMPARISON
def microns(value, units):
    digits = max(0, math.ceil(math.log10(units)))
    value = Fraction(value) / units
    if (value * 10 ** digits).denominator != 1:
        digits += 1
    return f"{float(value):.{digits}f}"


def shape_text(shape, units):
    layer, rect = shape
    return f"{layer} ({' '.join(microns(value, units) for value in rect)})"


def compare(lef, design, die):
    units = design.units
    differences = []

    width, height = die[-1][0] - die[0][0], die[-1][1] - die[0][1]
    if len(die) != 2:
        differences.append(f"DIEAREA has {len(die)} points, the abstract assumes a rectangle")
    if lef.size is None:
        differences.append("the LEF gives no SIZE")
    elif lef.size != (width, height):
        differences.append(f"LEF SIZE {microns(lef.size[0], units)} by {microns(lef.size[1], units)}, "
                           f"DEF DIEAREA {microns(width, units)} by {microns(height, units)}")
    dx, dy = die[0]

    for name in sorted(set(lef.pins) | set(design.pins)):
        if name not in design.pins:
            differences.append(f"{name}: in the LEF only")
            continue
        if name not in lef.pins:
            differences.append(f"{name}: in the DEF only")
            continue
        lef_pin, def_pin = lef.pins[name], design.pins[name]
        if lef_pin.direction != def_pin.direction:
            differences.append(f"{name}: LEF direction {lef_pin.direction}, DEF direction {def_pin.direction}")

        lef_shapes = Counter((layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)) for layer, (x0, y0, x1, y1) in lef_pin.shapes)
        def_shapes = Counter(def_pin.shapes)
        if lef_shapes != def_shapes:
            only_lef = sorted((lef_shapes - def_shapes).elements())
            only_def = sorted((def_shapes - lef_shapes).elements())
            lef_text = ", ".join(shape_text(shape, units) for shape in only_lef) or "nothing more"
            def_text = ", ".join(shape_text(shape, units) for shape in only_def) or "nothing more"
            differences.append(f"{name}: LEF {lef_text}, DEF {def_text}")

        lef_vias = Counter((via, x + dx, y + dy) for via, x, y in lef_pin.vias)
        if lef_vias != Counter(def_pin.vias):
            differences.append(f"{name}: the pin vias differ")
    return differences


def check(args):
    design, die = read_def(args.def_file)
    lef = read_lef(args.lef, args.macro or design.name, units=design.units)
    differences = compare(lef, design, die)
    print(f"LEF {args.lef}: {len(lef.pins)} pins")
    print(f"DEF {args.def_file}: {len(design.pins)} pins")
    for difference in differences:
        print(f"DIFFERENCE {difference}")
    if differences:
        print(f"LEF and DEF differ in {len(differences)} places")
        return 1
    print(f"LEF and DEF agree on all {len(lef.pins)} pins and on the outline")
    return 0


# PIN TABLE
def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touches = {"north": y1 == height, "south": y0 == 0, "west": x0 == 0, "east": x1 == width}
    return next((edge for edge in EDGES if touches[edge]), "inside")


def bus_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(pins, block):
    """Group signal pins by edge and, within an edge, bus bits that run in order at one pitch on one layer."""
    places = {edge: [] for edge in EDGES + ("inside",)}
    for pin in pins:
        rect = box([point for _, shape in pin.shapes for point in (shape[:2], shape[2:])])
        edge = edge_of(rect, block.size)
        along = rect[0] + rect[2] if edge in ("north", "south") else rect[1] + rect[3]
        layers = sorted({layer for layer, _ in pin.shapes})
        places[edge].append((along, "/".join(layers), pin.name, len(pin.shapes)))

    rows = {}
    for edge, entries in places.items():
        groups = []
        for along, layer, name, count in sorted(entries):
            base, bit = bus_bit(name)
            if groups and bit is not None and count == 1:
                group = groups[-1]
                last = group[-1]
                last_base, last_bit = bus_bit(last[2])
                same_run = last_base == base and last[1] == layer and last[3] == 1 and last_bit is not None
                if same_run and abs(bit - last_bit) == 1:
                    if len(group) == 1:
                        groups[-1].append((along, layer, name, count))
                        continue
                    step = bus_bit(group[1][2])[1] - bus_bit(group[0][2])[1]
                    pitch = group[1][0] - group[0][0]
                    if bit - last_bit == step and along - last[0] == pitch:
                        groups[-1].append((along, layer, name, count))
                        continue
            groups.append([(along, layer, name, count)])
        rows[edge] = groups
    return rows


def row_cells(group, units):
    first, last = group[0], group[-1]
    if len(group) == 1:
        return [f"``{first[2]}``", first[1], microns(Fraction(first[0], 2), units), ""]
    base, first_bit = bus_bit(first[2])
    last_bit = bus_bit(last[2])[1]
    pitch = Fraction(group[1][0] - first[0], 2)
    span = f"{microns(Fraction(first[0], 2), units)} to {microns(Fraction(last[0], 2), units)}"
    return [f"``{base}[{first_bit}:{last_bit}]``", first[1], span, microns(pitch, units)]


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def strap_rows(pin, units):
    rows = []
    runs = {}
    for layer, (x0, y0, x1, y1) in pin.shapes:
        vertical = y1 - y0 >= x1 - x0
        key = (layer, vertical, x1 - x0 if vertical else y1 - y0, (y0, y1) if vertical else (x0, x1))
        runs.setdefault(key, []).append(x0 + x1 if vertical else y0 + y1)

    for (layer, vertical, width, extent), centres in sorted(runs.items()):
        centres.sort()
        across, along = ("x", "y") if vertical else ("y", "x")
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(steps) == 1:
            pitch = microns(Fraction(steps.pop(), 2), units)
            places = f"{across} = {microns(Fraction(centres[0], 2), units)} to {microns(Fraction(centres[-1], 2), units)}"
        else:
            pitch = "varies" if steps else ""
            places = f"{across} = " + ", ".join(microns(Fraction(centre, 2), units) for centre in centres)
        rows.append([f"``{pin.name}``", layer, "vertical" if vertical else "horizontal", str(len(centres)),
                     microns(width, units), pitch, places, f"{along} = {microns(extent[0], units)} to {microns(extent[1], units)}"])
    return rows


def pin_document(block):
    units = block.units
    signals = [pin for pin in block.pins.values() if not pin.supply and pin.shapes]
    supplies = sorted((pin for pin in block.pins.values() if pin.supply), key=lambda pin: (pin.use != "POWER", pin.name))
    rows = signal_rows(signals, block)

    supply_layers = sorted({layer for pin in supplies for layer, _ in pin.shapes})
    lines = [
        f'.. Generated from the LEF abstract by "{DOC_COMMAND}" (flow/pin_table.py doc). Edit the script, not this file.',
        "",
        "Pin placement",
        "-------------",
        "",
        f"The ``{block.name}`` abstract is {microns(block.size[0], units)} by {microns(block.size[1], units)} um. "
        f"It has {len(signals):,} signal pins on its outline and the supply pins "
        + (f"on {' and '.join(supply_layers)}." if supply_layers else "without shapes."),
        "",
    ]

    # Pin shapes
    sizes = {}
    for pin in signals:
        if len(pin.shapes) != 1:
            continue
        layer, (x0, y0, x1, y1) = pin.shapes[0]
        edge = edge_of((x0, y0, x1, y1), block.size)
        if edge in ("north", "south"):
            sizes.setdefault((x1 - x0, y1 - y0), set()).add(layer)
        elif edge in ("west", "east"):
            sizes.setdefault((y1 - y0, x1 - x0), set()).add(layer)
    if sizes:
        parts = [f"{microns(along, units)} um along it and {microns(depth, units)} um deep on {' and '.join(sorted(layers))}"
                 for (along, depth), layers in sorted(sizes.items(), key=lambda item: sorted(item[1]))]
        lines += ["Signal pins are single rectangles at the edge, " + ", and ".join(parts) + ".", ""]

    example_edge, example = next(((edge, group) for edge in EDGES for group in rows[edge] if len(group) > 1), (None, None))
    text = ("Positions are pin centres in um from the lower-left corner of the block, x on the north and south "
            "edges and y on the west and east edges.")
    if example:
        base, first_bit = bus_bit(example[0][2])
        last_bit = bus_bit(example[-1][2])[1]
        start = "west" if example_edge in ("north", "south") else "south"
        text += (" Bits of a bus that lie in order at one pitch on one layer share a row. The range is written in "
                 f"its order along the edge (``{base}[{first_bit}:{last_bit}]`` has bit {first_bit} at the {start} end).")
    lines += [text, ""]

    header = ["Pins", "Layer", "Position (um)", "Pitch (um)"]
    for edge in EDGES + ("inside",):
        if rows[edge]:
            caption = EDGE_CAPTIONS.get(edge, "Inside the outline, by x")
            lines += list_table(caption, header, [row_cells(group, units) for group in rows[edge]])
        elif edge != "inside":
            lines += [f"The {edge} edge has no pins.", ""]

    # Supply pins
    if supplies:
        lines += [
            "The chip grid must connect to the supply pins where its own straps cross them. Each row below is "
            "one set of equal straps.",
            "",
        ]
        header = ["Pin", "Layer", "Orientation", "Straps", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"]
        lines += list_table("Supply pins", header, [row for pin in supplies for row in strap_rows(pin, units)])
    wrapped = [lines[0]] + [line if line.startswith((" ", ".")) else textwrap.fill(line, 100) for line in lines[1:]]
    return "\n".join(wrapped).rstrip() + "\n"


def document(args):
    block = read_lef(args.lef, args.macro)
    if block.size is None:
        sys.exit(f"{args.lef}: macro {block.name} has no SIZE")
    text = pin_document(block)
    if args.output:
        Path(args.output).write_text(text)
        print(f"wrote {args.output}: {len(block.pins)} pins")
    else:
        sys.stdout.write(text)
    return 0


def shapes(args):
    block, die = read_def(args.def_file)
    lines = [f"# Generated from {args.source} by \"{args.command_name}\" (flow/pin_table.py shapes). Edit the script, not this file.",
             "pin\tlayer\tx\ty\twidth\theight"]
    for name in sorted(block.pins):
        pin = block.pins[name]
        if pin.supply:
            continue
        if len(pin.shapes) != 1:
            sys.exit(f"{name} has {len(pin.shapes)} shapes, not one")
        layer, (x0, y0, x1, y1) = pin.shapes[0]
        if (x0 + x1) % 2 or (y0 + y1) % 2:
            sys.exit(f"{name} has no centre on the database grid")
        values = [(x0 + x1) // 2, (y0 + y1) // 2, x1 - x0, y1 - y0]
        lines.append("\t".join([name, layer] + [microns(value, block.units) for value in values]))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.output}: {len(lines) - 2} signal pins")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin table of the block's LEF abstract, and its check against the routed DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    doc = commands.add_parser("doc", help="write the pin table as reStructuredText")
    doc.add_argument("--lef", required=True)
    doc.add_argument("--macro", help="macro to describe when the LEF holds several")
    doc.add_argument("--output", help="file to write, else standard output")
    doc.set_defaults(run=document)

    compare_parser = commands.add_parser("check", help="compare the LEF's pins and size with the routed DEF")
    compare_parser.add_argument("--lef", required=True)
    compare_parser.add_argument("--def", dest="def_file", required=True)
    compare_parser.add_argument("--macro", help="macro to compare, else the DEF's design")
    compare_parser.set_defaults(run=check)

    shapes_parser = commands.add_parser("shapes", help="write the signal pins' layers and shapes of a DEF as a table")
    shapes_parser.add_argument("--def", dest="def_file", required=True)
    shapes_parser.add_argument("--source", required=True, help="name of the layout, for the table's first line")
    shapes_parser.add_argument("--command-name", required=True, help="command that regenerates the table")
    shapes_parser.add_argument("--output", required=True)
    shapes_parser.set_defaults(run=shapes)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
