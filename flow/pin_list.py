#!/usr/bin/env python3
"""Pin list of a routed level, as a reStructuredText table, from its DEF."""
import argparse
import re
import sys

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SIDES = ["west", "north", "east", "south"]

# DEF orientation to the transform of a pin shape about its placement point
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

# A row ends where the gap to the next shape is more than this many times the
# smallest gap of its group, so a bus split between partitions takes a row for
# each part while a supply's evenly spaced straps keep one.
CLUSTER_GAP = 4

# Pin clauses that say nothing about the shapes
IGNORED_CLAUSES = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class DefError(Exception):
    pass


def routing_layers(lef_path):
    layers = set()
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.add(name)
            elif name and words == ["END", name]:
                name = None
    if not layers:
        raise DefError(f"{lef_path}: no routing layer")
    return layers


def lef_units(lef_path):
    with open(lef_path) as lef:
        match = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)\s*;", lef.read())
    return int(match.group(1)) if match else None


def tokens(text):
    return re.sub(r"([()])", r" \1 ", text).split()


def read_point(words, position, line_number):
    text = " ".join(words[position:position + 4])
    if words[position:position + 1] != ["("] or words[position + 3:position + 4] != [")"]:
        raise DefError(f"line {line_number}: expected a point at '{text}'")
    try:
        return (int(words[position + 1]), int(words[position + 2])), position + 4
    except ValueError:
        raise DefError(f"line {line_number}: point '{text}' is not two integers")


def read_points(words, position, line_number):
    points = []
    while position < len(words) and words[position] == "(":
        point, position = read_point(words, position, line_number)
        points.append(point)
    return points, position


