#!/usr/bin/env python3
"""Density of the band between the tile rows and of the lane region in a placed DEF.

The band spans the core's width between the south row's halo and the north
row's halo, less the keep-out. The lane region is the DEF's region "lanes".
A cell counts where its centre lies. Density is standard-cell area over the
free area: the box less the keep-out and less any macro or halo inside it.

    python3 scripts/band_density.py build/passaic_mfr/place.def [--scale BAND_AREA_UM2]

With --scale, each density is also given as it would be with the band's
content in a band of that free area (release 1.4's band content in the
derivative's band), which is how the derivative's lane region and placer
density are sized before its first placement. The script exits 1 when the DEF
lacks a band, a keep-out or the lane region.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PLATFORM, SRAM_LEF, Def, read_lef  # noqa: E402

HALO_UM = 10.0


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, other):
    return (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))


def read_region(path, name):
    text = Path(path).read_text()
    match = re.search(r"^REGIONS\b.*?^END REGIONS", text, re.S | re.M)
    if not match:
        return None
    for line in match.group(0).splitlines():
        found = re.match(r"\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found and found.group(1) == name:
            return tuple(float(value) for value in found.groups()[1:])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed_def")
    parser.add_argument("--scale", type=float, help="free area of another band in um2, to scale this band's densities to")
    args = parser.parse_args()

    macros, sites = {}, {}
    for lef in (PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef", SRAM_LEF):
        read_lef(lef, macros, sites)
    design = Def(args.placed_def)
    um = design.um
    blocks, cells = [], []
    for name, (master, location) in design.components.items():
        if location is None or master not in macros:
            print(f"band density: {name} ({master}) is unplaced or has no LEF view")
            return 1
        width, height = macros[master].size
        x, y = um(location[0]), um(location[1])
        box = (x, y, x + width, y + height)
        (blocks if macros[master].block else cells).append(box)
    if not design.rows or not blocks:
        print("band density: the DEF has no rows or no macros")
        return 1
    row_height = sites[design.rows[0][0]][1]
    core = (um(min(row[1] for row in design.rows)), um(min(row[2] for row in design.rows)),
            um(max(row[3] for row in design.rows)), um(max(row[2] for row in design.rows)) + row_height)
    middle = (core[1] + core[3]) / 2
    south_top = max(box[3] for box in blocks if box[3] < middle) + HALO_UM
    north_bottom = min(box[1] for box in blocks if box[1] > middle) - HALO_UM
    band = (core[0], south_top, core[2], north_bottom)
    keepouts = [tuple(um(value) for value in rect) for kind, rect in design.blockages if kind == "PLACEMENT"]
    if len(keepouts) != 1:
        print(f"band density: {len(keepouts)} placement blockages, one keep-out is expected")
        return 1
    keepout = keepouts[0]
    lanes = read_region(args.placed_def, "lanes")
    if lanes is None:
        print("band density: no region named lanes in the DEF")
        return 1
    lanes = tuple(um(value) for value in lanes)
    haloed = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM) for box in blocks]

    def free(box):
        return area(box) - area(clip(box, keepout)) - sum(area(clip(box, block)) for block in haloed)

    def cell_area(box):
        total = 0.0
        for cell in cells:
            x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                total += area(cell)
        return total

    core_free = free(core)
    band_free = free(band)
    figures = [
        ("core", core, cell_area(core), core_free),
        ("band", band, cell_area(band), band_free),
        ("lane region", lanes, cell_area(lanes), free(lanes)),
    ]
    outside = cell_area(band) - cell_area(clip(lanes, band))
    figures.append(("band outside the lane region", band, outside, band_free - free(clip(lanes, band))))
    print(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), band {band[1]:.2f} to {band[3]:.2f} um "
          f"({band[3] - band[1]:.2f} um tall), keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to "
          f"({keepout[2]:.2f}, {keepout[3]:.2f}), lane region ({lanes[0]:.2f}, {lanes[1]:.2f}) to "
          f"({lanes[2]:.2f}, {lanes[3]:.2f})")
    scale = band_free / args.scale if args.scale else None
    header = f"{'area':30s} {'cells um2':>10s} {'free um2':>10s} {'density':>8s}"
    if scale:
        header += f" {'scaled x' + format(scale, '.3f'):>16s}"
    print(header)
    for name, _, cells_um2, free_um2 in figures:
        line = f"{name:30s} {cells_um2:10.0f} {free_um2:10.0f} {100 * cells_um2 / free_um2:7.1f}%"
        if scale and name != "core":
            line += f" {100 * scale * cells_um2 / free_um2:15.1f}%"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
