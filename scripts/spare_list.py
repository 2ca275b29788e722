#!/usr/bin/env python3
"""Write the hand-off list of spare cells from the final DEF, and their figures."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_spares import (CELL_LEFS, PDK_ROOT, SPARE_CELLS, Def, InputError, read_lefs, read_used, spares_of,
                          used_spares)

LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CONTROL_UNITS = [("u_mbist", "MBIST controller"), ("u_tap", "TAP"), ("u_engine.u_sequencer", "sequencer"),
                 ("u_ingress", "ingress"), ("u_engine.u_argmax", "argmax"), ("u_result_fifo", "result FIFO")]
LEFT_OUT_KINDS = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP", "BLOCK", "PAD", "COVER", "RING")
POWER_UNITS = {"1pW": 1e-3, "10pW": 1e-2, "100pW": 1e-1, "1nW": 1.0, "10nW": 10.0, "100nW": 100.0,
               "1uW": 1e3, "1mW": 1e6}
PERCENTILE = 95
MIN_GRID_UM = 20.0
# the spare grid's rule: every standard cell within this reach of a cluster
# (its nearest spare gate) and of a spare flip-flop, in a straight line
CLUSTER_REACH_UM = 200.0
FLOP_REACH_UM = 300.0
SPARE_FLOP = "sg13g2_sdfrbpq_1"


def read_leakage(path, names):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"Liberty not read: {error}")
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in POWER_UNITS:
        raise InputError(f"{path}: leakage_power_unit not read")
    leakage = {}
    for name in names:
        start = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)', text)
        if not start:
            raise InputError(f"{path}: no cell {name}")
        following = re.search(r'\bcell\s*\(', text[start.end():])
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        value = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", body)
        if not value:
            raise InputError(f"{path}: {name} has no cell_leakage_power")
        leakage[name] = float(value.group(1)) * POWER_UNITS[unit.group(1)]
    corner = [re.search(rf"\b{key}\s*:\s*([-+0-9.]+)\s*;", text) for key in ("nom_voltage", "nom_temperature")]
    if not all(corner):
        raise InputError(f"{path}: nom_voltage or nom_temperature not read")
    return leakage, unit.group(1), f"{float(corner[0].group(1)):.2f} V, {float(corner[1].group(1)):g} C"


def centre(design, cells, component):
    width, height = cells[component.master].size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return design.um(component.x) + width / 2, design.um(component.y) + height / 2


class Grid:
    def __init__(self, points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        # about one spare a bucket keeps the ring search short
        self.size = max(MIN_GRID_UM, math.sqrt((max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1) / len(points)))
        size = self.size
        self.buckets = defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y))
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, column, row, ring):
        if ring == 0:
            return [(column, row)]
        keys = [(i, j) for i in range(column - ring, column + ring + 1) for j in (row - ring, row + ring)]
        keys += [(i, j) for j in range(row - ring + 1, row + ring) for i in (column - ring, column + ring)]
        return keys

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        low_i, high_i, low_j, high_j = self.bounds
        last = max(abs(column - low_i), abs(column - high_i), abs(row - low_j), abs(row - high_j))
        best = math.inf
        for ring in range(last + 1):
            for key in self.ring(column, row, ring):
                for px, py in self.buckets.get(key, ()):
                    best = min(best, (px - x) ** 2 + (py - y) ** 2)
            # every point beyond this ring is at least ring steps away
            if best <= (ring * self.size) ** 2:
                break
        return math.sqrt(best)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def rst_table(table):
    widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("out_csv")
    parser.add_argument("--figures", metavar="OUT_RST")
    parser.add_argument("--used", metavar="FILE",
                        help="spare pins connected by the ECO, one INSTANCE, PIN and NET a line")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's cells and the SRAM)")
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--reach", action="store_true",
                        help=f"fail unless every standard cell is within {CLUSTER_REACH_UM:.0f} um of a spare gate "
                             f"and {FLOP_REACH_UM:.0f} um of a spare flip-flop (unused ones, with --used)")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef or CELL_LEFS)
        leakage, unit, corner = read_leakage(args.liberty, SPARE_CELLS)
        used = read_used(args.used) if args.used else None
        design = Def(args.final_def, nets=used is not None)
    except InputError as error:
        print(error)
        return 2

    faults = []
    spares = {name: role for name, role in spares_of(design).items() if role[1] != "tie"}
    unknown = sorted({component.master for component in design.components.values()
                      if component.master not in cells})
    if unknown:
        faults.append(f"cells without a LEF view: {' '.join(unknown[:5])}")
    if not spares:
        faults.append("no spare_* cells in the layout")
    for name, (cluster, role) in sorted(spares.items()):
        component = design.components[name]
        if role is None:
            faults.append(f"{name} does not follow the spare naming")
        elif component.x is None:
            faults.append(f"{name} is not placed")
    kinds = Counter(design.components[name].master for name in spares)
    for cell in SPARE_CELLS:
        if not kinds[cell]:
            faults.append(f"no spare {cell} in the layout")

    # output nets of the spares, which must agree with the used list
    drives = {}
    planned = {}
    if used is not None and not unknown:
        planned, found = used_spares(design, cells, used, args.used)
        faults += found
        net_of = defaultdict(list)
        for net, connections in design.nets.items():
            for connection in connections:
                net_of[connection].append(net)
        for name in sorted(spares):
            outputs = cells[design.components[name].master].outputs
            drives[name] = sorted({net for pin in outputs for net in net_of.get((name, pin), [])})
            if name in planned and not drives[name]:
                faults.append(f"{name} is used, its output is on no net")
            elif name not in planned and drives[name]:
                faults.append(f"{name} is not used, its output is on {' '.join(drives[name])}")
    if faults:
        for text in faults:
            print(text)
        return 1

    rows = []
    grids = {}
    points = defaultdict(list)
    for name in sorted(spares):
        component = design.components[name]
        rows.append([name, component.master, f"{design.um(component.x):.3f}", f"{design.um(component.y):.3f}",
                     component.orient, spares[name][0]])
        if used is not None:
            rows[-1].append(" ".join(drives[name]) if name in planned else "no")
        if name not in planned:
            points[component.master].append(centre(design, cells, component))
    for cell in SPARE_CELLS:
        if points[cell]:
            grids[cell] = Grid(points[cell])

    # standard cells: not spares, fillers, decaps, antenna, tap or tie cells, nor macros
    standard = []
    control = []
    units = Counter()
    for name, component in design.components.items():
        cell = cells[component.master]
        if name.startswith("spare_") or cell.kind.split()[-1] in LEFT_OUT_KINDS or not cell.inputs:
            continue
        if component.x is None:
            print(f"{name} is not placed")
            return 1
        point = centre(design, cells, component)
        standard.append(point)
        prefix = next((prefix for prefix, _ in CONTROL_UNITS if name.startswith(prefix + ".")), None)
        if prefix:
            units[prefix] += 1
            control.append(point)
    missing = [prefix for prefix, _ in CONTROL_UNITS if not units[prefix]]
    if missing:
        print(f"no cells under {', '.join(missing)}")
        return 1

    distances = {}
    for cell in SPARE_CELLS:
        if cell not in grids:
            distances[cell] = None
            continue
        block = [grids[cell].nearest(x, y) for x, y in standard]
        registers = [grids[cell].nearest(x, y) for x, y in control]
        distances[cell] = (max(block), percentile(block, PERCENTILE), max(registers), percentile(registers, PERCENTILE))

    with open(args.out_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        columns = ["name", "cell", "x_um", "y_um", "orientation", "cluster"]
        writer.writerow(columns + ["used"] if used is not None else columns)
        writer.writerows(rows)

    clusters = len({cluster for cluster, _ in spares.values()})
    print(f"{len(rows)} spares in {clusters} clusters written to {args.out_csv}")
    print(f"{len(standard)} standard cells, {len(control)} of them in the control units")
    if args.reach:
        gates = [point for cell in SPARE_CELLS if cell != SPARE_FLOP for point in points[cell]]
        if not gates or not points[SPARE_FLOP]:
            print("SPARE REACH FAIL: no spare gate or no spare flip-flop left")
            return 1
        gate_grid, flop_grid = Grid(gates), grids[SPARE_FLOP]
        to_gate = max((gate_grid.nearest(x, y), (x, y)) for x, y in standard)
        to_flop = max((flop_grid.nearest(x, y), (x, y)) for x, y in standard)
        print(f"reach: farthest standard cell {to_gate[0]:.1f} um from a spare gate at ({to_gate[1][0]:.1f}, "
              f"{to_gate[1][1]:.1f}) (limit {CLUSTER_REACH_UM:.0f}), {to_flop[0]:.1f} um from a spare flip-flop at "
              f"({to_flop[1][0]:.1f}, {to_flop[1][1]:.1f}) (limit {FLOP_REACH_UM:.0f})")
        if to_gate[0] > CLUSTER_REACH_UM or to_flop[0] > FLOP_REACH_UM:
            print("SPARE REACH FAIL")
            return 1
        print("SPARE REACH PASS")
    taken = Counter(design.components[name].master for name in planned)
    left = kinds - taken
    table = [["cell", "count", "area (um2)", "leakage (nW)", "block, largest (um)", f"block, {PERCENTILE}% (um)",
              "control, largest (um)", f"control, {PERCENTILE}% (um)"]]
    if used is not None:
        table[0][1:2] = ["left", "used"]
    for cell in SPARE_CELLS:
        counts = [f"{left[cell]:,}"] + ([f"{taken[cell]:,}"] if used is not None else [])
        reach = [f"{value:.1f}" for value in distances[cell]] if distances[cell] else ["none left"] + [""] * 3
        table.append([cell, *counts, f"{left[cell] * cells[cell].area:,.1f}", f"{left[cell] * leakage[cell]:,.2f}",
                      *reach])
    counts = [f"{sum(left.values()):,}"] + ([f"{sum(taken.values()):,}"] if used is not None else [])
    table.append(["all spares", *counts, f"{sum(left[cell] * cells[cell].area for cell in SPARE_CELLS):,.1f}",
                  f"{sum(left[cell] * leakage[cell] for cell in SPARE_CELLS):,.2f}", "", "", "", ""])
    for row in table:
        print("  ".join(row))

    if args.figures:
        layout = (f"The layout ``{Path(args.final_def).name}`` holds {sum(kinds.values()):,} spare cells in "
                  f"{clusters} clusters.")
        sizes = ("Area is the LEF size of each cell. Leakage is the Liberty ``cell_leakage_power`` of the typical "
                 f"corner ({corner}), read in {unit} and given in nW for the whole count.")
        nearest = "the nearest spare of that cell"
        if used is not None:
            layout += f" The ECO uses {sum(taken.values()):,} of them, and {sum(left.values()):,} are left."
            sizes += " Count, area and leakage are those of the spares left."
            nearest = "the nearest spare of that cell left unused"
        names = ", ".join(f"``{prefix}`` ({title})" for prefix, title in CONTROL_UNITS)
        text = [
            layout,
            "",
            *rst_table(table),
            "",
            sizes,
            "",
            f"Distances are straight lines from the centre of a standard cell to the centre of {nearest}. "
            f"The block figures take all {len(standard):,} placed standard cells. Spares, fillers "
            "and decaps (LEF class SPACER), antenna, tap and tie cells and the SRAM macros are left out. "
            f"The control figures take the {len(control):,} cells under {names}. "
            f"The {PERCENTILE}% figure is the nearest-rank percentile.",
        ]
        if used is not None:
            usage = [["spare", "cell", "output nets"]]
            usage += [[f"``{name}``", design.components[name].master, " ".join(f"``{net}``" for net in drives[name])]
                      for name in sorted(planned)]
            text += ["", "The spares used by the ECO, with the nets that their outputs drive:", "", *rst_table(usage)]
        Path(args.figures).write_text("\n".join(text) + "\n")
        print(f"figures written to {args.figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
