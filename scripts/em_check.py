#!/usr/bin/env python3
"""Hold every supply segment of a static IR run to the derated LEF current limits."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PEAK_SCALE = 1.25
DERATE = 0.60
WORST_LISTED = 10
BUCKET_UM = 20.0
VIA_REACH_UM = 5.0
VIA_JOIN_UM = 0.5
CLASSES = ["rail", "strap", "rect", "pin", "via enclosure", "via", "macro pin", "cell pin"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
TECH_LEFS = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
             PLATFORM / "lef/sg13g2_tech.lef"]
CELL_LEFS = [PLATFORM / "lef/sg13g2_stdcell.lef",
             PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"]


class InputError(Exception):
    pass


class Via:
    def __init__(self, name, scale=1.0):
        self.name = name
        self.scale = scale
        self.rects = defaultdict(list)
        self.cut_layer = None
        self.cuts = 0


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.block = False
        self.supply_pins = defaultdict(list)


class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.limit_ma = {}
        self.vias = {}
        self.macros = {}

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            raise InputError(f"layer {lower if lower not in self.order else upper} is not in the technology LEF")
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        between = [layer for layer in self.order[first + 1:second] if self.kind[layer] == "CUT"]
        routing = [layer for layer in self.order[first + 1:second] if self.kind[layer] == "ROUTING"]
        if len(between) != 1 or routing:
            raise InputError(f"{lower} and {upper} are not joined by one cut layer")
        return between[0]


def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if words:
            yield words


def read_lef(path, tech, want_layers):
    if not Path(path).is_file():
        raise InputError(f"LEF {path} is missing")
    block = None
    via = None
    macro = None
    pin = None
    pin_use = None
    layer = None
    skip_until = None
    for words in lef_statements(path):
        keyword = words[0].upper()
        if skip_until is not None:
            if keyword == "END" and len(words) > 1 and words[1] == skip_until:
                skip_until = None
            continue
        if block is None and via is None and macro is None:
            if keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                skip_until = words[0]
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                skip_until = words[1]
            elif keyword == "LAYER" and want_layers:
                block = words[1]
                tech.order.append(block)
            elif keyword == "VIA" and len(words) > 1:
                via = Via(words[1], scale=None)
                layer = None
            elif keyword == "MACRO":
                macro = tech.macros.setdefault(words[1], Macro(words[1]))
            continue

        if block is not None:
            if keyword == "TYPE":
                tech.kind[block] = words[1]
            elif keyword == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE":
                    raise InputError(f"{path}: DCCURRENTDENSITY of {block} is not a single average value")
                try:
                    tech.limit_ma[block] = float(words[2])
                except ValueError:
                    raise InputError(f"{path}: DCCURRENTDENSITY of {block} is not a single average value") from None
            elif keyword == "END" and len(words) > 1 and words[1] == block:
                block = None
        elif via is not None:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None:
                via.rects[layer].append(tuple(float(value) for value in words[1:5]))
            elif keyword == "END" and len(words) > 1 and words[1] == via.name:
                tech.vias[via.name] = via
                via = None
        elif macro is not None:
            if keyword == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
            elif keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pin_use = None
            elif pin is not None and keyword == "USE":
                pin_use = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT" and pin_use in ("POWER", "GROUND"):
                rect = [float(value) for value in words[1:5] if value != ";"]
                if len(rect) != 4:
                    raise InputError(f"{path}: RECT of {macro.name}/{pin} cannot be read")
                macro.supply_pins[pin].append((layer, tuple(rect)))
            elif pin is not None and keyword == "POLYGON" and pin_use in ("POWER", "GROUND"):
                raise InputError(f"{path}: supply pin {macro.name}/{pin} has a polygon, which is not handled")
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None

    for via in tech.vias.values():
        cut_layers = [name for name in via.rects if tech.kind.get(name) == "CUT"]
        if len(cut_layers) == 1:
            via.cut_layer = cut_layers[0]
            via.cuts = len(via.rects[via.cut_layer])


# DEF orientation of a placed box of width w and height h, as (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place_rect(rect, orient, size, at):
    if orient not in ORIENT:
        raise InputError(f"orientation {orient} is not a DEF orientation")
    corners = [ORIENT[orient](x, y, size[0], size[1]) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [at[0] + x for x, _ in corners]
    ys = [at[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Shape:
    __slots__ = ("rect", "kind", "owner")

    def __init__(self, rect, kind, owner=None):
        self.rect = rect
        self.kind = kind
        self.owner = owner


class ViaInstance:
    __slots__ = ("name", "cut_layer", "cuts", "centre", "reach", "current", "segments")

    def __init__(self, name, cut_layer, cuts, centre, reach):
        self.name = name
        self.cut_layer = cut_layer
        self.cuts = cuts
        self.centre = centre
        self.reach = reach
        self.current = 0.0
        self.segments = 0


def join_vias(vias, gap):
    """Group vias of one cut layer whose metal lies within gap of each other into arrays."""
    parent = list(range(len(vias)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grid = Grid(max(gap * 4, 1.0))
    for index, via in enumerate(vias):
        box = (via.reach[0] - gap, via.reach[1] - gap, via.reach[2] + gap, via.reach[3] + gap)
        for other in grid.near(box):
            if overlaps(vias[other[0]].reach, box):
                parent[root(index)] = root(other[0])
        grid.add(via.reach, (index,))

    groups = defaultdict(list)
    for index, via in enumerate(vias):
        groups[root(index)].append(via)
    arrays = []
    for members in groups.values():
        if len(members) == 1:
            arrays.append(members[0])
            continue
        reach = (min(via.reach[0] for via in members), min(via.reach[1] for via in members),
                 max(via.reach[2] for via in members), max(via.reach[3] for via in members))
        centre = ((reach[0] + reach[2]) / 2, (reach[1] + reach[3]) / 2)
        names = sorted({via.name for via in members})
        arrays.append(ViaInstance("+".join(names), members[0].cut_layer, sum(via.cuts for via in members),
                                  centre, reach))
    return arrays


class Grid:
    """Shapes of one layer, bucketed for lookup by place."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def keys(self, rect):
        for i in range(int(rect[0] // self.bucket), int(rect[2] // self.bucket) + 1):
            for j in range(int(rect[1] // self.bucket), int(rect[3] // self.bucket) + 1):
                yield (i, j)

    def add(self, rect, item):
        for key in self.keys(rect):
            self.cells[key].append(item)

    def near(self, rect):
        seen = {}
        for key in self.keys(rect):
            for item in self.cells.get(key, ()):
                seen[id(item)] = item
        return seen.values()


class SupplyNet:
    def __init__(self, name, bucket):
        self.name = name
        self.shapes = defaultdict(lambda: Grid(bucket))
        self.cell_shapes = defaultdict(lambda: Grid(bucket))
        self.vias = defaultdict(lambda: Grid(bucket))
        self.placed_vias = defaultdict(list)
        self.via_list = []
        self.connections = []

    def add_shape(self, layer, rect, kind, owner=None):
        shapes = self.cell_shapes if kind == "cell pin" else self.shapes
        shapes[layer].add(rect, Shape(rect, kind, owner))

    def add_via(self, instance, rects):
        for layer, rect in rects:
            if layer != instance.cut_layer:
                self.add_shape(layer, rect, "via enclosure")
        self.placed_vias[instance.cut_layer].append(instance)

    def join_vias(self, gap):
        # Single-cut vias placed side by side form one array, and the solver does not
        # give each cut its own share, so an array is judged on its total current.
        for cut_layer, placed in self.placed_vias.items():
            for array in join_vias(placed, gap):
                self.vias[cut_layer].add(array.reach, array)
                self.via_list.append(array)


def def_statements(lines, first):
    words = []
    for line in lines:
        stripped = line.split()
        if not stripped:
            continue
        if stripped[0] == "END" and len(stripped) > 1 and stripped[1] == first:
            if words:
                raise InputError(f"DEF section {first} ends inside a statement")
            return
        if stripped[-1].endswith(";"):
            words.extend(stripped[:-1] + ([stripped[-1][:-1]] if stripped[-1] != ";" else []))
            yield words
            words = []
        else:
            words.extend(stripped)
    raise InputError(f"DEF section {first} has no END")


def numbers_of(words, start, count, what):
    try:
        values = [float(value) for value in words[start:start + count]]
    except ValueError:
        raise InputError(f"{what} cannot be read") from None
    if len(values) != count:
        raise InputError(f"{what} cannot be read")
    return values


def def_via(words, tech):
    via = Via(words[1])
    index = 2
    rule = {}
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "RECT":
            via.rects[words[index + 2]].append(tuple(numbers_of(
                [value for value in words[index + 3:index + 11] if value not in ("(", ")")], 0, 4, f"via {via.name}")))
            index += 3
        elif key == "POLYGON":
            raise InputError(f"via {via.name} has a polygon, which is not handled")
        elif key == "PATTERN":
            raise InputError(f"via {via.name} has a cut pattern, which is not handled")
        elif key == "VIARULE":
            rule["rule"] = words[index + 2]
            index += 3
        elif key == "LAYERS":
            rule["layers"] = words[index + 2:index + 5]
            index += 5
        elif key in ("CUTSIZE", "ROWCOL"):
            rule[key] = numbers_of(words, index + 2, 2, f"{key} of via {via.name}")
            index += 4
        elif key == "CUTSPACING":
            rule[key] = numbers_of(words, index + 2, 2, f"{key} of via {via.name}")
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = numbers_of(words, index + 2, 4, f"{key} of via {via.name}")
            index += 6
        elif key == "ORIGIN":
            rule[key] = numbers_of(words, index + 2, 2, f"{key} of via {via.name}")
            index += 4
        else:
            index += 2

    if "rule" in rule:
        for key in ("layers", "CUTSIZE", "ROWCOL", "CUTSPACING", "ENCLOSURE"):
            if key not in rule:
                raise InputError(f"via {via.name} has a VIARULE but no {key}")
        bottom, cut, top = rule["layers"]
        rows, columns = (int(value) for value in rule["ROWCOL"])
        width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
        height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
        origin_x, origin_y = rule.get("ORIGIN", (0.0, 0.0))
        offset = rule.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
        enclosure = rule["ENCLOSURE"]
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            cx, cy = origin_x + dx, origin_y + dy
            via.rects[layer].append((cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey))
        via.rects[cut].append((origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2))
        via.cut_layer = cut
        via.cuts = rows * columns
    else:
        cut_layers = [name for name in via.rects if tech.kind.get(name) == "CUT"]
        if len(cut_layers) != 1:
            raise InputError(f"via {via.name} has no single cut layer")
        via.cut_layer = cut_layers[0]
        via.cuts = len(via.rects[via.cut_layer])
    return via


def point_list(words, index, previous):
    """Read '( x y [ext] )' groups from index; '*' repeats the previous coordinate."""
    points = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        if len(values) < 2:
            raise InputError("a DEF point has fewer than two coordinates")
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise InputError("a DEF point repeats a coordinate that was never given")
                point.append(previous[axis])
            else:
                try:
                    point.append(float(value))
                except ValueError:
                    raise InputError(f"DEF point value {value} is not a number") from None
        previous = tuple(point)
        points.append(previous)
        index = close + 1
    return points, index


class Design:
    def __init__(self, path, tech, bucket_um):
        self.path = Path(path)
        self.tech = tech
        self.units = None
        self.vias = dict(tech.vias)
        self.components = defaultdict(list)
        self.pin_shapes = defaultdict(list)
        self.nets = {}
        self.bucket_um = bucket_um
        if not self.path.is_file():
            raise InputError(f"DEF {path} is missing")
        self.read()

    def read(self):
        seen = set()
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    if self.units is None:
                        raise InputError(f"{self.path}: no UNITS before {words[0]}")
                    seen.add(words[0])
                    for statement in def_statements(lines, words[0]):
                        getattr(self, "read_" + words[0].lower())(statement)
                elif words[0] == "NETS":
                    break
        for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            if section not in seen:
                raise InputError(f"{self.path} has no {section} section")
        if not self.nets:
            raise InputError(f"{self.path} has no POWER or GROUND special net")
        self.add_macro_pins()
        for net in self.nets.values():
            net.join_vias(VIA_JOIN_UM * self.units)

    def read_vias(self, words):
        via = def_via(words, self.tech)
        self.vias[via.name] = via

    def read_components(self, words):
        master = words[2]
        if master not in self.tech.macros or not self.tech.macros[master].supply_pins:
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = numbers_of(words, index + 2, 2, f"place of component {words[1]}")
                self.components[master].append((words[1].replace("\\", ""), (x, y), words[index + 5]))
                return

    def read_pins(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net is None:
            return
        ports = []
        port = {"layers": []}
        index = 0
        while index < len(words):
            if words[index] == "PORT":
                if port["layers"] or "at" in port:
                    ports.append(port)
                port = {"layers": []}
            elif words[index] == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 2
                corners, index = point_list(words, index, None)
                port["layers"].append((layer, corners))
                continue
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                corners, after = point_list(words, index + 1, None)
                port["at"] = corners[0]
                port["orient"] = words[after]
            index += 1
        ports.append(port)
        for port in ports:
            if not port["layers"]:
                continue
            if "at" not in port:
                raise InputError(f"pin {words[1]} has a shape but no place")
            for layer, corners in port["layers"]:
                rect = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[0] for c in corners), max(c[1] for c in corners))
                self.pin_shapes[net].append((layer, place_rect(rect, port["orient"], (0, 0), port["at"])))

    def read_specialnets(self, words):
        name = words[1].replace("\\", "")
        if "USE" not in words:
            return
        use = words[words.index("USE") + 1]
        if use not in ("POWER", "GROUND"):
            return
        net = SupplyNet(name, self.bucket_um * self.units)
        self.nets[name] = net
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net.connections.append(tuple(words[index + 1:close]))
            index = close + 1

        layer = None
        width = None
        shape = "STRIPE"
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if words[index - 1] == "SHIELD":
                    index += 1
                layer, width, shape, index = self.wire_head(words, index)
            elif word == "NEW":
                layer, width, shape, index = self.wire_head(words, index + 1)
            elif word == "+" and words[index + 1] == "RECT":
                rect_layer = words[index + 2]
                corners, index = point_list(words, index + 3, None)
                net.add_shape(rect_layer, self.rect_of(corners), "rect")
            elif word == "+" and words[index + 1] == "POLYGON":
                raise InputError(f"special net {name} has a polygon, which is not handled")
            elif word == "+" and words[index + 1] == "VIA":
                via_name = words[index + 2]
                index += 3
                orient = "N"
                if words[index] in ORIENT:
                    orient = words[index]
                    index += 1
                points, index = point_list(words, index, None)
                for point in points:
                    self.place_via(net, via_name, point, orient)
            elif word == "(":
                if layer is None:
                    raise InputError(f"special net {name} has a point before any layer")
                points, index = point_list(words, index, None)
                self.add_path(net, layer, width, shape, points)
                last = points[-1]
                while index < len(words) and words[index] not in ("+", "NEW", "("):
                    via_name = words[index]
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENT:
                        orient = words[index]
                        index += 1
                    repeat = (1, 1, 0.0, 0.0)
                    if index < len(words) and words[index] == "DO":
                        values = numbers_of(words, index + 1, 1, "via array") + numbers_of(words, index + 3, 1, "via array") \
                            + numbers_of(words, index + 5, 2, "via array")
                        repeat = (int(values[0]), int(values[1]), values[2], values[3])
                        index += 7
                    for i in range(repeat[0]):
                        for j in range(repeat[1]):
                            self.place_via(net, via_name, (last[0] + i * repeat[2], last[1] + j * repeat[3]), orient)
                    if index < len(words) and words[index] == "(":
                        points, index = point_list(words, index, last)
                        self.add_path(net, layer, width, shape, [last] + points)
                        last = points[-1]
            else:
                index += 1

    def wire_head(self, words, index):
        layer = words[index]
        try:
            width = float(words[index + 1])
        except (ValueError, IndexError):
            raise InputError(f"special wire on {layer} has no width") from None
        index += 2
        shape = "STRIPE"
        while index < len(words) and words[index] == "+":
            key = words[index + 1]
            if key == "SHAPE":
                shape = words[index + 2]
                index += 3
            elif key in ("STYLE", "MASK"):
                index += 3
            else:
                break
        return layer, width, shape, index

    @staticmethod
    def rect_of(corners):
        return (min(c[0] for c in corners), min(c[1] for c in corners),
                max(c[0] for c in corners), max(c[1] for c in corners))

    def add_path(self, net, layer, width, shape, points):
        kind = "rail" if shape == "FOLLOWPIN" else "strap"
        if len(points) == 1:
            return
        # special wires end flush with their points
        half = width / 2
        for start, end in zip(points, points[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                raise InputError(f"special net {net.name} has a diagonal wire on {layer}")
            if start[1] == end[1]:
                rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
            else:
                rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
            net.add_shape(layer, rect, kind)

    def place_via(self, net, via_name, at, orient):
        via = self.vias.get(via_name)
        if via is None:
            raise InputError(f"special net {net.name} uses via {via_name}, which neither the DEF nor the LEF defines")
        if via.cut_layer is None:
            raise InputError(f"via {via_name} has no cut layer")
        rects = []
        for layer, boxes in via.rects.items():
            for box in boxes:
                scaled = tuple(value * (self.units if via.scale is None else via.scale) for value in box)
                rects.append((layer, place_rect(scaled, orient, (0, 0), at)))
        metal = [rect for layer, rect in rects if layer != via.cut_layer]
        reach = self.rect_of([corner for rect in metal for corner in ((rect[0], rect[1]), (rect[2], rect[3]))])
        cut_boxes = [rect for layer, rect in rects if layer == via.cut_layer]
        cut_extent = self.rect_of([corner for rect in cut_boxes for corner in ((rect[0], rect[1]), (rect[2], rect[3]))])
        centre = ((cut_extent[0] + cut_extent[2]) / 2, (cut_extent[1] + cut_extent[3]) / 2)
        net.add_via(ViaInstance(via_name, via.cut_layer, via.cuts, centre, reach), rects)

    def add_macro_pins(self):
        for net in self.nets.values():
            for connection in net.connections:
                if len(connection) != 2 or connection[0] == "PIN":
                    continue
                component, pin = connection
                for master, placed in self.components.items():
                    macro = self.tech.macros[master]
                    if pin not in macro.supply_pins:
                        continue
                    for name, at, orient in placed:
                        if component not in ("*", name):
                            continue
                        size = tuple(value * self.units for value in macro.size)
                        kind = "macro pin" if macro.block else "cell pin"
                        for layer, rect in macro.supply_pins[pin]:
                            local = tuple(self.units * (value - macro.origin[axis % 2]) for axis, value in enumerate(rect))
                            net.add_shape(layer, place_rect(local, orient, size, at), kind, (name, master))
            for layer, rect in self.pin_shapes.get(net.name, []):
                net.add_shape(layer, rect, "pin")


class Finding:
    __slots__ = ("net", "layer", "kind", "x", "y", "current_ma", "limit_ma", "ratio", "owner", "detail")

    def __init__(self, net, layer, kind, x, y, current_ma, limit_ma, owner=None, detail=""):
        self.net = net
        self.layer = layer
        self.kind = kind
        self.owner = owner
        self.detail = detail
        self.x = x
        self.y = y
        self.current_ma = current_ma
        self.limit_ma = limit_ma
        self.ratio = PEAK_SCALE * current_ma / (DERATE * limit_ma)


def wire_width(grids, start, end, tolerance):
    """Narrowest width that the shapes give along the segment, with the shape there."""
    box = (min(start[0], end[0]) - tolerance, min(start[1], end[1]) - tolerance,
           max(start[0], end[0]) + tolerance, max(start[1], end[1]) + tolerance)
    near = [shape for grid in grids if grid is not None for shape in grid.near(box) if overlaps(shape.rect, box)]
    if not near:
        return None, None
    if start == end:
        found = [shape for shape in near if contains(shape.rect, start, tolerance)]
        if not found:
            return None, None
        best = max(found, key=lambda shape: min(shape.rect[2] - shape.rect[0], shape.rect[3] - shape.rect[1]))
        return min(best.rect[2] - best.rect[0], best.rect[3] - best.rect[1]), best

    # the width is taken across the segment's main direction, as the solver chains nodes along a shape
    along = 0 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 1
    across = 1 - along
    slope = (end[across] - start[across]) / (end[along] - start[along])

    def point_at(value):
        point = [0.0, 0.0]
        point[along] = value
        point[across] = start[across] + (value - start[along]) * slope
        return point

    low, high = sorted((start[along], end[along]))
    breaks = {low, high}
    for shape in near:
        breaks.update(value for value in (shape.rect[along], shape.rect[along + 2]) if low < value < high)
        if slope:
            for edge in (shape.rect[across], shape.rect[across + 2]):
                value = start[along] + (edge - start[across]) / slope
                if low < value < high:
                    breaks.add(value)
    breaks = sorted(breaks)
    narrowest = None
    for first, second in zip(breaks, breaks[1:]):
        point = point_at((first + second) / 2)
        here = [shape for shape in near if contains(shape.rect, point, tolerance)]
        if not here:
            return None, None
        widest = max(here, key=lambda shape: shape.rect[across + 2] - shape.rect[across])
        width = widest.rect[across + 2] - widest.rect[across]
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, widest)
    return narrowest


def overlaps(rect, box):
    return rect[0] <= box[2] and box[0] <= rect[2] and rect[1] <= box[3] and box[1] <= rect[3]


def contains(rect, point, tolerance):
    return (rect[0] - tolerance <= point[0] <= rect[2] + tolerance
            and rect[1] - tolerance <= point[1] <= rect[3] + tolerance)


def distance(rect, point):
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return math.hypot(dx, dy)


def judge_net(design, net, current_file, findings, problems):
    tech = design.tech
    units = design.units
    tolerance = 2
    reach = VIA_REACH_UM * units
    counted = 0
    with open(current_file, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != CURRENT_HEADER:
            raise InputError(f"{current_file}: the header is not {','.join(CURRENT_HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise InputError(f"{current_file} line {number}: {len(row)} fields, not 7")
            try:
                first = (row[0].strip(), round(float(row[1]) * units), round(float(row[2]) * units))
                second = (row[3].strip(), round(float(row[4]) * units), round(float(row[5]) * units))
                amperes = abs(float(row[6]))
            except ValueError:
                raise InputError(f"{current_file} line {number}: a location or current is not a number") from None
            if not math.isfinite(amperes):
                raise InputError(f"{current_file} line {number}: the current is not finite")
            counted += 1

            if first[0] == second[0]:
                layer = first[0]
                if layer not in tech.limit_ma:
                    raise InputError(f"{current_file} line {number}: the LEF gives {layer} no DCCURRENTDENSITY")
                grid = net.shapes.get(layer)
                cells = net.cell_shapes.get(layer)
                width, shape = wire_width([grid], first[1:], second[1:], tolerance)
                kind = shape.kind if shape is not None else None
                owner = None
                if width is None:
                    # A segment that leaves the special wiring runs into a cell's own supply pin, and is judged
                    # at the pin's narrowest shape. The solver joins a cell's pin shapes at one node, so such a
                    # segment can carry rail current past the cell as well as the cell's own.
                    width, shape = wire_width([grid, cells], first[1:], second[1:], tolerance)
                    kind = "cell pin"
                    owner = shape.owner if shape is not None else None
                    if owner is None and cells is not None:
                        owner = next((pin.owner for end in (second[1:], first[1:]) for pin in cells.near(end * 2)
                                      if contains(pin.rect, end, tolerance)), None)
                if width is None or width <= 0:
                    problems.append(f"{net.name} {layer} segment ({row[1]}, {row[2]}) to ({row[4]}, {row[5]}) "
                                    "lies on no shape of the DEF")
                    continue
                limit = tech.limit_ma[layer] * width / units
                findings.append(Finding(net.name, layer, kind, (first[1] + second[1]) / 2 / units,
                                        (first[2] + second[2]) / 2 / units, 1000 * amperes, limit, owner))
                continue

            # the solver may tie a via to the nearest node of each layer, outside the via's own metal
            cut = tech.cut_between(first[0], second[0])
            box = (min(first[1], second[1]) - reach, min(first[2], second[2]) - reach,
                   max(first[1], second[1]) + reach, max(first[2], second[2]) + reach)
            candidates = []
            for via in net.vias[cut].near(box) if cut in net.vias else ():
                gaps = sorted((distance(via.reach, first[1:]), distance(via.reach, second[1:])))
                if gaps[0] <= reach:
                    candidates.append((gaps[0] + gaps[1], gaps[0], id(via), via))
            if not candidates:
                problems.append(f"{net.name} {cut} segment at ({row[1]}, {row[2]}) meets no via of the DEF")
                continue
            via = min(candidates)[3]
            via.current += amperes
            via.segments += 1

    if counted == 0:
        raise InputError(f"{current_file} holds no segment")
    for via in net.via_list:
        if via.segments == 0:
            continue
        if via.cut_layer not in tech.limit_ma:
            raise InputError(f"the LEF gives {via.cut_layer} no DCCURRENTDENSITY")
        # IHP states the cut layers' DC limits per cut, not per square micron
        limit = tech.limit_ma[via.cut_layer] * via.cuts
        findings.append(Finding(net.name, via.cut_layer, "via", via.centre[0] / units, via.centre[1] / units,
                                1000 * via.current, limit, detail=f"{via.cuts} cuts"))
    return counted


def summary(findings, title, key, rank):
    print(f"{title:<13} {'judged':>8} {'over':>6} {'worst':>8}  at")
    groups = defaultdict(list)
    for finding in findings:
        groups[key(finding)].append(finding)
    for name, group in sorted(groups.items(), key=lambda entry: rank(entry[0])):
        worst = max(group, key=lambda finding: finding.ratio)
        over = sum(finding.ratio > 1 for finding in group)
        place = worst.owner[0] if worst.owner else worst.detail
        print(f"{name:<13} {len(group):>8} {over:>6} {worst.ratio:>8.3f}  {worst.net} {worst.layer} {worst.kind} "
              f"({worst.x:.2f}, {worst.y:.2f}) {place}".rstrip())


def judge(design, folder, label, worst_listed=WORST_LISTED):
    folder = Path(folder)
    if not folder.is_dir():
        raise InputError(f"current folder {folder} is missing")
    findings = []
    problems = []
    for net in design.nets.values():
        stem = re.sub(r"[^\w.!-]", "_", net.name)
        current_file = folder / f"{stem}.current.csv"
        if not current_file.is_file():
            raise InputError(f"{current_file} is missing")
        counted = judge_net(design, net, current_file, findings, problems)
        print(f"{label}: {net.name} {counted} segments from {current_file}")
        for via in net.via_list:
            via.current = 0.0
            via.segments = 0

    for text in problems[:10]:
        print(f"  {text}")
    if problems:
        print(f"{label}: {len(problems)} segments could not be matched to the layout")

    order = {layer: index for index, layer in enumerate(design.tech.order)}
    print(f"\n{label}: ratio = {PEAK_SCALE} x current / ({DERATE} x LEF DC limit), at most 1")
    summary(findings, "layer", lambda finding: finding.layer, lambda layer: order.get(layer, 0))
    print()
    summary(findings, "class", lambda finding: finding.kind, lambda kind: CLASSES.index(kind))

    print(f"\n{label}: worst {worst_listed} segments")
    print(f"{'x um':>10} {'y um':>10}  {'net':<5} {'layer':<10} {'class':<13} {'mA':>9} {'limit mA':>9} {'ratio':>7}  cell")
    for finding in sorted(findings, key=lambda finding: -finding.ratio)[:worst_listed]:
        cell = f"{finding.owner[0]} ({finding.owner[1]})" if finding.owner else finding.detail
        print(f"{finding.x:>10.2f} {finding.y:>10.2f}  {finding.net:<5} {finding.layer:<10} {finding.kind:<13} "
              f"{finding.current_ma:>9.4f} {finding.limit_ma:>9.3f} {finding.ratio:>7.3f}  {cell}")

    over = sum(finding.ratio > 1 for finding in findings)
    worst = max((finding.ratio for finding in findings), default=float("nan"))
    print(f"\n{label}: {len(findings)} segments and vias judged, worst ratio {worst:.3f}, {over} over the limit")
    return over == 0 and not problems and bool(findings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF with the supply nets' special wiring")
    parser.add_argument("currents", help="folder with NET.current.csv of the workload's IR run")
    parser.add_argument("--mbist", help="folder with NET.current.csv of an IR run on an MBIST activity window")
    parser.add_argument("--tech-lef", help="technology LEF with DCCURRENTDENSITY (default: the PDK's, else the platform's)")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell or macro LEF with supply pins (default: the standard cells' and the SRAM's)")
    parser.add_argument("--worst", type=int, default=WORST_LISTED, help="segments listed per window")
    args = parser.parse_args()

    try:
        tech_lef = args.tech_lef or next((str(path) for path in TECH_LEFS if path.is_file()), str(TECH_LEFS[0]))
        tech = Technology()
        read_lef(tech_lef, tech, want_layers=True)
        if not tech.limit_ma:
            raise InputError(f"{tech_lef} gives no DCCURRENTDENSITY")
        for lef in args.lef or [str(path) for path in CELL_LEFS]:
            read_lef(lef, tech, want_layers=False)
        print(f"limits from {tech_lef}: " + ", ".join(f"{layer} {tech.limit_ma[layer]:g}" for layer in tech.order
                                                        if layer in tech.limit_ma))

        design = Design(args.def_file, tech, BUCKET_UM)
        runs = [("workload", args.currents)] + ([("mbist", args.mbist)] if args.mbist else [])
        passed = True
        for label, folder in runs:
            passed = judge(design, folder, label, args.worst) and passed
    except InputError as error:
        print(f"em check cannot run: {error}")
        return 2
    except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        print(f"em check cannot run: an input cannot be read ({type(error).__name__}: {error})")
        return 2

    if not passed:
        print("em check FAILED")
        return 1
    print("em check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
