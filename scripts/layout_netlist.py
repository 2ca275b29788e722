"""The routed DEF as a netlist with places, and the cell views that the
metal-only ECO plans read: LEF outputs and pin shapes, Liberty functions and
the fanout limit, and other nets' Metal2 over a spare's pins."""

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
CELL_LEF = PLATFORM / "lef/sg13g2_stdcell.lef"
LIBERTY = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def plain(name):
    return name.replace("\\", "")


def outputs_of(paths):
    """{cell: set of output pins} from LEF."""
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[cell].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def fanout_limit(path):
    match = re.search(r"default_max_fanout\s*:\s*([\d.]+)", Path(path).read_text())
    if not match:
        sys.exit(f"layout_netlist: no default_max_fanout in {path}")
    return int(float(match[1]))


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for body in re.findall(r"^    - .*? ;", section, re.M | re.S):
        words = body.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        location = (int(place[1]) / units, int(place[2]) / units) if place else None
        components[plain(words[1])] = (words[2], location, place[3] if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)[1]
    for body in re.findall(r"^    - .*? ;", section, re.M | re.S):
        head = re.split(r"\n\s+\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", body)[0]
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        use = re.search(r"\+ USE (\S+)", head)
        nets[plain(head.split()[1])] = {"pins": pins, "use": use[1] if use else "SIGNAL"}
    return units, components, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin_shapes(path, cells):
    """({cell: {pin: [Metal1 rectangles in um]}}, {cell: size}) from LEF."""
    shapes, sizes = defaultdict(lambda: defaultdict(list)), {}
    cell = pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell, pin = words[1], None
        elif words[0] == "SIZE" and cell in cells:
            sizes[cell] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and cell in cells:
            pin = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "Metal1":
            shapes[cell][pin].append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return shapes, sizes


def placed(rect, origin, orient, size):
    """A cell's rectangle at its place, in um."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def metal2_boxes(path, units):
    """{net: [Metal2 wires, patches and via landings in um]} of the routed nets."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)[1]
    half, pad = 0.1 * units, 0.15 * units
    boxes = defaultdict(list)
    for body in re.findall(r"^    - .*? ;", section, re.M | re.S):
        net = plain(body.split()[1])
        for path_text in re.split(r"\n\s+(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) ", body)[1:]:
            layer, rest = path_text.split(None, 1)
            point, patch = None, False
            for numbers, rect, word in re.findall(r"\(([^)]*)\)|(RECT)|(\S+)", rest):
                if rect:
                    patch = True
                elif numbers and patch:
                    dx1, dy1, dx2, dy2 = map(int, numbers.split())
                    if layer == "Metal2":
                        boxes[net].append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    patch = False
                elif numbers:
                    values = numbers.split()[:2]
                    last = point
                    point = tuple(int(value) if value != "*" else last[at] for at, value in enumerate(values))
                    if last and layer == "Metal2":
                        boxes[net].append((min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                           max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                elif word and point and (via := re.match(r"Via(\d)", word)):
                    bottom, top = f"Metal{via[1]}", f"Metal{int(via[1]) + 1}"
                    if "Metal2" in (bottom, top):
                        boxes[net].append((point[0] - pad, point[1] - pad, point[0] + pad, point[1] + pad))
                    layer = top if layer == bottom else bottom
    return {net: [tuple(value / units for value in box) for box in shapes] for net, shapes in boxes.items()}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def functions_of(path):
    """{cell: {output pin: Liberty function}} of the combinational and tie cells."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace("(", " ").replace(")", " ").split()
        if line.lstrip().startswith("cell ("):
            cell, pin = words[1].strip('"'), None
        elif line.lstrip().startswith("pin (") and cell:
            pin = words[1].strip('"')
        elif line.lstrip().startswith("function") and cell and pin:
            functions[cell][pin] = line.split(":", 1)[1].strip().strip(";").strip().strip('"')
    return functions


class Spares:
    """Which spare pins lie under another net's Metal2, where the router may find no way in."""

    STEP_UM = 10.0

    def __init__(self, start, units, components, net_of, cells):
        self.components = components
        self.net_of = net_of
        self.shapes, self.sizes = pin_shapes(CELL_LEF, cells)
        self.buckets = defaultdict(list)
        for net, boxes in metal2_boxes(start, units).items():
            for box in boxes:
                for ix in range(int(box[0] // self.STEP_UM), int(box[2] // self.STEP_UM) + 1):
                    for iy in range(int(box[1] // self.STEP_UM), int(box[3] // self.STEP_UM) + 1):
                        self.buckets[ix, iy].append((net, box))

    def covered(self, inst, pins):
        """The first of an instance's pins that another net's Metal2 lies on, with that net."""
        master, origin, orient = self.components[inst]
        own = {self.net_of.get((inst, pin)) for pin in pins}
        for pin in pins:
            for rect in self.shapes[master][pin]:
                box = placed(rect, origin, orient, self.sizes[master])
                for ix in range(int(box[0] // self.STEP_UM), int(box[2] // self.STEP_UM) + 1):
                    for iy in range(int(box[1] // self.STEP_UM), int(box[3] // self.STEP_UM) + 1):
                        for net, other in self.buckets.get((ix, iy), []):
                            if net not in own and overlaps(box, other):
                                return f"{inst} {pin} under {net}"
        return None
