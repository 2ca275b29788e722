#!/usr/bin/env python3
"""List the worst supply segments of static IR runs with the standard cells that each one feeds."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import em_check
from em_check import InputError, distance, overlaps

WORST_LISTED = 10
CELLS_LISTED = 8
RADIUS_UM = 10.0
DEAD_END_UM = 40.0
STRAP_REACH_UM = 5.0
AT_REACH_UM = 2.0
SUPPLY_VOLTS = 1.2
RAIL_LAYER = "Metal1"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FILLER = re.compile(r"^sg13g2_(fill|decap)")
FLOP = re.compile(r"^sg13g2_(s?df|dlh|dll)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
GATE_COPY = re.compile(r"_copy\d+$")
KINDS = ["clock gate copy", "clock gate", "clock buffer", "flop", "logic", "tie"]


class Cell:
    __slots__ = ("name", "master", "kind", "x", "y", "width", "row", "power_w")

    def __init__(self, name, master, kind, x, y, width):
        self.name = name
        self.master = master
        self.kind = kind
        self.x = x
        self.y = y
        self.width = width
        self.row = None
        self.power_w = None


def read_nets(path):
    """Instances with a pin on a net marked USE CLOCK, and the supply nets marked USE GROUND."""
    clocked = set()
    ground = set()
    seen = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                for statement in em_check.def_statements(lines, "SPECIALNETS"):
                    if "USE" in statement and statement[statement.index("USE") + 1] == "GROUND":
                        ground.add(statement[1].replace("\\", ""))
            elif words[:1] == ["NETS"]:
                seen = True
                for statement in em_check.def_statements(lines, "NETS"):
                    if "USE" not in statement or statement[statement.index("USE") + 1] != "CLOCK":
                        continue
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        close = statement.index(")", index)
                        if close - index == 3 and statement[index + 1] != "PIN":
                            clocked.add(statement[index + 1].replace("\\", ""))
                        index = close + 1
    if not seen:
        raise InputError(f"{path} has no NETS section")
    return clocked, ground


def cell_kind(name, master, clocked):
    if CLOCK_GATE.match(master):
        return "clock gate copy" if GATE_COPY.search(name) else "clock gate"
    if FLOP.match(master):
        return "flop"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if name in clocked:
        return "clock buffer"
    return "logic"


def read_cells(design, clocked):
    units = design.units
    cells = {}
    for master, placed in design.components.items():
        macro = design.tech.macros[master]
        if macro.block or FILLER.match(master):
            continue
        width, height = macro.size
        for name, at, _ in placed:
            cells[name] = Cell(name, master, cell_kind(name, master, clocked),
                               at[0] / units + width / 2, at[1] / units + height / 2, width)
    return cells


def read_table(path, header, delimiter, what):
    if not path.is_file():
        raise InputError(f"{what} {path} is missing")
    with open(path, newline="") as stream:
        rows = csv.reader(stream, delimiter=delimiter)
        first = next(rows, None)
        if first is None or [field.strip() for field in first] != header:
            raise InputError(f"{path}: the header is not {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise InputError(f"{path} line {number}: {len(row)} fields, not {len(header)}")
            yield number, row


def read_voltages(folder, stem):
    path = folder / f"{stem}.voltage.csv"
    voltages = {}
    for number, row in read_table(path, VOLTAGE_HEADER, ",", "voltage file"):
        try:
            value = float(row[5])
        except ValueError:
            raise InputError(f"{path} line {number}: the voltage is not a number") from None
        if not math.isfinite(value):
            raise InputError(f"{path} line {number}: the voltage is not finite")
        voltages[row[0].replace("\\", "")] = value
    if not voltages:
        raise InputError(f"{path} holds no voltage")
    return voltages


def read_power(path):
    power = {}
    for number, row in read_table(path, POWER_HEADER, "\t", "power table"):
        try:
            value = float(row[5])
        except ValueError:
            raise InputError(f"{path} line {number}: the total power is not a number") from None
        if not math.isfinite(value):
            raise InputError(f"{path} line {number}: the total power is not finite")
        power[row[0].replace("\\", "")] = value
    if not power:
        raise InputError(f"{path} holds no instance")
    return power


def judge_window(design, folder):
    findings = []
    problems = []
    for net in design.nets.values():
        stem = re.sub(r"[^\w.!-]", "_", net.name)
        current_file = folder / f"{stem}.current.csv"
        if not current_file.is_file():
            raise InputError(f"{current_file} is missing")
        em_check.judge_net(design, net, current_file, findings, problems)
        for via in net.via_list:
            via.current = 0.0
            via.segments = 0
    if not findings:
        raise InputError(f"{folder} gives no segment to judge")
    return findings, problems


def rail_of(net, finding, units):
    """The rail that a Metal1 segment runs along, its touching pieces on that line joined."""
    grid = net.shapes.get(RAIL_LAYER)
    if grid is None:
        return None
    point = (finding.x * units, finding.y * units)
    box = (point[0] - units, point[1] - units, point[0] + units, point[1] + units)
    near = [shape for shape in grid.near(box) if shape.kind == "rail" and overlaps(shape.rect, box)]
    if not near:
        return None
    best = min(near, key=lambda shape: distance(shape.rect, point))
    start, low, end, high = best.rect
    grown = True
    while grown:
        grown = False
        for shape in grid.near((start - 1, low, end + 1, high)):
            rect = shape.rect
            if shape.kind != "rail" or rect[1] != low or rect[3] != high or rect[0] > end or rect[2] < start:
                continue
            if rect[0] < start or rect[2] > end:
                start, end = min(start, rect[0]), max(end, rect[2])
                grown = True
    return (start, low, end, high)


def feeds_of(design, net, rail):
    """Centres of the via arrays that join the rail to the layer above."""
    tech = design.tech
    order = tech.order
    above = order.index(RAIL_LAYER) + 1 if RAIL_LAYER in order else None
    if above is None or above >= len(order) or tech.kind.get(order[above]) != "CUT":
        raise InputError(f"the technology LEF has no cut layer above {RAIL_LAYER}")
    grid = net.vias.get(order[above])
    if grid is None:
        return []
    return sorted({via.centre[0] for via in grid.near(rail) if overlaps(via.reach, rail)})


def cells_on(net, box, cells, tolerance):
    grid = net.cell_shapes.get(RAIL_LAYER)
    found = {}
    if grid is None:
        return []
    for shape in grid.near(box):
        if shape.owner is None or shape.owner[0] not in cells:
            continue
        if overlaps(shape.rect, (box[0] - tolerance, box[1] - tolerance, box[2] + tolerance, box[3] + tolerance)):
            found[shape.owner[0]] = cells[shape.owner[0]]
    return list(found.values())


class Place:
    """What a segment feeds: a stretch of rail between its low point and the segment, or cells around it."""

    def __init__(self):
        self.text = []
        self.cells = []
        self.weak = None


def describe_rail(design, net, finding, cells, voltages, ground):
    units = design.units
    place = Place()
    rail = rail_of(net, finding, units)
    if rail is None:
        return None
    rail_y = (rail[1] + rail[3]) / 2 / units
    feeds = feeds_of(design, net, rail)
    x = finding.x * units
    west = max((value for value in feeds if value <= x), default=None)
    east = min((value for value in feeds if value >= x), default=None)
    start = west if west is not None else rail[0]
    end = east if east is not None else rail[2]
    span = cells_on(net, (start, rail[1], end, rail[3]), cells, 1)
    for cell in span:
        cell.row = "north" if cell.y > rail_y else "south"

    # current runs from the feeds to the rail's low point (its high point on a ground net)
    known = [cell for cell in span if cell.name in voltages]
    sign = -1 if ground else 1
    turn_x = min(known, key=lambda cell: sign * voltages[cell.name]).x if known else None
    here = finding.x
    point = "high" if ground else "low"
    if turn_x is None:
        fed = span
        side = "the whole span (no voltages on it)"
    else:
        west_x, east_x = min(here, turn_x), max(here, turn_x)
        fed = [cell for cell in span if west_x - cell.width / 2 <= cell.x <= east_x + cell.width / 2]
        side = f"the cells from x {west_x:.2f} to x {east_x:.2f}, the rail's {point} point being at x {turn_x:.2f}"

    ends = []
    for label, value in (("west", west), ("east", east)):
        if value is None:
            ends.append(f"no feed to the {label}, rail ends at x {(rail[0] if label == 'west' else rail[2]) / units:.2f}")
        else:
            ends.append(f"{label} feed at x {value / units:.2f}")
    if west is None or east is None:
        place.weak = "rail fed from one side only"
    length = (end - start) / units
    fill = {}
    for row in ("south", "north"):
        used = sum(max(0.0, min(cell.x + cell.width / 2, end / units) - max(cell.x - cell.width / 2, start / units))
                   for cell in span if cell.row == row)
        fill[row] = used / length if length > 0 else float("nan")
    place.text.append(f"rail y {rail_y:.2f}, {', '.join(ends)}; span {length:.1f} um, "
                      f"cells fill {100 * fill['south']:.0f}% of the south row and {100 * fill['north']:.0f}% of the north")
    place.text.append(f"feeds {side}")
    place.cells = fed
    return place


def describe_around(design, net, finding, cells, radius):
    units = design.units
    point = (finding.x * units, finding.y * units)
    reach = radius * units
    box = (point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach)
    place = Place()
    grid = net.cell_shapes.get(RAIL_LAYER)
    found = {}
    for shape in grid.near(box) if grid is not None else ():
        if shape.owner and shape.owner[0] in cells and distance(shape.rect, point) <= reach:
            found[shape.owner[0]] = cells[shape.owner[0]]
    place.cells = list(found.values())
    place.text.append(f"cells with a {net.name} pin within {radius:g} um")
    macros = set()
    for grid in net.shapes.values():
        for shape in grid.near(box):
            if shape.kind == "macro pin" and shape.owner and distance(shape.rect, point) <= reach:
                macros.add(shape.owner[0])
    if macros:
        place.text.append(f"macros with a {net.name} pin within {radius:g} um: {', '.join(sorted(macros))}")
    return place


def power_line(group, volts):
    known = [cell.power_w for cell in group if cell.power_w is not None]
    if not known:
        return f"{len(group)} cells"
    watts = sum(known)
    return f"{len(group)} cells, {1e6 * watts:.1f} uW, {1e3 * watts / volts:.4f} mA"


def rail_stretches(net):
    """Rail pieces of the net joined where they touch, by the rail's band."""
    grid = net.shapes.get(RAIL_LAYER)
    bands = defaultdict(set)
    for bucket in grid.cells.values() if grid is not None else ():
        for shape in bucket:
            if shape.kind == "rail":
                bands[(shape.rect[1], shape.rect[3])].add((shape.rect[0], shape.rect[2]))
    stretches = []
    for (low, high), pieces in bands.items():
        start, end = None, None
        for first, last in sorted(pieces):
            if start is not None and first <= end:
                end = max(end, last)
                continue
            if start is not None:
                stretches.append((start, low, end, high))
            start, end = first, last
        stretches.append((start, low, end, high))
    return stretches


