import argparse
import re
import sys

EDGES = ["west", "south", "east", "north"]
PIN_START = re.compile(r"^- (\S+)$")
PIN_LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)$")
BLOCKAGE = re.compile(r"^- (LAYER (\S+)|PLACEMENT(?: \+ PARTIAL (\S+))?) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
STRIPE = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


class Unparsed(Exception):
    pass


def read_def(path):
    units = None
    die = None
    pins = []
    blockages = {}
    stripes = []
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section == "PINS":
                statement += " " + text
                if text.endswith(";"):
                    pins.append(parse_pin(statement.strip().rstrip(";").strip(), path, number))
                    statement = ""
            elif section == "BLOCKAGES":
                match = BLOCKAGE.match(text)
                if not match:
                    raise Unparsed(f"{path}:{number}: blockage not read: {text}")
                box = tuple(int(value) for value in match.groups()[3:])
                # a partial blockage (a density limit, such as a gap between
                # tiles) is no keep-out
                kind = match.group(2) or ("partial" if match.group(3) else "placement")
                blockages.setdefault(box, []).append(kind)
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                match = STRIPE.search(text)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if int(width) > 0:
                        stripes.append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)]
            elif text.split()[:1] and text.split()[0] in ("PINS", "BLOCKAGES", "SPECIALNETS"):
                section = text.split()[0]
    if units is None or die is None or not pins:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins, blockages, stripes


def keepout(units, blockages, stripes):
    holes = [box for box, layers in blockages.items() if "placement" in layers]
    if len(holes) != 1:
        raise Unparsed(f"{len(holes)} placement blockages, expected the monitor keep-out alone")
    hole = holes[0]
    layers = [layer for layer in blockages[hole] if layer != "placement"]
    crossing = []
    for net, layer, width, x1, y1, x2, y2 in stripes:
        if layer in layers:
            continue
        half = width // 2
        box = (min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
               max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2))
        if box[0] < hole[2] and hole[0] < box[2] and box[1] < hole[3] and hole[1] < box[3]:
            crossing.append((layer, "horizontal" if y1 == y2 else "vertical",
                             (y1 if y1 == y2 else x1) / units, net, width / units))
    return hole, layers, sorted(set(crossing))


def parse_pin(statement, path, number):
    parts = [part.strip() for part in re.split(r"\s(?=\+ )", statement)]
    start = PIN_START.match(parts[0])
    if not start:
        raise Unparsed(f"{path}:{number}: pin not read: {statement[:80]}")
    name = start.group(1)
    direction = use = None
    shapes = []
    layer = None
    for part in parts[1:]:
        words = part.split()
        if words[1] == "NET" and len(words) == 3:
            continue
        if words[1] == "DIRECTION":
            direction = words[2].lower()
        elif words[1] == "USE":
            use = words[2].lower()
        elif words[1] == "PORT":
            layer = None
        elif PIN_LAYER.match(part):
            match = PIN_LAYER.match(part)
            layer = (match.group(1), [int(value) for value in match.groups()[1:]])
        elif PIN_PLACE.match(part):
            match = PIN_PLACE.match(part)
            if match.group(4) != "N" or layer is None:
                raise Unparsed(f"{path}:{number}: pin {name} placed in {match.group(4)}, only N is read")
            x, y = int(match.group(2)), int(match.group(3))
            x1, y1, x2, y2 = layer[1]
            shapes.append((layer[0], x + x1, y + y1, x + x2, y + y2))
        else:
            raise Unparsed(f"{path}:{number}: pin {name}: {part!r} not read")
    if direction is None or use is None or not shapes:
        raise Unparsed(f"{path}:{number}: pin {name} lacks its direction, use or shape")
    return name, direction, use, shapes


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    for edge, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                          ("south", y1 == die[1]), ("north", y2 == die[3])):
        if touches:
            return edge
    raise Unparsed(f"shape {shape} touches no edge of the die")


def rows(pins, units, die, uses):
    result = []
    for name, direction, use, shapes in pins:
        if use not in uses:
            continue
        for shape in shapes:
            edge = edge_of(shape, die)
            layer, x1, y1, x2, y2 = shape
            width = (y2 - y1) if edge in ("west", "east") else (x2 - x1)
            along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
            depth = (x2 - x1) if edge in ("west", "east") else (y2 - y1)
            result.append((EDGES.index(edge), along, name, direction, edge, (x1 + x2) / 2 / units,
                           (y1 + y2) / 2 / units, layer, width / units, use, depth / units))
    return sorted(result)


def depths(pins):
    values = {row[10] for row in pins}
    if len(values) != 1:
        return ""
    return f" and reach {values.pop():g} um into the outline"


def table(header, lines):
    columns = list(zip(header, *lines))
    widths = [max(len(value) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the block from its final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        units, die, pins, blockages, stripes = read_def(args.def_file)
        signals = rows(pins, units, die, {"signal", "clock", "reset", "scan"})
        supplies = rows(pins, units, die, {"power", "ground"})
        hole, hole_layers, crossing = keepout(units, blockages, stripes)
    except Unparsed as error:
        print(f"pin_table: {error}")
        return 2

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    counts = [f"{sum(1 for row in signals if row[4] == edge)} on the {edge} edge"
              for edge in EDGES if any(row[4] == edge for row in signals)]
    text = [f".. Generated from the final DEF by python3 scripts/pin_table.py {args.def_file} {args.output}",
            "",
            f"Positions are the centres of the pin shapes in um, measured from the lower-left corner of the "
            f"{width:g} x {height:g} um outline with the block in R0. The width is the extent of a pin along "
            f"its edge. The signal pins number {', '.join(counts[:-1])} and {counts[-1]},{depths(signals)}.",
            "",
            "Signal pins",
            "-----------",
            ""]
    text += table(["Pin", "Dir", "Edge", "x", "y", "Layer", "Width"],
                  [(row[2], row[3], row[4], f"{row[5]:.3f}", f"{row[6]:.3f}", row[7], f"{row[8]:.2f}")
                   for row in signals])
    text += ["", "Supply pins", "-----------", ""]
    if supplies:
        edges = [edge for edge in EDGES if any(row[4] == edge for row in supplies)]
        text += [f"The supply pins lie on the {' and '.join(edges)} edges{depths(supplies)}.", ""]
        text += table(["Pin", "Use", "Edge", "x", "y", "Layer", "Width"],
                      [(row[2], row[9], row[4], f"{row[5]:.3f}", f"{row[6]:.3f}", row[7], f"{row[8]:.2f}")
                       for row in supplies])
    else:
        text.append("The DEF has no supply pins.")

    corners = [f"({hole[0] / units:.3f}, {hole[1] / units:.3f})", f"({hole[2] / units:.3f}, {hole[3] / units:.3f})"]
    text += ["", "Keep-out and straps", "-------------------", "",
             f"The keep-out spans {corners[0]} to {corners[1]} um, "
             f"{(hole[2] - hole[0]) / units:g} x {(hole[3] - hole[1]) / units:g} um. "
             f"It is a placement blockage and a routing blockage on {', '.join(hole_layers[:-1])} and "
             f"{hole_layers[-1]}."]
    if crossing:
        text[-1] += " These supply straps of the block cross it, with their centre lines in um:"
        text.append("")
        text += table(["Layer", "Direction", "Centre", "Net", "Width"],
                      [(layer, direction, f"{centre:.3f}", net, f"{width:g}")
                       for layer, direction, centre, net, width in crossing])
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"pin_table: {len(signals)} signal and {len(supplies)} supply pin shapes to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
