#!/usr/bin/env python3
"""Hold the spare cells of each later layout to those of the placed layout."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
CELL_LEFS = [PLATFORM / "lef/sg13g2_stdcell.lef",
             PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"]

TIE_LOW = "sg13g2_tielo"
TIE_LOADS = 8
SPARE_NAME = re.compile(r"(spare_x\d+_y\d+)_((?:nand2|nor2|inv)_[01]|mux2|a21oi|o21ai|xor2|flop|tie_\d+)$")
ROLE_CELL = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1",
             "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
             "xor2": "sg13g2_xor2_1", "flop": "sg13g2_sdfrbpq_1", "tie": TIE_LOW}
CLUSTER_GATES = ["nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "mux2", "a21oi", "o21ai", "xor2"]
SPARE_CELLS = [ROLE_CELL[role] for role in ("nand2", "nor2", "inv", "mux2", "a21oi", "o21ai", "xor2", "flop")]

PLACEMENT = re.compile(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
OTHER_ATTRIBUTES = {"SOURCE", "REGION", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT"}
SIMPLE_COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) "
                              r"(N|S|E|W|FN|FS|FE|FW)(?: \+ REGION \S+)? ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.kind = "CORE"
        self.inputs = []
        self.outputs = []

    @property
    def area(self):
        return self.size[0] * self.size[1]


def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"LEF not read: {error}")
        cell = None
        pin = None
        direction = use = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                cell.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if use in ("SIGNAL", "CLOCK"):
                        if direction == "INPUT":
                            cell.inputs.append(pin)
                        elif direction == "OUTPUT":
                            cell.outputs.append(pin)
                    pin = None
                elif words[1] == cell.name:
                    cell = None
    for name in (TIE_LOW, *SPARE_CELLS):
        if name not in cells:
            raise InputError(f"{name} is not in the cell LEF")
    return cells


def plain(name):
    return name.replace("\\", "")


class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Def:
    """Components, and the connections of the nets whose text names wanted (all nets for "")."""

    def __init__(self, path, wanted="spare_", nets=True):
        self.path = str(path)
        self.units = None
        self.components = {}
        self.nets = {}
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: not read ({error})")
        lines = text.split("\n")
        sections = {}
        for number, line in enumerate(lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                words = line.split()
                if len(words) < 4 or not words[3].isdigit():
                    self.fault(number, f"units not read: {line[:80]}")
                self.units = float(words[3])
            elif line.startswith(("COMPONENTS ", "NETS ", "END COMPONENTS", "END NETS", "END DESIGN")):
                words = line.split()
                sections[" ".join(words[:2]) if words[0] == "END" else words[0]] = number
        for needed in ("COMPONENTS", "END COMPONENTS", "END DESIGN") + (("NETS", "END NETS") if nets else ()):
            if needed not in sections:
                raise InputError(f"{path}: no {needed} line, so the DEF is cut short or not a DEF")
        if self.units is None:
            raise InputError(f"{path}: no UNITS line")
        self.read_components(lines, sections["COMPONENTS"], sections["END COMPONENTS"])
        if nets:
            self.read_nets(lines, sections["NETS"], sections["END NETS"], wanted)

    def fault(self, number, text):
        raise InputError(f"{self.path}:{number + 1}: {text}")

    def declared(self, lines, start):
        words = lines[start].split()
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            self.fault(start, f"section header not read: {lines[start][:80]}")
        return int(words[1])

    def read_components(self, lines, start, end):
        declared = self.declared(lines, start)
        statement = ""
        for number in range(start + 1, end):
            line = lines[number].strip()
            if not line:
                continue
            statement = f"{statement} {line}" if statement else line
            if not statement.endswith(";"):
                continue
            self.component(number, statement)
            statement = ""
        if statement:
            self.fault(end, "component statement not closed by ';'")
        if len(self.components) != declared:
            self.fault(start, f"{len(self.components)} components read, the header gives {declared}")

    def component(self, number, statement):
        match = SIMPLE_COMPONENT.match(statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[plain(name)] = Component(master, status, int(x), int(y), orient)
            return
        parts = re.split(r"\s\+\s", statement[:-1].rstrip())
        head = parts[0].split()
        if len(head) != 3 or head[0] != "-":
            self.fault(number, f"component not read: {statement[:80]}")
        status, x, y, orient = "UNPLACED", None, None, None
        for part in parts[1:]:
            part = part.strip()
            key = part.split()[0]
            if key in ("PLACED", "FIXED", "FIRM", "COVER"):
                match = PLACEMENT.match(part)
                if not match:
                    self.fault(number, f"placement not read: {part[:80]}")
                status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            elif key != "UNPLACED" and key not in OTHER_ATTRIBUTES:
                self.fault(number, f"component attribute {key} not read")
        self.components[plain(head[1])] = Component(head[2], status, x, y, orient)

    def read_nets(self, lines, start, end, wanted):
        declared = self.declared(lines, start)
        count = 0
        header = None
        number = start + 1
        while number < end:
            line = lines[number].strip()
            if not line:
                number += 1
                continue
            if not line.startswith("- "):
                self.fault(number, f"net line not read: {line[:80]}")
            count += 1
            first = number
            header = line
            while "+" not in header and not header.endswith(";"):
                number += 1
                if number >= end:
                    self.fault(first, "net statement not closed by ';'")
                following = lines[number].strip()
                if not following:
                    continue
                if not following.startswith(("(", "+")):
                    self.fault(number, f"net line not read: {following[:80]}")
                header = f"{header} {following}"
            closed = header.endswith(";")
            while not closed:
                number += 1
                if number >= end:
                    self.fault(first, "net statement not closed by ';'")
                closed = lines[number].rstrip().endswith(";")
            number += 1
            if wanted and wanted not in header:
                continue
            body = re.split(r"\s\+\s|\s*;$", header)[0]
            name = body.split()[1] if len(body.split()) > 1 else None
            connections = CONNECTION.findall(body)
            rest = CONNECTION.sub("", body).split()
            if name is None or rest != ["-", name]:
                self.fault(first, f"net not read: {header[:80]}")
            self.nets[plain(name)] = [(plain(inst), pin) for inst, pin in connections]
        if count != declared:
            self.fault(start, f"{count} nets read, the header gives {declared}")

    def um(self, value):
        return value / self.units


def spare_role(name):
    match = SPARE_NAME.match(name)
    if not match:
        return None, None
    return match.group(1), re.sub(r"_\d+$", "", match.group(2))


def spares_of(design):
    """name -> (cluster, role) of every spare_* component, ties included; None for a name out of pattern."""
    return {name: spare_role(name) for name in design.components if name.startswith("spare_")}


def read_used(path):
    """(instance, pin, net) of each planned connection of a spare pin, with its line number."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: not read ({error})")
    used = []
    for number, line in enumerate(text.split("\n"), 1):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 3 or any(not field or field != field.strip() or " " in field for field in fields):
            raise InputError(f"{path}:{number}: not INSTANCE, PIN and NET apart by tabs: {line[:80]!r}")
        used.append((number, *(plain(field) for field in fields)))
    return used