def strap_beyond(net, rail, edge, direction, units):
    """Distance from a rail end to the nearest strap of the net that crosses the rail's line beyond it."""
    reach = STRAP_REACH_UM * units
    box = (edge, rail[1], edge + reach, rail[3]) if direction > 0 else (edge - reach, rail[1], edge, rail[3])
    gaps = []
    for layer, grid in net.shapes.items():
        if layer == RAIL_LAYER:
            continue
        for shape in grid.near(box):
            # only straps that cross the rail's line can drop a via onto it
            rect = shape.rect
            across = rect[3] - rect[1] > rect[2] - rect[0] and rect[1] <= rail[1] and rect[3] >= rail[3]
            if shape.kind == "strap" and across and overlaps(rect, box):
                gaps.append((max(0.0, (rect[0] - edge) if direction > 0 else (edge - rect[2])), layer))
    return min(gaps) if gaps else None


def dead_ends(design, limit_um):
    """Rail ends that lie farther than limit_um beyond their last feed, grouped by place."""
    units = design.units
    for net in design.nets.values():
        stretches = rail_stretches(net)
        unfed = 0
        groups = defaultdict(list)
        for rail in stretches:
            feeds = feeds_of(design, net, rail)
            if not feeds:
                unfed += 1
                continue
            for edge, feed, direction in ((rail[0], feeds[0], -1), (rail[2], feeds[-1], 1)):
                length = abs(feed - edge) / units
                if length > limit_um:
                    strap = strap_beyond(net, rail, edge, direction, units)
                    groups[(round(length, 1), feed / units, edge / units, strap)].append((rail[1] + rail[3]) / 2 / units)
        ends = sum(len(rows) for rows in groups.values())
        print(f"grid {net.name}: {len(stretches)} rail stretches on {RAIL_LAYER}, {unfed} without a feed, "
              f"{ends} ends more than {limit_um:g} um beyond their last feed")
        for (length, feed, edge, strap), rows in sorted(groups.items(), key=lambda item: (-item[0][0], -len(item[1])))[:8]:
            near = f", a {strap[1]} strap of {net.name} {strap[0] / units:.2f} um beyond the end" if strap else ""
            print(f"  {length:5.1f} um from the feed at x {feed:.2f} to the end at x {edge:.2f}: "
                  f"{len(rows)} rails, y {min(rows):.2f} to {max(rows):.2f}{near}")


