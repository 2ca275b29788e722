#!/usr/bin/env python3
"""Spare cluster grid from the floorplan's rows, with its count and area."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
CELL_LEF = PLATFORM / "lef/sg13g2_stdcell.lef"

# cluster mix and tie-off
GATES = [("nand2_0", "sg13g2_nand2_1"), ("nand2_1", "sg13g2_nand2_1"),
         ("nor2_0", "sg13g2_nor2_1"), ("nor2_1", "sg13g2_nor2_1"),
         ("inv_0", "sg13g2_inv_1"), ("inv_1", "sg13g2_inv_1"),
         ("mux2", "sg13g2_mux2_1"), ("a21oi", "sg13g2_a21oi_1"),
         ("o21ai", "sg13g2_o21ai_1"), ("xor2", "sg13g2_xor2_1")]
FLOP = ("flop", "sg13g2_sdfrbpq_1")
TIE = "sg13g2_tielo"
TIE_FANOUT = 8

# targets
CLUSTER_REACH_UM = 200.0
FLOP_REACH_UM = 300.0
SPARE_AREA_LIMIT_UM2 = 7400.0
# The cells of a cluster spread over a few sites and rows around its grid
# point, and a point may move to the nearest row, so the grid is planned short
# of the targets.
PLAN_MARGIN_UM = 10.0

SAMPLE_X_UM = 4.0
SAMPLE_ROWS = 2


class InputError(Exception):
    pass


def read_lef(path):
    """Size and input pins of every cell."""
    cells = {}
    name = pin = None
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": None, "inputs": []}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
            cells[name]["inputs"].append(pin)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


def read_floorplan(path):
    """Rows, regions and partial placement blockages of a floorplan DEF, in um."""
    units = None
    rows = []
    regions = {}
    partial = []
    die = None
    row_pattern = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    in_regions = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- PLACEMENT + PARTIAL "):
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if not match:
                raise InputError(f"{path}: unparsed blockage: {stripped}")
            partial.append([int(value) for value in match.groups()])
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            die = numbers
        elif stripped.startswith("ROW "):
            match = row_pattern.match(stripped)
            if not match:
                raise InputError(f"{path}: unparsed row: {stripped}")
            x, y, count, step = (int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(8)))
            rows.append((x, y, x + count * step, step))
        elif stripped.startswith("REGIONS"):
            in_regions = True
        elif stripped.startswith("END REGIONS"):
            in_regions = False
        elif in_regions and stripped.startswith("- "):
            match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if not match:
                raise InputError(f"{path}: unparsed region: {stripped}")
            regions[match.group(1)] = [int(value) for value in match.groups()[1:]]
    if units is None or die is None or not rows:
        raise InputError(f"{path}: no units, die area or rows")
    scale = 1.0 / units
    rows = [(x0 * scale, y * scale, x1 * scale, step * scale) for x0, y, x1, step in rows]
    regions = {name: [value * scale for value in box] for name, box in regions.items()}
    partial = [[value * scale for value in box] for box in partial]
    return rows, regions, partial


def inside_any(x, y, boxes):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def outside(rows, boxes):
    """The row segments less their parts inside the boxes, cut at whole sites."""
    result = []
    for x0, y, x1, step in rows:
        pieces = [(x0, x1)]
        for box in boxes:
            if not box[1] <= y < box[3]:
                continue
            cut = []
            for start, end in pieces:
                if end <= box[0] or start >= box[2]:
                    cut.append((start, end))
                    continue
                if start < box[0]:
                    cut.append((start, x0 + math.floor((box[0] - x0) / step + 1e-9) * step))
                if end > box[2]:
                    cut.append((x0 + math.ceil((box[2] - x0) / step - 1e-9) * step, end))
            pieces = cut
        result.extend((start, y, end, step) for start, end in pieces if end - start >= step)
    return result


def samples(rows):
    """Points along the rows where a cell can stand."""
    points = []
    row_heights = sorted({y for _, y, _, _ in rows})
    kept = set(row_heights[::SAMPLE_ROWS]) | {row_heights[-1]}
    for x0, y, x1, _ in rows:
        if y not in kept:
            continue
        count = max(1, int((x1 - x0) / SAMPLE_X_UM))
        for index in range(count + 1):
            points.append((x0 + (x1 - x0) * index / count, y))
    return numpy.array(points)


def nearest_distance(points, centres):
    best = numpy.full(len(points), numpy.inf)
    for x, y in centres:
        best = numpy.minimum(best, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
    return best


def snap_to_rows(x, y, rows):
    """The nearest point of a row to (x, y)."""
    best = None
    for x0, row_y, x1, step in rows:
        px = min(max(x, x0 + 10 * step), x1 - 10 * step) if x1 - x0 > 20 * step else (x0 + x1) / 2
        distance = math.hypot(px - x, row_y - y)
        if best is None or distance < best[0]:
            best = (distance, round((px - x0) / step) * step + x0, row_y)
    return best[1], best[2]


def grid(rows, columns, lines, core):
    x0, y0, x1, y1 = core
    pitch_x = (x1 - x0) / columns
    pitch_y = (y1 - y0) / lines
    points = {}
    for column in range(columns):
        for line in range(lines):
            x = x0 + (column + 0.5) * pitch_x
            y = y0 + (line + 0.5) * pitch_y
            points[(column, line)] = snap_to_rows(x, y, rows)
    return points


def refine(points, places, allowed, rounds=6):
    """Move each point, along the rows, to the centre of the row points it serves.

    A point moves only to a row point where a cluster may stand (allowed)."""
    keys = list(points)
    for _ in range(rounds):
        centres = numpy.array([points[key] for key in keys])
        owner = numpy.argmin(numpy.hypot(places[:, None, 0] - centres[None, :, 0],
                                         places[:, None, 1] - centres[None, :, 1]), axis=1)
        for index, key in enumerate(keys):
            served = places[owner == index]
            if len(served) == 0:
                continue
            low = served.min(axis=0)
            high = served.max(axis=0)
            inside = (places[:, 0] >= low[0]) & (places[:, 0] <= high[0]) & \
                     (places[:, 1] >= low[1]) & (places[:, 1] <= high[1]) & allowed
            candidates = places[inside][::max(1, int(inside.sum() / 250))]
            step = max(1, len(served) // 400)
            reach = numpy.hypot(candidates[:, None, 0] - served[None, ::step, 0],
                                candidates[:, None, 1] - served[None, ::step, 1]).max(axis=1)
            here = numpy.hypot(served[::step, 0] - points[key][0], served[::step, 1] - points[key][1]).max()
            if reach.min() < here:
                points[key] = tuple(candidates[int(reach.argmin())])
    return points


def plan(rows, lef, partial=()):
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 3.78)
    # A partial placement blockage (a gap between tiles kept for routing) holds
    # no cell once legalized, a spare's neither, so its rows are neither
    # reached nor given a grid point.
    rows = outside(rows, partial)
    places = samples(rows)
    cluster_rows = rows
    allowed = numpy.ones(len(places), dtype=bool)

    # fewest clusters that reach every row point
    # A plain grid leaves points stuck in the tile channels, so a grid that
    # nearly reaches is refined along the rows before it is judged.
    target = CLUSTER_REACH_UM - PLAN_MARGIN_UM
    best = None
    shapes = sorted((columns * lines, columns, lines) for columns in range(3, 16) for lines in range(2, 12))
    for count, columns, lines in shapes:
        if best and count > best[0]:
            break
        points = grid(cluster_rows, columns, lines, core)
        reach = nearest_distance(places, points.values()).max()
        if target < reach <= 1.5 * target:
            points = refine(points, places, allowed)
            reach = nearest_distance(places, points.values()).max()
        if reach <= target and (not best or reach < best[1]):
            best = (count, reach, columns, lines, points)
    if not best:
        raise InputError("no grid reaches every row within the target")
    count, reach, columns, lines, points = best

    # flops in a checkerboard, then wherever a row point is still out of reach
    choices = []
    for parity in (0, 1):
        flops = {key: "checkerboard" for key in points if sum(key) % 2 == parity}
        while True:
            distance = nearest_distance(places, [points[key] for key in flops])
            worst = int(distance.argmax())
            if distance[worst] <= FLOP_REACH_UM - PLAN_MARGIN_UM:
                break
            x, y = places[worst]
            free = [key for key in points if key not in flops]
            if not free:
                raise InputError("every cluster holds a flop and a row point is still out of reach")
            key = min(free, key=lambda key: math.hypot(points[key][0] - x, points[key][1] - y))
            flops[key] = "reach"
        choices.append(flops)
    flops = min(choices, key=len)
    flop_reach = nearest_distance(places, [points[key] for key in flops]).max()
    return core, columns, lines, points, flops, reach, flop_reach


def area(cell):
    width, height = cell["size"]
    return width * height


def cluster_area(lef, with_flop):
    cells = list(GATES) + ([FLOP] if with_flop else [])
    inputs = sum(len(lef[master]["inputs"]) for _, master in cells)
    ties = math.ceil(inputs / TIE_FANOUT)
    return sum(area(lef[master]) for _, master in cells) + ties * area(lef[TIE]), len(cells), ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan_def")
    parser.add_argument("plan", help="grid points written here, one cluster a line")
    args = parser.parse_args()
    try:
        lef = read_lef(CELL_LEF)
        for _, master in GATES + [FLOP, (None, TIE)]:
            if master not in lef or lef[master]["size"] is None:
                raise InputError(f"{CELL_LEF}: no cell {master}")
        rows, regions, partial = read_floorplan(args.floorplan_def)
        core, columns, lines, points, flops, reach, flop_reach = plan(rows, lef, partial)
    except InputError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)

    gate_area, gate_cells, gate_ties = cluster_area(lef, False)
    flop_area, flop_cells, flop_ties = cluster_area(lef, True)
    total = len(points) * gate_area + len(flops) * (flop_area - gate_area)
    room = int((SPARE_AREA_LIMIT_UM2 - total) // (flop_area - gate_area))
    lane = regions.get("lanes")

    with open(args.plan, "w") as out:
        out.write(f"# written by scripts/spare_plan.py from {args.floorplan_def}\n")
        out.write(f"# flop_area_um2 {flop_area - gate_area:.2f} cluster_area_um2 {gate_area:.2f} limit_um2 {SPARE_AREA_LIMIT_UM2:.0f}\n")
        out.write("# cluster x_um y_um flop reason lanes\n")
        for (column, line), (x, y) in sorted(points.items()):
            flop = flops.get((column, line), "")
            inside = int(bool(lane) and lane[0] <= x <= lane[2] and lane[1] <= y <= lane[3])
            out.write(f"spare_x{column}_y{line} {x:.2f} {y:.2f} {int(bool(flop))} {flop or '-'} {inside}\n")

    print(f"spare plan: core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
          f"{len(rows)} row segments" + (f", no cluster in {len(partial)} partial placement blockages" if partial else ""))
    print(f"spare plan: {columns} x {lines} grid, pitch {(core[2] - core[0]) / columns:.1f} x "
          f"{(core[3] - core[1]) / lines:.1f} um, {len(points)} clusters, farthest row point "
          f"{reach:.1f} um from a cluster (target {CLUSTER_REACH_UM:.0f})")
    print(f"spare plan: {len(flops)} flops ({sum(1 for r in flops.values() if r == 'checkerboard')} checkerboard, "
          f"{sum(1 for r in flops.values() if r == 'reach')} for reach), farthest row point "
          f"{flop_reach:.1f} um from a flop (target {FLOP_REACH_UM:.0f})")
    print(f"spare plan: cluster {gate_cells} gates + {gate_ties} ties {gate_area:.1f} um2, "
          f"a flop with its tie {flop_area - gate_area:.1f} um2")
    print(f"spare plan: area {total:.0f} um2 of {SPARE_AREA_LIMIT_UM2:.0f}, room for {max(room, 0)} more flops "
          f"over the control units")
    if room < 0:
        print("spare plan: FAIL, the spares exceed their area", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