def parse_pin(words, line_number):
    """One pin statement, without its leading '-' and closing ';'."""
    if not words:
        raise DefError(f"line {line_number}: empty pin statement")
    name = words[0]
    pin = {"name": name, "line": line_number, "direction": None, "ports": []}
    clauses = []
    for word in words[1:]:
        if word == "+":
            clauses.append([])
        elif not clauses:
            raise DefError(f"line {line_number}: pin {name}: '{word}' outside a clause")
        else:
            clauses[-1].append(word)

    port = None
    for clause in clauses:
        keyword = clause[0] if clause else ""
        if keyword in ("NET", "USE") and len(clause) == 2:
            continue
        if keyword == "SPECIAL" and len(clause) == 1:
            continue
        if keyword in IGNORED_CLAUSES or keyword.startswith("ANTENNA"):
            continue
        if keyword == "DIRECTION" and len(clause) == 2 and clause[1] in DIRECTIONS:
            pin["direction"] = DIRECTIONS[clause[1]]
            continue
        if keyword == "PORT" and len(clause) == 1:
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
            continue

        # Before DEF 5.7 a pin has one port and no PORT keyword
        if keyword in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER") and port is None:
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)

        if keyword in ("LAYER", "POLYGON") and len(clause) > 1:
            position = 2
            while position < len(clause) and clause[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            points, position = read_points(clause, position, line_number)
            wanted = len(points) == 2 if keyword == "LAYER" else len(points) >= 3
            if position == len(clause) and wanted:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                port["shapes"].append((clause[1], min(xs), min(ys), max(xs), max(ys)))
                continue
        elif keyword in ("FIXED", "PLACED", "COVER") and len(clause) == 6:
            point, position = read_point(clause, 1, line_number)
            if clause[position] in ORIENTATIONS:
                port["placement"] = (point, clause[position])
                continue

        # Via shapes would need the via definitions, which this script does not read
        raise DefError(f"line {line_number}: pin {name}: cannot read '+ {' '.join(clause)}'")
    return pin


def read_def(def_path):
    design = None
    units = None
    die = None
    declared = None
    pins = []
    statement = []
    statement_line = 0
    finished = False
    with open(def_path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = tokens(line.split("#")[0])
            if not words:
                continue

            # Header, up to the pins
            if declared is None:
                if words[0] == "DESIGN" and len(words) == 3:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points, position = read_points(words, 1, line_number)
                    if words[position:] != [";"] or len(points) < 2:
                        raise DefError(f"line {line_number}: cannot read '{line.strip()}'")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif words[0] == "PINS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise DefError(f"line {line_number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                continue

            # Pin statements
            if words == ["END", "PINS"]:
                if statement:
                    raise DefError(f"line {statement_line}: pin statement without ';'")
                finished = True
                break
            for word in words:
                if not statement:
                    if word != "-":
                        raise DefError(f"line {line_number}: expected '-' to start a pin, found '{word}'")
                    statement_line = line_number
                    statement.append(word)
                elif word == ";":
                    pins.append(parse_pin(statement[1:], statement_line))
                    statement = []
                else:
                    statement.append(word)

    if declared is None:
        raise DefError("no PINS section")
    if not finished:
        raise DefError("PINS section without END PINS")
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins, {len(pins)} read")
    if die is None:
        raise DefError("no DIEAREA")
    return design, units, die, pins


def side_of(rectangle, die):
    x1, y1, x2, y2 = rectangle
    touches = {"west": x1 <= die[0], "north": y2 >= die[3], "east": x2 >= die[2], "south": y1 <= die[1]}
    return " and ".join(side for side in SIDES if touches[side])


def placed_shapes(pin, die, layers):
    if not any(port["shapes"] for port in pin["ports"]):
        raise DefError(f"pin {pin['name']} (line {pin['line']}) has no shape")
    shapes = []
    for port in pin["ports"]:
        if port["shapes"] and port["placement"] is None:
            raise DefError(f"pin {pin['name']} (line {pin['line']}) has a shape but no placement")
        for layer, x1, y1, x2, y2 in port["shapes"]:
            if layer not in layers:
                raise DefError(f"pin {pin['name']} (line {pin['line']}): {layer} is not a routing layer of the LEF")
            (origin_x, origin_y), orientation = port["placement"]
            corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
            rectangle = (origin_x + min(c[0] for c in corners), origin_y + min(c[1] for c in corners),
                         origin_x + max(c[0] for c in corners), origin_y + max(c[1] for c in corners))
            side = side_of(rectangle, die)
            if not side:
                raise DefError(f"pin {pin['name']} (line {pin['line']}): a shape on {layer} stops short of the die edge")
            shapes.append({"layer": layer, "rectangle": rectangle, "side": side})
    return shapes


def bus_key(name):
    name = name.replace("\\", "")
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def micrometres(value, units):
    text = f"{value / units:,.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def span(low, high, units):
    if low == high:
        return micrometres(low, units)
    return f"{micrometres(low, units)} to {micrometres(high, units)}"


def index_ranges(indices):
    if None in indices:
        return ""
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return "[" + ", ".join(str(high) if high == low else f"{high}:{low}" for high, low in ranges) + "]"


def centre(shape):
    x1, y1, x2, y2 = shape["rectangle"]
    return (x1 + x2) / 2, (y1 + y2) / 2


def along_edge(shape):
    x, y = centre(shape)
    return y if "west" in shape["side"] or "east" in shape["side"] else x


def row_of(base, direction, run, units):
    """Sort key and cells of one row, for shapes sorted along their edge."""
    indices = [index for index, shape in run]
    xs = [centre(shape)[0] for index, shape in run]
    ys = [centre(shape)[1] for index, shape in run]
    positions = [along_edge(shape) for index, shape in run]
    steps = {second - first for first, second in zip(positions, positions[1:])}
    pitch, order = "--", "--"
    if len(run) > 1:
        pitch = micrometres(steps.pop(), units) if len(steps) == 1 else "uneven"
        if None in indices:
            order = "--"
        elif indices == sorted(indices):
            order = "ascending"
        elif indices == sorted(indices, reverse=True):
            order = "descending"
        else:
            order = "mixed"

    first = run[0][1]
    x1, y1, x2, y2 = first["rectangle"]
    side = first["side"]
    key = (SIDES.index(side) if side in SIDES else len(SIDES), side, positions[0], base)
    cells = [f"``{base}{index_ranges(indices)}``", direction, side, first["layer"],
             span(min(xs), max(xs), units), span(min(ys), max(ys), units),
             f"{micrometres(x2 - x1, units)} x {micrometres(y2 - y1, units)}",
             str(len(run)), pitch, order]
    return key, cells


def rows_of(base, direction, members, units):
    """Rows of one pin or bus, one for each cluster of like shapes along an edge."""
    groups = {}
    for index, shape in members:
        x1, y1, x2, y2 = shape["rectangle"]
        groups.setdefault((shape["side"], shape["layer"], x2 - x1, y2 - y1), []).append((index, shape))
    rows = []
    for group in groups.values():
        group.sort(key=lambda member: along_edge(member[1]))
        positions = [along_edge(shape) for index, shape in group]
        gaps = [second - first for first, second in zip(positions, positions[1:])]
        smallest = min(gaps) if gaps else 0
        run = [group[0]]
        for gap, member in zip(gaps, group[1:]):
            if gap > CLUSTER_GAP * smallest:
                rows.append(row_of(base, direction, run, units))
                run = []
            run.append(member)
        rows.append(row_of(base, direction, run, units))
    return rows


def table(rows, heading):
    header = ["Pin", "Dir", "Side", "Layer", "Centre x (um)", "Centre y (um)", "Size (um)", "Count",
              "Pitch (um)", "Bit order"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {heading}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed level")
    parser.add_argument("--lef", required=True, help="technology LEF, for the routing layers and units")
    parser.add_argument("--output", "-o", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        layers = routing_layers(args.lef)
        design, units, die, pins = read_def(args.def_file)
        units = units or lef_units(args.lef)
        if not units:
            raise DefError("no distance units in the DEF or the LEF")

        groups = {}
        for pin in pins:
            base, index = bus_key(pin["name"])
            shapes = placed_shapes(pin, die, layers)
            if index is not None and len(shapes) > 1:
                raise DefError(f"pin {pin['name']} (line {pin['line']}): a bus bit with {len(shapes)} shapes")
            direction = pin["direction"] or "--"
            groups.setdefault((base, direction), []).extend((index, shape) for shape in shapes)
    except (DefError, OSError, ValueError, UnicodeDecodeError) as error:
        sys.exit(f"pin_list: {args.def_file}: {error}")

    rows = []
    for (base, direction), members in groups.items():
        rows += rows_of(base, direction, members, units)
    rows = [cells for key, cells in sorted(rows)]

    heading = (f"Pins of ``{design}``, by side. Shapes of one pin or bus on one side and layer share a row, "
               f"with the span of their centres, unless a gap of more than {CLUSTER_GAP} times their "
               f"smallest pitch parts them.")
    lines = [f".. Generated by flow/pin_list.py from {args.def_file}. Do not edit.", ""]
    lines += table(rows, heading)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_list: {len(pins)} pins of {design} in {len(rows)} rows, written to {args.output}")


if __name__ == "__main__":
    main()