def select(findings, args):
    ranked = []
    for finding in sorted(findings, key=lambda finding: -finding.ratio):
        if len(ranked) >= args.worst:
            break
        if args.apart > 0 and any(other.net == finding.net and other.layer == finding.layer
                                  and math.hypot(other.x - finding.x, other.y - finding.y) < args.apart
                                  for other, _ in ranked):
            continue
        ranked.append((finding, str(len(ranked) + 1)))
    for x, y in args.at:
        near = [finding for finding in findings if math.hypot(finding.x - x, finding.y - y) <= AT_REACH_UM]
        if not near:
            raise InputError(f"no segment lies within {AT_REACH_UM:g} um of ({x:g}, {y:g})")
        ranked.append((max(near, key=lambda finding: finding.ratio), f"at {x:g},{y:g}"))
    return ranked


def report(design, findings, problems, label, args, cells, voltages, power, ground):
    ranked = select(findings, args)
    print(f"\n{label}: ratio = {em_check.PEAK_SCALE} x current / ({em_check.DERATE} x LEF DC limit)")
    print(f"{label}: worst {args.worst} segments" + (f", at least {args.apart:g} um apart" if args.apart > 0 else "")
          + (", then the worst near each place asked for" if args.at else ""))
    print(f"{'rank':>4} {'ratio':>6} {'mA':>8} {'limit':>7}  {'net':<4} {'layer':<9} {'class':<13} "
          f"{'x um':>8} {'y um':>8}  {'fed':>5} {'fed uW':>8}  kinds fed")
    places = []
    for finding, rank in ranked:
        net = design.nets[finding.net]
        place = None
        if finding.layer == RAIL_LAYER and finding.kind in ("rail", "cell pin"):
            place = describe_rail(design, net, finding, cells, voltages[net.name], net.name in ground)
        if place is None:
            place = describe_around(design, net, finding, cells, args.radius)
        places.append(place)
        for cell in place.cells:
            cell.power_w = power.get(cell.name)
        watts = sum(cell.power_w or 0.0 for cell in place.cells)
        counts = defaultdict(int)
        for cell in place.cells:
            counts[cell.kind] += 1
        kinds = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind])
        print(f"{rank:>4} {finding.ratio:>6.3f} {finding.current_ma:>8.4f} {finding.limit_ma:>7.3f}  "
              f"{finding.net:<4} {finding.layer:<9} {finding.kind:<13} {finding.x:>8.2f} {finding.y:>8.2f}  "
              f"{len(place.cells):>5} {1e6 * watts:>8.1f}  {kinds}")

    for (finding, rank), place in zip(ranked, places):
        owner = f" on {finding.owner[0]} ({finding.owner[1]})" if finding.owner else ""
        detail = f" {finding.detail}" if finding.detail else ""
        print(f"\n{label} {rank}: {finding.ratio:.3f}, {finding.current_ma:.4f} mA, {finding.net} {finding.layer} "
              f"{finding.kind}{detail} at ({finding.x:.2f}, {finding.y:.2f}){owner}")
        for text in place.text:
            print(f"  {text}")
        if place.weak:
            print(f"  grid: {place.weak}")
        print(f"  fed: {power_line(place.cells, args.volts)}")
        drawn = 1e3 * sum(cell.power_w or 0.0 for cell in place.cells) / args.volts
        if place.cells and finding.current_ma > 0:
            # a share well under 100% is current that runs along the rail from one feed to the next
            print(f"  the cells fed draw {100 * drawn / finding.current_ma:.0f}% of the segment's current at {args.volts:g} V")
        for kind in KINDS:
            group = [cell for cell in place.cells if cell.kind == kind]
            if group:
                print(f"    {kind:<16} {power_line(group, args.volts)}")
        for cell in sorted(place.cells, key=lambda cell: -(cell.power_w or 0.0))[:args.cells]:
            watts = f"{1e6 * cell.power_w:8.2f} uW" if cell.power_w is not None else "       - uW"
            print(f"    {cell.name:<56} {cell.master:<18} {cell.kind:<16} ({cell.x:8.2f}, {cell.y:8.2f}) {watts}")

    if problems:
        for text in problems[:10]:
            print(f"  {text}")
        print(f"{label}: {len(problems)} segments could not be matched to the layout")
    return not problems


