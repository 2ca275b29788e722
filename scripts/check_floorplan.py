#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

The targets come from the layout's settings (--settings): utilization within
utilization_tolerance of core_utilization, the aspect within aspect_tolerance
of aspect_ratio (or, where aspect_tolerance_rows is set, the die's height
within that many rows of its width over aspect_ratio), the die's area at most
die_area_max where that is set, the keep-out centred at keepout_centre as
shares of the die or of the core (keepout_frame), and the pins where the
layout's pin file (pin_file) puts them.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
SRAM_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef")
FACING_ORIENT = {"N": "FS", "FS": "N"}
SPARE_PREFIX = "spare_"
TIE_LOW = "sg13g2_tielo"
SPARE_FLOP_TIED_PINS = ("CLK", "D", "SCD", "SCE", "RESET_B")


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.block = False
        self.pins = {}


def read_lef(path, macros, sites):
    macro = None
    pin = None
    site = None
    properties = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
            properties = words[0] != "END"
        elif properties:
            continue
        elif words[0] == "SITE" and macro is None:
            site = words[1]
        elif site is not None and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif words[0] == "MACRO":
            macro = macros.setdefault(words[1], Macro(words[1]))
        elif macro is None:
            continue
        elif words[0] == "CLASS":
            macro.block = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro.pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append([float(value) for value in words[1:5]])
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in macro.pins:
                pin = None
            elif words[1] == macro.name:
                macro = None


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(?:\{(.*)\}|(\S+))\s*$", line)
        if match:
            value = match.group(2) if match.group(2) is not None else match.group(3)
            settings[match.group(1)] = value
    return settings


