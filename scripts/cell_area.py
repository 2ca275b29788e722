#!/usr/bin/env python3
"""Cell and macro area of a netlist or a DEF, by the kit's LEF sizes.

usage: cell_area.py FILE [--scan] [--macro-lef LEF]...

FILE is a gate-level Verilog netlist or a DEF. With --scan, every flip-flop
outside the TAP (whose flops run on tck and are never scanned) is counted as
its scan twin, as the floorplan's scan stage swaps it, so a synthesized
netlist gives the cell area that the floorplan will hold before placement adds
taps, spares and repair buffers.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PLATFORM, SRAM_LEF, read_lef  # noqa: E402

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
UNSCANNED_PREFIX = "u_tap."


def instances_of_verilog(text):
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.groups()
        if master not in ("module", "input", "output", "wire", "assign"):
            yield master, name.lstrip("\\")


def instances_of_def(text):
    body = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        name, master = match.groups()
        yield master, name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("file", type=Path)
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--macro-lef", type=Path, action="append", default=[])
    args = parser.parse_args()

    macros, sites = {}, {}
    for lef in [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef", SRAM_LEF, *args.macro_lef]:
        read_lef(lef, macros, sites)
    text = args.file.read_text()
    found = instances_of_def(text) if "COMPONENTS" in text else instances_of_verilog(text)

    cells = cell_area = macro_count = macro_area = swapped = 0
    for master, name in found:
        if master not in macros:
            continue
        if args.scan and master in SCAN_TWINS and not name.startswith(UNSCANNED_PREFIX):
            master = SCAN_TWINS[master]
            swapped += 1
        width, height = macros[master].size
        if macros[master].block:
            macro_count += 1
            macro_area += width * height
        else:
            cells += 1
            cell_area += width * height
    if cells == 0:
        sys.exit(f"{args.file}: no cell of the kit found")
    print(f"cells {cells}")
    print(f"cell area {cell_area:.1f} um2")
    print(f"macros {macro_count}, area {macro_area:.1f} um2")
    if args.scan:
        print(f"flops counted as scan twins {swapped}")


if __name__ == "__main__":
    main()