def place_of(text):
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not X,Y in um") from None
    return (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF with the supply nets' special wiring and the clock nets")
    parser.add_argument("currents", help="IR folder of the workload run (NET.current.csv and NET.voltage.csv)")
    parser.add_argument("--mbist", help="IR folder of a run on the MBIST activity window")
    parser.add_argument("--power", action="append", default=[],
                        help="instances.tsv of each run, in the order of the folders "
                             "(default: power/instances.tsv beside each IR folder)")
    parser.add_argument("--worst", type=int, default=WORST_LISTED, help="segments listed per window")
    parser.add_argument("--apart", type=float, default=0.0,
                        help="list a segment only if it lies this many um from every worse one of its net and layer")
    parser.add_argument("--at", type=place_of, action="append", default=[], metavar="X,Y",
                        help=f"also list the worst segment within {AT_REACH_UM:g} um of this place, in um")
    parser.add_argument("--dead-end", type=float, default=DEAD_END_UM,
                        help="report rail ends that lie more than this many um beyond their last feed")
    parser.add_argument("--radius", type=float, default=RADIUS_UM,
                        help="um around a via, strap or macro pin in which cells count as fed")
    parser.add_argument("--cells", type=int, default=CELLS_LISTED, help="cells named for each segment")
    parser.add_argument("--volts", type=float, default=SUPPLY_VOLTS, help="supply of the IR runs, to turn power into current")
    parser.add_argument("--tech-lef", help="technology LEF with DCCURRENTDENSITY (default: em_check.py's)")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF with supply pins (default: em_check.py's)")
    args = parser.parse_args()

    try:
        folders = [("workload", Path(args.currents))] + ([("mbist", Path(args.mbist))] if args.mbist else [])
        if len(args.power) > len(folders):
            raise InputError(f"{len(args.power)} power tables for {len(folders)} IR folders")
        for _, folder in folders:
            if not folder.is_dir():
                raise InputError(f"IR folder {folder} is missing")
        tables = []
        for index, (_, folder) in enumerate(folders):
            tables.append(Path(args.power[index]) if index < len(args.power)
                          else folder.resolve().parent / "power" / "instances.tsv")

        tech_lef = args.tech_lef or next((str(path) for path in em_check.TECH_LEFS if path.is_file()),
                                         str(em_check.TECH_LEFS[0]))
        tech = em_check.Technology()
        em_check.read_lef(tech_lef, tech, want_layers=True)
        if not tech.limit_ma:
            raise InputError(f"{tech_lef} gives no DCCURRENTDENSITY")
        for lef in args.lef or [str(path) for path in em_check.CELL_LEFS]:
            em_check.read_lef(lef, tech, want_layers=False)

        design = em_check.Design(args.def_file, tech, em_check.BUCKET_UM)
        clocked, ground = read_nets(args.def_file)
        cells = read_cells(design, clocked)
        counts = defaultdict(int)
        for cell in cells.values():
            counts[cell.kind] += 1
        print(f"{args.def_file}: {len(cells)} standard cells without fillers, "
              + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind]))

        dead_ends(design, args.dead_end)

        complete = True
        for (label, folder), table in zip(folders, tables):
            findings, problems = judge_window(design, folder)
            voltages = {net: read_voltages(folder, re.sub(r"[^\w.!-]", "_", net)) for net in design.nets}
            power = read_power(table)
            worst = max(finding.ratio for finding in findings)
            print(f"\n{label}: {len(findings)} segments and vias judged from {folder}, worst ratio {worst:.3f}; "
                  f"power from {table}, {1e3 * sum(power.values()):.3f} mW")
            complete = report(design, findings, problems, label, args, cells, voltages, power, ground) and complete
    except InputError as error:
        print(f"em segments cannot run: {error}")
        return 2
    except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        print(f"em segments cannot run: an input cannot be read ({type(error).__name__}: {error})")
        return 2

    if not complete:
        print("em segments: some segments lie on no shape of the DEF, so the listing is incomplete")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