def used_spares(design, cells, used, path):
    """Planned nets of the used spares' pins, by spare and pin, and the faults of the list against the layout."""
    planned = defaultdict(dict)
    faults = []
    for number, name, pin, net in used:
        where = f"{path}:{number}"
        component = design.components.get(name)
        role = spare_role(name)[1]
        if component is None:
            faults.append(f"{where} names {name}, which is not in the layout")
        elif role is None or role == "tie":
            faults.append(f"{where} names {name}, which is not a spare gate or flop")
        elif component.master not in cells:
            faults.append(f"{where} names {name}, whose {component.master} is not in the cell LEF")
        elif pin not in cells[component.master].inputs + cells[component.master].outputs:
            faults.append(f"{where} names {name}/{pin}, {component.master} has no such signal pin")
        elif pin in planned[name]:
            faults.append(f"{where} gives {name}/{pin} a second time")
        else:
            planned[name][pin] = net
    return {name: pins for name, pins in planned.items() if pins}, faults


def check_design(design, cells, reference, planned=None):
    faults = []
    planned = planned or {}
    spares = spares_of(design)
    net_of = defaultdict(list)
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection].append(net)

    def driver(net):
        drivers = []
        for inst, pin in design.nets[net]:
            if inst == "PIN":
                drivers.append(("PIN", pin, None))
                continue
            component = design.components.get(inst)
            cell = cells.get(component.master) if component else None
            if cell is None or pin in cell.outputs:
                drivers.append((inst, pin, component.master if component else None))
        return drivers

    for name, (cluster, role) in sorted(spares.items()):
        component = design.components[name]
        if role is None:
            faults.append(f"{name} does not follow the spare naming")
            continue
        if reference and component.master != ROLE_CELL[role]:
            faults.append(f"{name} is {component.master}, its name asks for {ROLE_CELL[role]}")
        if component.status not in ("FIRM", "FIXED"):
            faults.append(f"{name} is {component.status}, not FIRM")
        cell = cells.get(component.master)
        if cell is None:
            faults.append(f"{name}: {component.master} is not in the cell LEF")
            continue
        if role == "tie":
            for net in (net for pin in cell.outputs for net in net_of.get((name, pin), [])):
                loads = len(design.nets[net]) - 1
                if loads > TIE_LOADS:
                    faults.append(f"{name} drives {loads} inputs on {net}, more than {TIE_LOADS}")
            continue
        pins = planned.get(name, {})
        for pin, net in sorted(pins.items()):
            nets = net_of.get((name, pin), [])
            if nets != [net]:
                faults.append(f"{name}/{pin} is on {' '.join(nets) or 'no net'}, planned on {net}")
        for pin in cell.outputs:
            nets = net_of.get((name, pin), [])
            if pin in pins or not nets:
                continue
            if pins:
                faults.append(f"{name}/{pin} is on {' '.join(nets)}, which the used list does not give")
            else:
                faults.append(f"{name}/{pin} is on {' '.join(nets)}, an unused spare's output must be on no net")
        for pin in cell.inputs:
            if pin in pins:
                continue
            nets = net_of.get((name, pin), [])
            if not nets:
                faults.append(f"{name}/{pin} is on no net")
                continue
            if len(nets) > 1:
                faults.append(f"{name}/{pin} is on {len(nets)} nets")
            drivers = driver(nets[0])
            if len(drivers) != 1 or drivers[0][2] != TIE_LOW:
                named = ", ".join(f"{inst}/{pin_name}" for inst, pin_name, _ in drivers) or "nothing"
                faults.append(f"{name}/{pin} is on {nets[0]}, driven by {named}, not by a tie-low cell")
            elif spare_role(drivers[0][0])[0] != cluster:
                faults.append(f"{name}/{pin} is tied by {drivers[0][0]}, not by a tie cell of {cluster}")

    if reference:
        clusters = defaultdict(set)
        for name, (cluster, role) in spares.items():
            if cluster:
                clusters[cluster].add(name[len(cluster) + 1:])
        for cluster, members in sorted(clusters.items()):
            missing = [gate for gate in CLUSTER_GATES if gate not in members]
            if missing:
                faults.append(f"cluster {cluster} lacks {' '.join(missing)}")
        kinds = Counter(design.components[name].master for name, (_, role) in spares.items()
                        if role and role != "tie")
        for cell in SPARE_CELLS:
            if not kinds[cell]:
                faults.append(f"no spare {cell} in the placed layout")
    return faults


