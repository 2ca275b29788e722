#!/usr/bin/env python3
"""Cone difference between a layout netlist and a resynthesized netlist."""

import argparse
import hashlib
import json
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
EXACT_LIMIT = 22


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# liberty
def read_liberty(path, cells):
    """Pin directions and functions of each cell; sequential cells are marked."""
    depth = 0
    cell = None
    pin = None
    pin_depth = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell" and depth == 1:
                    cell = {"pins": {}, "sequential": False}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and pin is None:
                    pin = {"direction": None, "function": None, "bus": kind == "bus"}
                    cell["pins"][name] = pin
                    pin_depth = depth
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
            else:
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.groups()
                    if pin is not None and key in ("direction", "function"):
                        pin[key] = value.strip()
                    elif key == "clock_gating_integrated_cell":
                        cell["sequential"] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(expression, text, "eval")
    return names, code


# netlist
def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if expression == "":
        return []
    name = net_name(expression)
    match = re.fullmatch(r"([^\\\s\[]+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    instances = {}
    statements = re.split(r";\s*(?=\S)", text)
    for statement in statements:
        statement = statement.strip().rstrip(";").strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [net_name(item) for item in split_top(match.group(5))]
            for name in names:
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if keyword != "wire":
                    ports[name] = keyword
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled ({statement[:60]})")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for part in split_top(body):
            part = part.strip()
            if not part:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not pin_match:
                fail(f"{path}: unparsed connection in {name}: {part[:60]}")
            pins[pin_match.group(1)] = expand(pin_match.group(2), widths)
        instances[name] = (master, pins)
    port_bits = {}
    for name, direction in ports.items():
        for bit in expand(name, widths):
            port_bits[bit] = direction
    return instances, port_bits


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                direction = self.direction(cell, master, pin)
                width = len(bits)
                for position, net in enumerate(bits):
                    index = width - 1 - position
                    terminal = (name, pin, index if width > 1 else None)
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = terminal
                    else:
                        self.loads.setdefault(net, []).append(terminal)
            if cell is not None and cell["sequential"] and "D" in pins:
                self.registers[name] = master
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit, None)
            else:
                self.loads.setdefault(bit, []).append(("port", bit, None))

    @staticmethod
    def direction(cell, master, pin):
        if cell is None:
            fail(f"no Liberty view of {master}")
        if pin not in cell["pins"]:
            fail(f"{master} has no pin {pin} in Liberty")
        return cell["pins"][pin]["direction"]

    def net_of(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            fail(f"{self.path}: {instance}/{pin} is not a single connected bit")
        return bits[0]


def boundary_key(netlist, cells, terminal):
    name, pin, index = terminal
    if name == "port":
        return f"port {pin}"
    master = netlist.instances[name][0]
    cell = cells[master]
    if cell["sequential"] and pin == "Q_N":
        return f"~reg {name}"
    if cell["sequential"] and pin == "Q":
        return f"reg {name}"
    return f"pin {name} {pin} {index}"


def random_value(key):
    negate = key.startswith("~")
    digest = hashlib.sha256(key.lstrip("~").encode()).digest()
    seed = int.from_bytes(digest, "big")
    value = 0
    while seed.bit_length() < WIDTH:
        digest = hashlib.sha256(digest).digest()
        seed = (seed << 256) | int.from_bytes(digest, "big")
    value = seed & MASK
    return value ^ MASK if negate else value


class Evaluator:
    def __init__(self, netlist, cells, functions, boundary=random_value, mask=MASK):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.boundary = boundary
        self.mask = mask
        self.values = {}

    def is_boundary(self, terminal):
        name = terminal[0]
        if name == "port":
            return True
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or self.functions.get((master, terminal[1])) is None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            terminal = self.netlist.driver.get(current)
            if terminal is None:
                fail(f"{self.netlist.path}: net {current} has no driver")
            if self.is_boundary(terminal):
                self.values[current] = self.boundary(boundary_key(self.netlist, self.cells, terminal))
                stack.pop()
                continue
            name, pin, _ = terminal
            master, pins = self.netlist.instances[name]
            inputs, code = self.functions[(master, pin)]
            missing = [pins[item][0] for item in inputs if pins[item][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {item: self.values[pins[item][0]] for item in inputs}
            scope["MASK"] = self.mask
            self.values[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Boundary signals that a net depends on."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            terminal = self.netlist.driver.get(current)
            if terminal is None:
                fail(f"{self.netlist.path}: net {current} has no driver")
            if self.is_boundary(terminal):
                found.add(boundary_key(self.netlist, self.cells, terminal).lstrip("~"))
                continue
            master, pins = self.netlist.instances[terminal[0]]
            inputs, _ = self.functions[(master, terminal[1])]
            stack.extend(pins[item][0] for item in inputs)
        return found

    def cone(self, net, stop=lambda net: False):
        """Combinational cells behind a net, up to the boundaries."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            terminal = self.netlist.driver.get(current)
            if terminal is None or self.is_boundary(terminal) or terminal[0] in seen or stop(current):
                continue
            seen.add(terminal[0])
            found.append(terminal[0])
            master, pins = self.netlist.instances[terminal[0]]
            inputs, _ = self.functions[(master, terminal[1])]
            stack.extend(pins[item][0] for item in inputs)
        return found


def exactly_equal(first, first_net, second, second_net, limit):
    """Both nets' functions over every value of their joint support, or None
    where that support is wider than the limit."""
    support = sorted(first.support(first_net) | second.support(second_net))
    if len(support) > limit:
        return None
    size = 1 << len(support)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(support):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        while period < size:
            pattern |= pattern << period
            period *= 2
        patterns[key] = pattern & mask

    def boundary(key):
        value = patterns[key.lstrip("~")]
        return value ^ mask if key.startswith("~") else value

    values = []
    for evaluator, net in ((first, first_net), (second, second_net)):
        exact = Evaluator(evaluator.netlist, evaluator.cells, evaluator.functions, boundary, mask)
        values.append(exact.value(net))
    return values[0] == values[1]


def tcl_list(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_list(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text} cannot stand in a Tcl list")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the layout to be changed")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--plan", required=True, help="plan written as JSON")
    parser.add_argument("--tcl", required=True, help="the same plan as Tcl lists")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    functions = {}
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        for pin, data in cell["pins"].items():
            if data["direction"] == "output" and data["function"]:
                functions[(master, pin)] = compile_function(data["function"])

    layout = Netlist(arguments.layout, cells)
    synth = Netlist(arguments.synth, cells)
    layout_eval = Evaluator(layout, cells, functions)
    synth_eval = Evaluator(synth, cells, functions)

    # Registers keep their names from one synthesis to the next, but gates and
    # nets do not, so next-state functions are compared on values of the cone
    # boundaries (register and macro outputs, ports) and not by structure.
    missing = sorted(set(layout.registers) - set(synth.registers))
    if missing:
        fail(f"registers of the layout missing from the new netlist: {', '.join(missing[:5])}")
    added = sorted(set(synth.registers) - set(layout.registers))
    changed = []
    for name in sorted(synth.registers):
        if name in added:
            continue
        old = layout_eval.value(layout.net_of(name, "D"))
        new = synth_eval.value(synth.net_of(name, "D"))
        if old != new:
            changed.append(name)
        elif exactly_equal(layout_eval, layout.net_of(name, "D"), synth_eval, synth.net_of(name, "D"), EXACT_LIMIT) is False:
            changed.append(name)
    targets = changed + added
    print(f"eco_cones: {len(layout.registers)} registers in the layout, {len(changed)} changed, {len(added)} new")

    # signals that the layout already has
    # A net of the new cones whose function some net of the layout already
    # computes is taken from there, so only the logic that is new is copied.
    existing = {}
    for net in sorted(layout.driver, key=lambda net: (len(layout.loads.get(net, [])), net)):
        terminal = layout.driver[net]
        if terminal[0] != "port" and cells[layout.instances[terminal[0]][0]]["pins"][terminal[1]]["function"] is None \
                and not cells[layout.instances[terminal[0]][0]]["sequential"]:
            continue
        existing.setdefault(layout_eval.value(net), net)

    # Random values can miss a difference that needs many inputs at once (the
    # last address of a March element), so a match is taken only when the two
    # functions are equal over every value of their inputs.
    matches = {}

    def found_in_layout(net):
        if net not in matches:
            candidate = None
            if synth.driver[net][0] not in added:
                candidate = existing.get(synth_eval.value(net))
            if candidate is not None and not exactly_equal(layout_eval, candidate, synth_eval, net, EXACT_LIMIT):
                candidate = None
            matches[net] = candidate
        return matches[net]

    # cones to copy, in the new netlist
    cone_cells = []
    for name in targets:
        for cell in synth_eval.cone(synth.net_of(name, "D"), lambda net: found_in_layout(net) is not None):
            if cell not in cone_cells:
                cone_cells.append(cell)
    reused = set()

    def reference(net):
        terminal = synth.driver[net]
        if terminal[0] in added:
            return ["net", net]
        match = found_in_layout(net)
        if match is not None:
            reused.add(match)
            return ["layout", match]
        if terminal[0] in cone_cells:
            return ["net", net]
        if terminal[0] == "port":
            return ["port", net]
        if terminal[2] is not None:
            fail(f"cone input {net} comes from bit {terminal[2]} of {terminal[0]}/{terminal[1]}")
        return ["pin", terminal[0], terminal[1]]

    new_cells = []
    for cell in cone_cells:
        master, pins = synth.instances[cell]
        new_cells.append({"name": cell, "master": master,
                          "pins": {pin: reference(bits[0]) for pin, bits in sorted(pins.items())}})
    new_registers = []
    for name in added:
        master, pins = synth.instances[name]
        connections = {}
        for pin, bits in sorted(pins.items()):
            direction = cells[master]["pins"][pin]["direction"]
            if direction == "output":
                connections[pin] = ["net", bits[0]]
            elif pin == "D":
                connections[pin] = reference(bits[0])
            else:
                # clock and reset come from a register of the same net in the layout
                module = name.rsplit(".", 1)[0] + "."
                siblings = sorted(other for other, (_, other_pins) in synth.instances.items()
                                  if other in layout.registers and other.startswith(module)
                                  and other_pins.get(pin) == bits)
                if not siblings:
                    fail(f"no register of the layout shares {name}/{pin}")
                connections[pin] = ["sibling", pin, siblings]
        new_registers.append({"name": name, "master": master, "pins": connections})
    data_pins = [{"register": name, "net": reference(synth.net_of(name, "D"))} for name in changed]

    # gates of the layout left without a load
    dropped = {(name, "D") for name in changed}
    removed = set()
    grew = True
    while grew:
        grew = False
        candidates = set()
        for name in changed:
            candidates.update(layout_eval.cone(layout.net_of(name, "D")))
        for cell in sorted(candidates - removed):
            master, pins = layout.instances[cell]
            outputs = [bits[0] for pin, bits in pins.items()
                       if cells[master]["pins"][pin]["direction"] == "output"]
            dead = not any(net in reused for net in outputs)
            for net in outputs:
                for load in layout.loads.get(net, []):
                    if load[0] in removed or (load[0], load[1]) in dropped:
                        continue
                    dead = False
                    break
            if dead:
                removed.add(cell)
                grew = True

    plan = {
        "changed_registers": changed,
        "new_registers": new_registers,
        "data_pins": data_pins,
        "new_cells": new_cells,
        "removed_cells": sorted(removed),
    }
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_cones.py from {arguments.synth}\n")
        handle.write(f"set eco_changed {tcl_list(changed)}\n")
        handle.write(f"set eco_removed {tcl_list(sorted(removed))}\n")
        handle.write(f"set eco_data_pins {tcl_list([[item['register'], item['net']] for item in data_pins])}\n")
        for key, items in (("eco_new_registers", new_registers), ("eco_new_cells", new_cells)):
            rows = [[item["name"], item["master"], [[pin, ref] for pin, ref in item["pins"].items()]] for item in items]
            handle.write(f"set {key} {tcl_list(rows)}\n")
    for name in changed:
        print(f"eco_cones: changed {name}")
    for name in added:
        print(f"eco_cones: new {name}")
    print(f"eco_cones: {len(new_cells)} gates to copy, {len(reused)} nets of the layout reused, "
          f"{len(removed)} gates of the layout to remove")


if __name__ == "__main__":
    main()
