import argparse
import csv
import json
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")
WRAPPER_TOP = "handoff_top"
INSTANCE = "u_block"

# Warnings that a view may give on reading, by step, with the reason they are expected.
EXPECTED_WARNINGS = {
    "liberty": {
        "STA-9716": "outputs without a timing group, the constant outputs of the functional mode",
    },
}

LOG_LINES = [
    re.compile(r"^generated-by: "),
    re.compile(r"^read \S+ generated-by: "),
    re.compile(r"^\[INFO [A-Z]+-\d+\] "),
    re.compile(r"^readback: "),
]


class Unreadable(Exception):
    pass


def rtl_ports(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    top = design["top"]
    pattern = re.compile(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\((.*?)\)\s*;", re.S)
    for path in design["files"]:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        match = pattern.search(text)
        if match:
            break
    else:
        raise Unreadable(f"no module {top} in the files of {design_file}")
    if "#" in match.group(1):
        raise Unreadable(f"{path}: parameters in the header of {top} are not read")

    ports = []
    declaration = re.compile(
        r"^(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([A-Za-z_]\w*)$")
    for entry in match.group(2).split(","):
        entry = " ".join(entry.split())
        parsed = declaration.match(entry)
        if not parsed:
            raise Unreadable(f"{path}: port declaration not read: {entry!r}")
        direction, msb, lsb, name = parsed.groups()
        ports.append((direction, None if msb is None else (int(msb), int(lsb)), name))
    return top, path, ports


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width is None:
            bits[name] = direction
            continue
        msb, lsb = width
        for index in range(min(msb, lsb), max(msb, lsb) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(path, design, ports):
    lines = [f"module {WRAPPER_TOP} ("]
    declarations = []
    for direction, width, name in ports:
        range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
        declarations.append(f"  {direction} {range_text}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {design} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} was not written")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def run_step(pnr, work, name, step, environment):
    log = os.path.join(work, f"{name}.log")
    env = dict(os.environ, READBACK_OUT=work, READBACK_STEP=step, **environment)
    with open(log, "w") as handle:
        status = subprocess.run(f"{pnr} {SCRIPT}", shell=True, env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    problems = []
    expected = EXPECTED_WARNINGS.get(step, {})
    summary = []
    for line in lines:
        warning = re.match(r"^\[WARNING ([A-Z]+-\d+)\] ", line)
        if warning and warning.group(1) in expected:
            summary.append(f"expected warning {warning.group(1)} ({expected[warning.group(1)]})")
        elif not any(pattern.match(line) for pattern in LOG_LINES):
            problems.append(f"{name}: {line}")
        elif line.startswith("readback: "):
            summary.append(line[len("readback: "):])
    if status != 0:
        raise Unreadable(f"{name} ended with exit code {status} ({log}): {lines[-1] if lines else 'no output'}")
    if problems:
        raise Unreadable(f"{name} gave {len(problems)} lines that are no plain read: " + "; ".join(problems[:5]))
    return summary


def compare(view, found, wanted):
    problems = []
    for name in sorted(set(wanted) - set(found)):
        problems.append(f"{view}: no pin {name}")
    for name in sorted(set(found) - set(wanted)):
        problems.append(f"{view}: pin {name} is not a port of the RTL")
    for name in sorted(set(found) & set(wanted)):
        if found[name] != wanted[name]:
            problems.append(f"{view}: {name} is {found[name]}, the RTL has {wanted[name]}")
    return problems


def def_outline(path):
    units = None
    die = None
    blockages = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = tuple(numbers[:4])
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "BLOCKAGES":
                section = "blockages"
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section == "blockages":
                numbers = tuple(int(word) for word in words if word.lstrip("-").isdigit())
                if len(numbers) != 4 or words[1] not in ("LAYER", "PLACEMENT"):
                    raise Unreadable(f"{path}: blockage not read: {line.strip()}")
                # a partial blockage (a density limit, such as a gap between tiles) is no keep-out
                kind = words[2] if words[1] == "LAYER" else ("PARTIAL" if "PARTIAL" in words else "PLACEMENT")
                blockages.setdefault(numbers, []).append(kind)
    if die is None or units is None:
        raise Unreadable(f"{path}: no DIEAREA or UNITS")
    holes = [box for box, layers in blockages.items() if "PLACEMENT" in layers]
    if len(holes) != 1:
        raise Unreadable(f"{path}: {len(holes)} placement blockages, expected the monitor keep-out alone")
    hole = holes[0]
    return units, die, hole, [layer for layer in blockages[hole] if layer != "PLACEMENT"]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_abstract(work, units, die, hole, hole_layers):
    problems = []
    kind, width, height, lef_units = read_table(os.path.join(work, "abstract_master.tsv"))[0]
    scale = int(lef_units) / units
    outline = tuple(round(value * scale) for value in die)
    hole = tuple(round(value * scale) for value in hole)
    if kind != "BLOCK":
        problems.append(f"LEF: class {kind}, not BLOCK")
    if (int(width), int(height)) != (outline[2] - outline[0], outline[3] - outline[1]):
        problems.append(f"LEF: size {width} x {height} differs from the DEF's die area")

    layer_types = dict(read_table(os.path.join(work, "tech_layers.tsv")))
    obstructions = {}
    for layer, *numbers in read_table(os.path.join(work, "abstract_obstructions.tsv")):
        obstructions.setdefault(layer, []).append(tuple(int(value) for value in numbers))
    for layer in hole_layers:
        inside = [box for box in obstructions.get(layer, []) if overlaps(box, hole)]
        if inside:
            problems.append(f"LEF: {len(inside)} {layer} obstructions over the monitor keep-out")
        if not obstructions.get(layer):
            problems.append(f"LEF: no {layer} obstructions")
    overlap_layers = [layer for layer, kind in layer_types.items() if kind == "OVERLAP"]
    shapes = [box for layer in overlap_layers for box in obstructions.get(layer, [])]
    if not shapes:
        problems.append("LEF: no OVERLAP shapes, so the chip cannot place the monitor in the keep-out")
    elif any(overlaps(box, hole) for box in shapes) or sum(map(area, shapes)) != area(outline) - area(hole):
        problems.append("LEF: the OVERLAP shapes are not the outline less the keep-out")
    crossing = {layer: sum(overlaps(box, hole) for box in boxes)
                for layer, boxes in obstructions.items() if layer not in hole_layers + overlap_layers}
    return problems, crossing


def check_gds(path, design, units, die, hole, hole_layers, map_file, layer_order, kit_files):
    import klayout.db as db

    drawn = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and ("NET" in words[1] or words[1] == "VIA"):
                drawn.setdefault(words[0], (int(words[2]), int(words[3])))
    last = max(layer_order.index(layer) for layer in hole_layers)
    checked = [layer for layer in layer_order[:last + 2] if layer in drawn]

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return [f"GDS: top cells {tops}, expected {design} alone"], ""
    top = layout.top_cell()
    problems = []
    empty = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()}
    kit_empty = set()
    for kit_file in kit_files:
        kit = db.Layout()
        kit.read(kit_file)
        kit_empty |= {cell.name for cell in kit.each_cell() if cell.is_empty()}
    if empty - kit_empty:
        problems.append(f"GDS: {len(empty - kit_empty)} empty cells, such as {', '.join(sorted(empty - kit_empty)[:5])}")

    scale = layout.dbu * units
    box = db.Box(*(round(value / scale) for value in hole))
    outline = db.Box(*(round(value / scale) for value in die))
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        problems.append(f"GDS: extent {top.dbbox()} leaves the die area")
    cells = [instance.cell.name for instance in top.each_overlapping_inst(box)]
    if cells:
        problems.append(f"GDS: {len(cells)} instances in the monitor keep-out, such as {cells[0]}")
    for name in checked:
        index = layout.find_layer(*drawn[name])
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, box, True)
        count = sum(1 for _ in shapes)
        if count:
            problems.append(f"GDS: {count} {name} shapes in the monitor keep-out")
    note = (f"{len(list(top.called_cells()))} cells below {design}, {len(empty & kit_empty)} of them empty "
            f"as in the kit's layouts, keep-out free of instances and of {', '.join(checked)}")
    return problems, note


def arc_summary(work, corner):
    pins = {}
    for source, target, role, *_ in read_table(os.path.join(work, f"liberty_{corner}_arcs.tsv")):
        pins.setdefault(target, set()).add(role)
        pins.setdefault(source, set()).add(f"from {role}")
    return {pin: frozenset(roles) for pin, roles in pins.items()}


def wrapper_constraints(sdc_path, arrivals, corner, target):
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    latency = {}
    for clock in re.findall(r"create_clock -name (\S+)", text):
        key = next((name for name in arrivals
                    if name.startswith(f"clock_arrival_{clock}_func_{corner}_")), None)
        if key is None:
            raise Unreadable(f"sign-off gives no mean arrival of {clock} at the {corner} corner")
        latency[clock] = arrivals[key]

    # The clocks stay propagated, so they reach the block's pins at time 0 and
    # the model's arcs add the block's own insertion delay. With ideal clocks
    # the timer would count from the model's clock-tree path instead. The SDC
    # counts the port budgets from the block's mean clock arrival, where the
    # neighbours' registers are clocked, so every port delay moves by it.
    kept = []
    dropped = 0
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("current_design"):
            line = f"current_design {WRAPPER_TOP}"
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", line)
        if re.search(r"get_(pins|cells|nets)", line):
            dropped += 1
            continue
        delay = re.match(r"^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*)$", line)
        if delay:
            command, kind, value, clock, rest = delay.groups()
            shift = latency[clock] if kind == "input" else -latency[clock]
            line = f"{command} {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}]{rest}"
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise Unreadable(f"{sdc_path}: port delay not read: {line}")
        kept.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return len(kept), dropped, latency


# output pins of the spare cells, for the read-back of their nets
SPARE_OUTPUTS = {"sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_inv_1": "Y", "sg13g2_mux2_1": "X",
                 "sg13g2_a21oi_1": "Y", "sg13g2_o21ai_1": "Y", "sg13g2_xor2_1": "X", "sg13g2_sdfrbpq_1": "Q"}
LIST_COLUMNS = {"name", "cell", "x_um", "y_um", "orientation", "cluster"}


def def_spares(path):
    """Spare gates and flops of a DEF: name to cell, x and y in um, orientation; and the nets of their pins."""
    units = None
    spares = {}
    nets = {}
    pattern = re.compile(r"- (spare_\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    sections = set()
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                sections.add(section)
            elif stripped.startswith(("END COMPONENTS", "END NETS")):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- spare_"):
                found = pattern.match(stripped)
                if not found:
                    raise Unreadable(f"DEF: unparsed spare line {stripped!r}")
                name, cell, x, y, orientation = found.groups()
                if "_tie_" not in name:
                    spares[name] = (cell, int(x) / units, int(y) / units, orientation)
            elif section == "NETS":
                # the pins of a net come before its first '+' or its ';', on one line or more
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1].replace("\\", "")
                    stripped = words[2] if len(words) > 2 else ""
                elif not stripped.startswith("("):
                    net = None
                if net is None:
                    continue
                head = re.split(r"(?:^|\s)\+(?:\s|$)|;", stripped)
                for name, pin in connection.findall(head[0]):
                    if name.startswith("spare_"):
                        nets.setdefault((name, pin), []).append(net)
                if len(head) > 1:
                    net = None
    if not units:
        raise Unreadable("DEF: no units")
    if section or sections != {"COMPONENTS", "NETS"}:
        raise Unreadable("DEF: the components or the nets are cut short or missing")
    return spares, nets


def check_spares(path, def_file):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) not in (LIST_COLUMNS, LIST_COLUMNS | {"used"}):
        raise Unreadable(f"spare list {path}: no rows or other columns")
    listed = {row["name"]: (row["cell"], float(row["x_um"]), float(row["y_um"]), row["orientation"]) for row in rows}
    problems = [f"spare list: {row['name']} not in its cluster {row['cluster']}"
                for row in rows if not row["name"].startswith(row["cluster"] + "_")]
    placed, nets = def_spares(def_file)
    for name in sorted(set(placed) | set(listed)):
        if name not in listed:
            problems.append(f"spare list: {name} is in the DEF and not listed")
        elif name not in placed:
            problems.append(f"spare list: {name} is listed and not in the DEF")
        else:
            cell, x, y, orientation = listed[name]
            found = placed[name]
            if cell != found[0] or orientation != found[3] or abs(x - found[1]) > 0.001 or abs(y - found[2]) > 0.001:
                problems.append(f"spare list: {name} listed as {listed[name]}, placed as {found}")

    # a list without the used column is of a layout that uses no spare
    used = 0
    for row in rows:
        name = row["name"]
        if name not in placed:
            continue
        if placed[name][0] not in SPARE_OUTPUTS:
            raise Unreadable(f"spare list: {name} is a {placed[name][0]}, whose output pin is not known here")
        driven = " ".join(sorted(nets.get((name, SPARE_OUTPUTS[placed[name][0]]), [])))
        marked = row.get("used", "no")
        if not marked:
            problems.append(f"spare list: {name} has an empty used column")
        elif marked == "no" and driven:
            problems.append(f"spare list: {name} listed as unused, its output is on {driven} in the DEF")
        elif marked != "no":
            used += 1
            if not driven:
                problems.append(f"spare list: {name} listed as driving {marked}, its output is on no net in the DEF")
            elif marked != driven:
                problems.append(f"spare list: {name} listed as driving {marked}, its output is on {driven} in the DEF")
    return problems, len(rows), len({row["cluster"] for row in rows}), used


def pairs(values, option):
    result = {}
    for value in values or []:
        if "=" not in value:
            raise Unreadable(f"{option} {value}: give NAME=FILE")
        name, path = value.split("=", 1)
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back in the tools that use them.")
    parser.add_argument("--pnr", required=True, help="layout tool command line, without the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE")
    parser.add_argument("--spef", action="append", help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", help="MODE=FILE")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the outline and the keep-out")
    parser.add_argument("--spares", help="spare list, compared with the DEF")
    parser.add_argument("--arrivals", help="report.json of the sign-off run, for the mean clock arrivals")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms", "ihp-sg13g2", "sg13g2.map"))
    parser.add_argument("--kit-gds", action="append", help="the kit's cell layouts, whose empty cells are expected")
    args = parser.parse_args()
    if not args.kit_gds:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        args.kit_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                        os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x32_c2_bm_bist.gds")]

    read = []
    not_read = []
    problems = []
    try:
        liberties = pairs(args.liberty, "--liberty")
        spefs = pairs(args.spef, "--spef")
        sdcs = pairs(args.sdc, "--sdc")
        given = [args.lef, args.netlist, args.gds, args.def_file, args.spares, args.arrivals, args.map, *args.kit_gds,
                 *liberties.values(), *spefs.values(), *sdcs.values()]
        missing = [path for path in given if path and not os.path.isfile(path)]
        if missing:
            raise Unreadable(f"missing: {', '.join(missing)}")
        os.makedirs(args.work, exist_ok=True)

        top, rtl_file, ports = rtl_ports(args.design)
        wanted = port_bits(ports)
        read.append(f"RTL port list of {top} in {rtl_file}: {len(ports)} ports, {len(wanted)} bits")
        wrapper = os.path.join(args.work, f"{WRAPPER_TOP}.v")
        write_wrapper(wrapper, top, ports)

        outline = def_outline(args.def_file) if args.def_file else None
        if outline:
            read.append(f"DEF {args.def_file}: die area and the monitor keep-out "
                        f"({', '.join(str(value / outline[0]) for value in outline[2])} um) on {' '.join(outline[3])}")
        else:
            not_read.append("DEF: not given, so the keep-out was not checked in the LEF and the GDS")

        if args.lef:
            lines = run_step(args.pnr, args.work, "abstract", "abstract", {"READBACK_LEF": args.lef})
            pins = read_table(os.path.join(args.work, "abstract_pins.tsv"))
            signals = {name: direction.lower() for name, direction, use, _ in pins if use == "SIGNAL"}
            supplies = {name: use for name, direction, use, _ in pins if use != "SIGNAL"}
            problems += compare("LEF", signals, wanted)
            problems += [f"LEF: pin {name} has no shape" for name, _, _, shapes in pins if not shapes]
            if set(supplies.values()) != {"POWER", "GROUND"}:
                problems.append(f"LEF: supply pins {supplies}, expected one POWER and one GROUND at least")
            read.append(f"LEF {args.lef} in a fresh layout database: {'; '.join(lines)}, "
                        f"supply pins {', '.join(sorted(supplies))}")
            not_read.append("LEF: the antenna data, and the strap obstructions on the supply layers against the DEF")
            if outline:
                found, crossing = check_abstract(args.work, *outline)
                problems += found
                read.append("LEF keep-out: open on OVERLAP and " + " ".join(outline[3]) + "; obstructions over it on "
                            + (", ".join(f"{layer} ({count})" for layer, count in crossing.items() if count) or "no layer"))
        else:
            not_read.append("LEF: not given")

        if args.netlist:
            spef_list = " ".join(f"{corner} {path}" for corner, path in spefs.items())
            lines = run_step(args.pnr, args.work, "netlist", "netlist",
                             {"READBACK_NETLIST": args.netlist, "READBACK_SPEFS": spef_list})
            ports_found = {name: direction.lower()
                           for name, direction, _ in read_table(os.path.join(args.work, "netlist_ports.tsv"))}
            problems += compare("netlist", ports_found, wanted)
            read.append(f"netlist {args.netlist}: {lines[0]}")
            for line in lines[1:]:
                annotated = re.match(r"SPEF (\S+) annotated, (\d+) drivers unannotated, (\d+) partially, "
                                     r"\d+ unused spare outputs on no net", line)
                if not annotated:
                    raise Unreadable(f"netlist: no annotation count in {line!r}")
                if annotated.group(2) != "0" or annotated.group(3) != "0":
                    problems.append(f"SPEF {annotated.group(1)}: {line}")
                read.append(f"SPEF {spefs[annotated.group(1)]} on the netlist: {line}")
            if spefs:
                not_read.append("SPEF: annotated on the netlist and counted, not timed")
            for mode, path in sdcs.items():
                lines = run_step(args.pnr, args.work, f"sdc_{mode}", "sdc",
                                 {"READBACK_NETLIST": args.netlist, "READBACK_SDC": path, "READBACK_MODE": mode})
                read.append(f"SDC {path} on the netlist at the slow corner: {'; '.join(lines)}")
        else:
            not_read.append("netlist: not given, so SPEF and SDC were not read either")

        arcs = {}
        if liberties:
            not_read.append("Liberty: the test modes, which have no timing view, and the block's inner paths")
        if liberties and not args.lef:
            not_read.append("Liberty: not read, because the wrapper takes the block from the LEF")
        for corner, path in (liberties.items() if args.lef else []):
            if "func" not in sdcs or not args.arrivals:
                not_read.append(f"Liberty {corner}: not read, the functional SDC and the sign-off arrivals are needed")
                continue
            with open(args.arrivals) as handle:
                arrivals = json.load(handle)["figures"]
            constraints = os.path.join(args.work, f"wrapper_{corner}.sdc")
            kept, dropped, latency = wrapper_constraints(sdcs["func"], arrivals, corner, constraints)
            lines = run_step(args.pnr, args.work, f"liberty_{corner}", "liberty", {
                "READBACK_LEF": args.lef, "READBACK_LIBERTY": path, "READBACK_WRAPPER": wrapper,
                "READBACK_TOP": WRAPPER_TOP, "READBACK_INSTANCE": INSTANCE, "READBACK_SDC": constraints,
                "READBACK_CORNER": corner})
            for line in lines:
                unconnected = re.search(r"(\d+) unconnected", line)
                if unconnected and unconnected.group(1) != "0":
                    problems.append(f"Liberty {corner}: {line}")
            buses = {name.split("[")[0] for name in wanted if "[" in name}
            found = {name: direction
                     for name, direction in read_table(os.path.join(args.work, f"liberty_{corner}_pins.tsv"))
                     if name not in buses}
            problems += compare(f"Liberty {corner}", found, wanted)
            arcs[corner] = arc_summary(args.work, corner)
            untimed = sorted(set(wanted) - set(arcs[corner]))
            read.append(f"Liberty {path}: {'; '.join(lines)}; no arc at {len(untimed)} pins "
                        f"({', '.join(untimed)}); the wrapper's constraints are {kept} lines of the functional SDC "
                        f"with the port delays moved by sign-off's mean clock arrivals "
                        f"({', '.join(f'{clock} {value:.3f} ns' for clock, value in latency.items())}) "
                        f"and {dropped} lines on inner pins left out")
        if len({frozenset(summary.items()) for summary in arcs.values()}) > 1:
            problems.append("Liberty: the corners differ in which pins have which arcs")

        if args.spares and args.def_file:
            found, count, clusters, used = check_spares(args.spares, args.def_file)
            problems += found
            read.append(f"spare list {args.spares}: {count} spares in {clusters} clusters, {used} of them used, "
                        "each against the DEF's cell, place, orientation and output net")
        else:
            not_read.append("spare list: not read (needs the list and the DEF)")

        if args.gds and outline:
            layer_order = [name for name, _ in read_table(os.path.join(args.work, "tech_layers.tsv"))] \
                if args.lef else []
            if not layer_order:
                not_read.append("GDS: not checked, the layer order comes from the LEF step")
            else:
                found, note = check_gds(args.gds, top, *outline, args.map, layer_order, args.kit_gds)
                problems += found
                read.append(f"GDS {args.gds} in KLayout: {note}")
                not_read.append("GDS: no DRC or LVS deck was run on it here, sign-off's reports are for the same file")
        else:
            not_read.append("GDS: not read (needs the GDS and the DEF)")
    except (Unreadable, OSError, ValueError, KeyError, RuntimeError) as error:
        for line in read:
            print(f"read: {line}")
        print(f"readback could not run: {error}")
        return 2

    for line in read:
        print(f"read: {line}")
    for line in not_read:
        print(f"not read: {line}")
    for line in problems:
        print(f"mismatch: {line}")
    if problems:
        print(f"readback FAILED: {len(problems)} mismatches, first: {problems[0]}")
        return 1
    print("readback passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