def compare(reference, design):
    faults = []
    before = {name: reference.components[name] for name in spares_of(reference)}
    after = {name: design.components[name] for name in spares_of(design)}
    for name, old in sorted(before.items()):
        what = "tie cell " if spare_role(name)[1] == "tie" else ""
        new = after.get(name)
        if new is None:
            faults.append(f"{what}{name} is gone")
            continue
        if new.master != old.master:
            faults.append(f"{what}{name} is resized from {old.master} to {new.master}")
        if (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
            faults.append(f"{what}{name} moved from {place(reference, old)} to {place(design, new)}")
    for name in sorted(set(after) - set(before)):
        faults.append(f"{name} is added, it is not in the placed layout")
    return faults


def place(design, component):
    if component.x is None:
        return "no place"
    return f"({design.um(component.x):.3f}, {design.um(component.y):.3f}) {component.orient}"


def summary(design, cells, planned=None):
    spares = spares_of(design)
    kinds = Counter()
    clusters = set()
    area = 0.0
    ties = 0
    tie_area = 0.0
    for name, (cluster, role) in spares.items():
        master = design.components[name].master
        cell_area = cells[master].area if master in cells else 0.0
        if role == "tie":
            ties += 1
            tie_area += cell_area
            continue
        kinds[master] += 1
        area += cell_area
        if cluster:
            clusters.add(cluster)
    counts = ", ".join(f"{cell} {kinds[cell]}" for cell in SPARE_CELLS)
    others = sorted(set(kinds) - set(SPARE_CELLS))
    if others:
        counts += ", " + ", ".join(f"{cell} {kinds[cell]}" for cell in others)
    text = (f"{design.path}: {sum(kinds.values())} spares, {area:.1f} um2, in {len(clusters)} clusters "
            f"with {kinds[ROLE_CELL['flop']]} flops ({counts}); {ties} tie cells, {tie_area:.1f} um2")
    if planned is not None:
        used = Counter(design.components[name].master for name in planned)
        text += f"; {sum(used.values())} spares used"
        if used:
            text += f" ({', '.join(f'{cell} {count}' for cell, count in sorted(used.items()))})"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the placed DEF")
    parser.add_argument("defs", nargs="+", help="later DEFs of the same layout")
    parser.add_argument("--used", metavar="FILE",
                        help="spare pins connected by an ECO, one INSTANCE, PIN and NET a line, for every later DEF")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's cells and the SRAM)")
    args = parser.parse_args()

    failed = False
    try:
        cells = read_lefs(args.lef or CELL_LEFS)
        used = read_used(args.used) if args.used else None
        reference = Def(args.reference)
        if not spares_of(reference):
            print(f"{args.reference}: no spare_* cells in the placed layout")
            failed = True
        faults = check_design(reference, cells, True)
        for text in faults:
            print(f"{args.reference}: {text}")
        print(summary(reference, cells))
        failed = failed or bool(faults)
        seen = {Path(args.reference).resolve()}
        for path in args.defs:
            if Path(path).resolve() in seen:
                continue
            seen.add(Path(path).resolve())
            design = Def(path)
            planned, faults = used_spares(design, cells, used, args.used) if used is not None else (None, [])
            faults = compare(reference, design) + faults + check_design(design, cells, False, planned)
            for text in faults:
                print(f"{path}: {text}")
            print(summary(design, cells, planned))
            failed = failed or bool(faults)
    except InputError as error:
        print(error)
        print("SPARES FAIL")
        return 2
    print("SPARES FAIL" if failed else "SPARES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