def plain(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.blockages = []
        self.nets = {}
        self.routed_layers = {}
        text = Path(path).read_text()
        self.parse(text)

    def parse(self, text):
        section = None
        statement = []
        for line in text.splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    self.row(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                self.statement(section, " ".join(statement))
                statement = []

    def row(self, words):
        x, y = float(words[3]), float(words[4])
        count_x = int(words[7])
        step_x = float(words[11])
        self.rows.append((words[2], x, y, x + count_x * step_x))

    def statement(self, section, text):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            location = None
            if place:
                location = (float(place.group(2)), float(place.group(3)), place.group(4))
            self.components[plain(match.group(1))] = (match.group(2), location)
        elif section == "PINS":
            name = plain(re.match(r"-\s+(\S+)", text).group(1))
            ports = []
            for port in re.split(r"\+\s+PORT", text):
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if layer and place:
                    reach = max(abs(float(value)) for value in layer.groups()[1:])
                    ports.append((layer.group(1), float(place.group(1)), float(place.group(2)), reach))
                    x1, y1, x2, y2 = (float(value) for value in layer.groups()[1:])
                    x, y = float(place.group(1)), float(place.group(2))
                    self.pin_shapes.setdefault(name, []).append(
                        (layer.group(1), (x + (x1 + x2) / 2) / self.units, (y + (y1 + y2) / 2) / self.units,
                         (x2 - x1) / self.units, (y2 - y1) / self.units))
            self.pins[name] = ports
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            box = tuple(float(value) for value in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", text)
            kind = layer.group(1) if layer else ("SOFT" if "SOFT" in text or "PARTIAL" in text else "PLACEMENT")
            self.blockages.append((kind, box))
        elif section == "NETS":
            name = plain(re.match(r"-\s+(\S+)", text).group(1))
            connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                           if not inst.lstrip("-").isdigit()]
            self.nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
                self.routed_layers[layer] = self.routed_layers.get(layer, 0) + 1

    def um(self, value):
        return value / self.units


def component_box(design, macros, name):
    master, location = design.components[name]
    width, height = macros[master].size
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (design.um(x), design.um(y), design.um(x) + width, design.um(y) + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    slack = 0.01
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class Report:
    def __init__(self):
        self.misses = []

    def figure(self, name, value, ok, target):
        print(f"{name}: {value} ({target}) {'ok' if ok else 'MISS'}")
        if not ok:
            self.misses.append(name)


def check_utilization(report, floorplan, macros, sites, settings):
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in floorplan.components.values():
        width, height = macros[master].size
        if macros[master].block:
            macro_area += width * height
        else:
            cell_area += width * height
    if not floorplan.rows:
        report.figure("utilization_pct", "no rows", False, "floorplan DEF has rows")
        return
    row_height = sites[floorplan.rows[0][0]][1]
    core_width = floorplan.um(max(row[3] for row in floorplan.rows) - min(row[1] for row in floorplan.rows))
    core_height = floorplan.um(max(row[2] for row in floorplan.rows) - min(row[2] for row in floorplan.rows)) + row_height
    core_area = core_width * core_height
    width, height = (float(value) for value in settings["keepout_size"].split())
    utilization = (cell_area + macro_area) / (core_area - width * height)
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.figure("utilization_pct", f"{100 * utilization:.2f}",
                  abs(utilization - target) <= tolerance + 1e-9,
                  f"{100 * target:g} +- {100 * tolerance:g}")
    die = [floorplan.um(value) for value in floorplan.die]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    wanted = float(settings["aspect_ratio"])
    if "aspect_tolerance_rows" in settings:
        rows = float(settings["aspect_tolerance_rows"])
        off = abs(height - width / wanted) / row_height
        report.figure("aspect_ratio", f"{aspect:.5f} (height {off:.2f} rows from width / {wanted:g})",
                      off <= rows, f"{wanted:g}, height within {rows:g} row of width / {wanted:g}")
    else:
        tolerance = float(settings["aspect_tolerance"])
        report.figure("aspect_ratio", f"{aspect:.3f}", abs(aspect - wanted) < tolerance,
                      f"{wanted:g} +- {tolerance:g}")
    if "die_area_max" in settings:
        limit = float(settings["die_area_max"])
        report.figure("die_area_um2", f"{width * height:.0f}", width * height <= limit, f"at most {limit:.0f}")


def keepout_box(design, settings):
    width, height = (float(value) for value in settings["keepout_size"].split())
    share_x, share_y = (float(value) for value in settings["keepout_centre"].split())
    frame = settings.get("keepout_frame", "die")
    if frame == "core":
        frame_box = [float(value) for value in settings["core_area"].split()]
    elif frame == "die":
        frame_box = [design.um(value) for value in design.die]
    else:
        raise ValueError(f"keepout_frame is {frame}, not die or core")
    centre_x = frame_box[0] + share_x * (frame_box[2] - frame_box[0])
    centre_y = frame_box[1] + share_y * (frame_box[3] - frame_box[1])
    return (centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2)


def check_keepout(report, design, macros, settings):
    box = keepout_box(design, settings)
    inside = [name for name, (master, location) in design.components.items()
              if location and overlap(component_box(design, macros, name), box)]
    report.figure("keepout_cells", len(inside), not inside, "0 inside the keep-out")
    for name in inside[:5]:
        print(f"  {name} lies in the keep-out")
    placement = any(kind == "PLACEMENT" and covers(tuple(design.um(v) for v in rect), box)
                    for kind, rect in design.blockages)
    report.figure("keepout_placement_blockage", "present" if placement else "absent", placement, "present")
    missing = [layer for layer in settings["keepout_layers"].split()
               if not any(kind == layer and covers(tuple(design.um(v) for v in rect), box)
                          for kind, rect in design.blockages)]
    report.figure("keepout_routing_blockage", " ".join(missing) if missing else "all layers",
                  not missing, settings["keepout_layers"])


def check_pins(report, design, settings):
    die = design.die
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    for side, patterns in sides.items():
        regex = re.compile("^(" + "|".join(re.escape(pattern).replace(r"\*", ".*")
                                           for pattern in patterns.split()) + r")(\[\d+\])?$")
        names = [name for name in design.pins if regex.match(name)]
        wrong = []
        for name in names:
            for layer, x, y, reach in design.pins[name] or [(None, None, None, None)]:
                if x is None:
                    wrong.append(name)
                elif side == "west" and (x - die[0] > reach or layer != "Metal3"):
                    wrong.append(name)
                elif side == "east" and (die[2] - x > reach or layer != "Metal3"):
                    wrong.append(name)
                elif side == "south" and (y - die[1] > reach or layer != "Metal4"):
                    wrong.append(name)
        report.figure(f"pins_{side}", f"{len(names) - len(wrong)} of {len(names)}",
                      names and not wrong, f"all on the {side} edge")
        for name in wrong[:5]:
            print(f"  {name} is not on the {side} edge")


PIN_LINE = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                      r"-pin_size \{(\S+) (\S+)\} -placed_status$")


def read_pin_file(path):
    """The pin placement file: name -> (layer, x, y, width, height) in microns."""
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = PIN_LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: line not read: {line[:80]}")
        name, layer, *numbers = match.groups()
        pins[name] = (layer, *(float(value) for value in numbers))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def check_pin_file(report, design, path):
    """Every signal pin at its place in the pin placement file, and no other signal pin."""
    try:
        wanted = read_pin_file(path)
    except (OSError, ValueError) as error:
        print(f"  {error}")
        report.figure("pins_fixed", "file not read", False, "every pin as in the pin placement file")
        return
    supplies = {"VDD", "VSS"}
    wrong = []
    for name, (layer, x, y, width, height) in sorted(wanted.items()):
        shapes = design.pin_shapes.get(name, [])
        if len(shapes) != 1:
            wrong.append(f"{name} has {len(shapes)} shapes in the layout")
            continue
        got = shapes[0]
        if got[0] != layer or any(abs(a - b) > 0.0005 for a, b in zip(got[1:], (x, y, width, height))):
            wrong.append(f"{name} is {got[0]} ({got[1]:.3f}, {got[2]:.3f}) {got[3]:.3f} x {got[4]:.3f}, "
                         f"the file has {layer} ({x:.3f}, {y:.3f}) {width:.3f} x {height:.3f}")
    extra = sorted(name for name in design.pins if name not in wanted and name not in supplies)
    wrong.extend(f"{name} is not in the pin placement file" for name in extra)
    report.figure("pins_fixed", f"{len(wanted) - len(wrong)} of {len(wanted)}" if not extra else
                  f"{len(extra)} pins not in the file", not wrong, "every pin as in the pin placement file")
    for text in wrong[:5]:
        print(f"  {text}")


def check_supply_pins(report, design):
    die = design.die
    for net in ("VDD", "VSS"):
        ports = design.pins.get(net, [])
        north = [port for port in ports if port[0] == "TopMetal2" and die[3] - port[2] <= port[3]]
        south = [port for port in ports if port[0] == "TopMetal2" and port[2] - die[1] <= port[3]]
        ok = len(north) == 3 and len(south) == 2 and len(ports) == 5
        report.figure(f"supply_pins_{net}", f"{len(north)} north {len(south)} south of {len(ports)}", ok,
                      "3 north and 2 south on TopMetal2")


def check_macros(report, design, macros):
    placed = {name: design.components[name] for name, (master, _) in design.components.items()
              if macros[master].block}
    wrong = []
    for name, (master, location) in placed.items():
        signal_y = [rect[3] for pin in macros[master].pins.values() if pin["use"] == "SIGNAL"
                    for rect in pin["rects"]]
        if not signal_y or max(signal_y) > 1.0:
            wrong.append(f"{name} has signal pins away from its bottom edge")
            continue
        if location is None or location[2] not in ("N", "FS"):
            wrong.append(f"{name} is {location[2] if location else 'unplaced'}, not R0 or MX")
            continue
        box = component_box(design, macros, name)
        partners = [other for other in placed if other != name and placed[other][1]
                    and abs(component_box(design, macros, other)[0] - box[0]) < 1.0]
        facing = [other for other in partners
                  if (location[2] == "N" and component_box(design, macros, other)[3] <= box[1]
                      or location[2] == "FS" and component_box(design, macros, other)[1] >= box[3])]
        nearest = min(facing, key=lambda other: abs(component_box(design, macros, other)[1] - box[1]),
                      default=None)
        if nearest is None or placed[nearest][1][2] != FACING_ORIENT[location[2]]:
            wrong.append(f"{name} ({location[2]}) does not face its tile partner across the channel")
    report.figure("macros_facing_channel", f"{len(placed) - len(wrong)} of {len(placed)}",
                  placed and not wrong, "every macro R0 or MX, pins to the channel")
    for text in wrong[:14]:
        print(f"  {text}")


def repeaters(macros):
    names = set()
    for macro in macros.values():
        signals = [pin for pin in macro.pins.values() if pin["use"] == "SIGNAL"]
        inputs = [pin for pin in signals if pin["direction"] == "INPUT"]
        outputs = [pin for pin in signals if pin["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2:
            names.add(macro.name)
    return names


def check_chains(report, design, macros, settings):
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    passing = repeaters(macros)
    output_of = {name: next(pin for pin, data in macros[name].pins.items() if data["direction"] == "OUTPUT")
                 for name in passing}

    walked = set()

    def loads(net, pin, spares=False):
        found = []
        pending = [net]
        while pending:
            net = pending.pop()
            walked.add(net)
            for inst, inst_pin in design.nets.get(net, []):
                if inst == "PIN":
                    if pin == "PIN":
                        found.append((inst_pin, None))
                    continue
                if inst.startswith(SPARE_PREFIX) and not spares:
                    continue
                master = design.components[inst][0]
                if master in passing and macros[master].pins[inst_pin]["direction"] == "INPUT":
                    pending.append(net_of.get((inst, output_of[master])))
                elif inst_pin == pin:
                    found.append((inst, inst_pin))
        return found

    # spare flops stay off the chains and are checked on their own
    scan_flops = {name for name, (master, _) in design.components.items()
                  if "SCD" in macros[master].pins and not name.startswith(SPARE_PREFIX)}
    count = int(settings["scan_chains"])
    stage = re.compile(r"(^|[./])" + re.escape(settings["sync_first_stage"]) + r"($|[$\[]|_reg)")
    lengths = []
    seen = set()
    problems = []
    for chain in range(count):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        net = start
        while net is not None:
            flops = loads(net, "SCD")
            if len(flops) != 1:
                if not any(name == f"scan_out[{chain}]" for name, _ in loads(net, "PIN")):
                    problems.append(f"chain {chain} breaks after {order[-1] if order else 'scan_in'}")
                break
            flop = flops[0][0]
            if flop in seen:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net = net_of.get((flop, "Q"))
        ends = order and any(name == f"scan_out[{chain}]" for name, _ in loads(net_of.get((order[-1], "Q")), "PIN"))
        if not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if order and stage.search(order[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        lengths.append(len(order))
    chain_nets = walked - {None}
    report.figure("scan_chains", len([length for length in lengths if length]), not problems and
                  all(lengths), f"{count} chains from scan_in to scan_out")
    for text in problems[:10]:
        print(f"  {text}")
    spread = max(lengths) - min(lengths) if lengths else 0
    report.figure("scan_chain_lengths", " ".join(str(length) for length in lengths), spread <= 1,
                  "balanced within one flop")
    left_out = sorted(scan_flops - seen)
    report.figure("scan_flops_off_chains", len(left_out), not left_out, f"0 of {len(scan_flops)}")
    for name in left_out[:5]:
        print(f"  {name} is on no chain")

    enables = [(name, pin) for name, (master, _) in design.components.items()
               for pin in ("SCE",) if pin in macros[master].pins and not name.startswith(SPARE_PREFIX)]
    enabled = {connection for connection in loads(net_of.get(("PIN", "scan_en")), "SCE")}
    missing = [name for name, pin in enables if (name, pin) not in enabled]
    report.figure("scan_enable_pins", f"{len(enables) - len(missing)} of {len(enables)}", not missing,
                  "every SCE pin on scan_en")
    for name in missing[:5]:
        print(f"  {name}/SCE is not on scan_en")

    check_spare_flops(report, design, macros, net_of, loads, chain_nets)


def check_spare_flops(report, design, macros, net_of, loads, chain_nets):
    def tied_low(net):
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, [])
                   if inst == "PIN" or macros[design.components[inst][0]].pins[pin]["direction"] == "OUTPUT"]
        return len(drivers) == 1 and drivers[0][0] != "PIN" and design.components[drivers[0][0]][0] == TIE_LOW

    flops = sorted(name for name, (master, _) in design.components.items()
                   if name.startswith(SPARE_PREFIX) and "SCD" in macros[master].pins)
    problems = []
    for name in flops:
        scan_data = net_of.get((name, "SCD"))
        if scan_data in chain_nets:
            problems.append(f"{name}/SCD is on the chain net {scan_data}")
        output = net_of.get((name, "Q"))
        if output is not None:
            fed = [inst for inst, _ in loads(output, "SCD", spares=True)]
            fed += [port for port, _ in loads(output, "PIN") if port.startswith("scan_out")]
            if fed:
                problems.append(f"{name}/Q feeds {fed[0]}")
        for pin in SPARE_FLOP_TIED_PINS:
            if not tied_low(net_of.get((name, pin))):
                problems.append(f"{name}/{pin} is on {net_of.get((name, pin)) or 'no net'}, not on a tie-low net")
    clean = len(flops) - len({text.split("/")[0] for text in problems})
    report.figure("spare_flops_off_chains_tied", f"{clean} of {len(flops)}", flops and not problems,
                  f"every spare flop off the chains with {', '.join(SPARE_FLOP_TIED_PINS)} tied low")
    for text in problems[:5]:
        print(f"  {text}")


def check_layers(report, design, settings):
    wanted = settings["signal_layers"]
    match = re.match(r"Metal(\d)-Metal(\d)$", wanted)
    report.figure("signal_layers_setting", wanted, wanted == "Metal1-Metal5", "Metal1-Metal5")
    allowed = {f"Metal{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)} if match else set()
    used = sorted(design.routed_layers)
    outside = [layer for layer in used if layer.startswith(("Metal", "TopMetal")) and layer not in allowed]
    report.figure("signal_layers_routed", " ".join(used) if used else "no signal wires yet", not outside,
                  f"within {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan-def", help="floorplan with the scan netlist (default: scan.def beside the placed DEF)")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--pins", help="the pin placement file (default: the settings' pin_file in flow/)")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    floorplan_def = args.floorplan_def or str(Path(args.placed_def).with_name("scan.def"))
    lefs = args.lef or [str(PLATFORM / "lef/sg13g2_tech.lef"), str(PLATFORM / "lef/sg13g2_stdcell.lef"),
                        str(SRAM_LEF)]
    macros = {}
    sites = {}
    for lef in lefs:
        read_lef(lef, macros, sites)
    settings = read_settings(args.settings)
    pins = args.pins or str(Path(args.settings).parent / settings["pin_file"])
    placed = Def(args.placed_def)
    floorplan = Def(floorplan_def)
    unknown = sorted({master for design in (placed, floorplan) for master, _ in design.components.values()
                      if master not in macros})
    if unknown:
        print(f"cells without a LEF view: {' '.join(unknown[:5])}")
        return 1

    report = Report()
    check_utilization(report, floorplan, macros, sites, settings)
    check_keepout(report, placed, macros, settings)
    check_pins(report, placed, settings)
    check_pin_file(report, placed, pins)
    check_supply_pins(report, placed)
    check_macros(report, placed, macros)
    check_chains(report, placed, macros, settings)
    check_layers(report, placed, settings)
    if report.misses:
        print(f"floorplan check FAILED: {', '.join(report.misses)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
