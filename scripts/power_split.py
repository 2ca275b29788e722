#!/usr/bin/env python3
"""Split a power check's total by cell class, by unit and by register group, as reStructuredText tables."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
TOLERANCE = 0.005

CLASSES = ["flip-flops", "clock gates", "clock tree cells", "buffers and inverters", "other logic", "macros",
           "fill, tap and antenna"]
FLOP = re.compile(r"sg13g2_s?dfrbp")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
MACRO = re.compile(r"RM_")
FILL = re.compile(r"sg13g2_(fill|decap|tap|antenna)")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|cts)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
ENABLE_FLOP = re.compile(r"\$_\w*DFFE")

# longest prefix first, indices dropped
UNITS = [
    ("u_engine.gen_lane.", "u_engine.gen_lane[*]"),
    ("u_engine.gen_bank.u_bank.u_sram.", "u_engine.gen_bank[*].u_bank.u_sram"),
    ("u_engine.gen_bank.", "u_engine.gen_bank[*].u_bank"),
    ("u_snapshot_buffer.u_sram_", "u_snapshot_buffer.u_sram_*"),
    ("u_snapshot_buffer.", "u_snapshot_buffer"),
    ("u_engine.u_magnitude.", "u_engine.u_magnitude"),
    ("u_engine.u_argmax.", "u_engine.u_argmax"),
    ("u_engine.u_sequencer.", "u_engine.u_sequencer"),
    ("u_engine.", "u_engine"),
]
UNASSIGNED = "top/unassigned"


class InputError(Exception):
    pass


class TotalError(Exception):
    pass


def read_report(path):
    if not Path(path).is_file():
        raise InputError(f"report {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"report {path} cannot be read: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"report {path} has no figures")
    values = {}
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"report {path} has no figure {name}")
        values[name] = float(figures[name])
    period = figures.get("period_clk_ns", figures.get("period_ns"))
    label = f"{1000.0 / period:.0f} MHz" if isinstance(period, (int, float)) and period > 0 else \
        report.get("name", Path(path).parent.name)
    clocks = sorted(match.group(1) for match in (re.fullmatch(r"period_(\w+)_ns", key) for key in figures) if match)
    return {"label": label, "figures": values, "clocks": clocks or ["clk"]}


def read_instances(path):
    if not Path(path).is_file():
        raise InputError(f"power table {path} is missing")
    instances = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(lines, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: line cannot be read: {line.strip()[:80]}")
            if words[0] in instances:
                raise InputError(f"{path}:{number}: instance {words[0]} is listed twice")
            instances[words[0]] = {"cell": words[1], "internal": values[0], "switching": values[1],
                                   "leakage": values[2], "total": values[3]}
    if not instances:
        raise InputError(f"power table {path} lists no instance")
    return instances


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def read_netlist(path):
    if not Path(path).is_file():
        raise InputError(f"netlist {path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        raise InputError(f"netlist {path} has no module header")
    cells = {}
    ports = {}
    # escaped names end at white space, so a statement ends at a semicolon outside them
    for statement in re.split(r";(?=\s)", text[start + 2:]):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "input", "output", "inout"):
            if keyword != "wire":
                for name in re.sub(r"\[[^\]]*\]", " ", statement.split(None, 1)[1]).replace(",", " ").split():
                    ports[name.lstrip("\\")] = keyword
            continue
        if keyword in ("assign", "supply0", "supply1", "tri"):
            raise InputError(f"netlist {path}: statement '{statement[:60]}' is not handled")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"netlist {path}: statement cannot be read: {statement[:80]}")
        cell, name, body = match.groups()
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            pins.append((pin, [net.lstrip("\\") for net in split_nets(nets)]))
        cells[name.lstrip("\\")] = {"cell": cell, "pins": pins}
    if not cells:
        raise InputError(f"netlist {path} has no cell")
    return cells, ports


def read_groups(path):
    if not Path(path).is_file():
        raise InputError(f"groups file {path} is missing")
    groups = []
    tags = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        tag = re.fullmatch(r"(kept|power-only):\s*(.+)", line)
        if tag:
            tags[tag.group(2).strip()] = (tag.group(1), number)
            continue
        if line.count("->") != 1:
            raise InputError(f"{path}:{number}: line is not 'pattern -> group'")
        pattern, group = (part.strip() for part in line.split("->"))
        if not pattern or not group:
            raise InputError(f"{path}:{number}: line is not 'pattern -> group'")
        expression = re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern))
        groups.append({"pattern": pattern, "regex": expression, "group": group, "line": number})
    if not groups:
        raise InputError(f"groups file {path} has no pattern")
    named = {entry["group"] for entry in groups}
    for group, (_, number) in tags.items():
        if group not in named:
            raise InputError(f"{path}:{number}: group {group} has no pattern")
    return groups, {group: tag for group, (tag, _) in tags.items()}


def read_duty(path):
    if not Path(path).is_file():
        raise InputError(f"duty table {path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "gates", "flops"]:
        raise InputError(f"{path}:1: not a duty table")
    header = lines[0].split("\t")
    duty = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(header):
            raise InputError(f"{path}:{number}: line cannot be read")
        row = dict(zip(header, words))
        try:
            duty[row["group"]] = {"gates": int(row["gates"]), "flops": int(row["flops"]),
                                  "duty": float(row["duty"])}
        except (KeyError, ValueError):
            raise InputError(f"{path}:{number}: line cannot be read")
    return duty


def register_name(instance):
    return instance.split("$", 1)[0]


def named_unit(instance):
    plain = re.sub(r"\[\d+\]", "", register_name(instance))
    for prefix, unit in UNITS:
        if plain.startswith(prefix):
            return unit
    if "." in plain:
        return plain.split(".", 1)[0]
    return None


class Netlist:
    def __init__(self, cells, ports, clocks):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in cells.items():
            for pin, nets in cell["pins"]:
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        self.output_ports = {name for name, direction in ports.items() if direction == "output"}
        missing = [clock for clock in clocks if clock not in ports]
        if missing:
            raise InputError(f"netlist has no clock port {', '.join(missing)}")
        self.clock_cells = set()
        self.clock_sinks = defaultdict(list)
        self.trace_clocks(clocks)

    def kind(self, name):
        cell = self.cells[name]["cell"]
        if FLOP.match(cell) or MACRO.match(cell):
            return "sequential"
        if CLOCK_GATE.match(cell):
            return "gate"
        if BUFFER.match(cell):
            return "buffer"
        return "logic"

    def outputs(self, name):
        return [net for pin, nets in self.cells[name]["pins"] if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.cells[name]["pins"] if pin not in OUTPUT_PINS for net in nets]

    def trace_clocks(self, clocks):
        todo = list(clocks)
        seen = set(todo)
        while todo:
            net = todo.pop()
            for name, pin in self.loads[net]:
                kind = self.kind(name)
                if kind == "buffer" or (kind == "gate" and pin == "CLK"):
                    self.clock_cells.add(name)
                    for output in self.outputs(name):
                        if output not in seen:
                            seen.add(output)
                            todo.append(output)
                else:
                    self.clock_sinks[net].append(name)

    def endpoints(self, net, label, memo, stack=()):
        if net in memo:
            return memo[net]
        found = set()
        if net in self.output_ports:
            found.add(UNASSIGNED)
        for name, _ in self.loads[net]:
            if self.kind(name) == "sequential" or name in stack:
                found.add(label(name))
                continue
            for output in self.outputs(name):
                found |= self.endpoints(output, label, memo, stack + (name,))
        memo[net] = frozenset(found)
        return memo[net]

    def hold_cells(self, flop):
        pins = dict((pin, nets[0]) for pin, nets in self.cells[flop]["pins"] if nets)
        if "Q" not in pins or "D" not in pins:
            return []
        own = {pins["Q"]}
        for _ in range(2):
            for net in list(own):
                for name, _ in self.loads[net]:
                    if self.kind(name) == "buffer":
                        own.update(self.outputs(name))
        return self.find_hold(pins["D"], own, [], 2)

    def find_hold(self, net, own, chain, depth):
        name = self.driver.get(net)
        if name is None or self.kind(name) in ("sequential", "gate"):
            return []
        chain = chain + [name]
        inputs = self.inputs(name)
        if own & set(inputs):
            return chain
        if depth == 0:
            return []
        for source in inputs:
            if len(self.loads[source]) == 1:
                found = self.find_hold(source, own, chain, depth - 1)
                if found:
                    return found
        return []


def cell_class(name, cell, clock_cells):
    if FLOP.match(cell):
        return "flip-flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if MACRO.match(cell):
        return "macros"
    if FILL.match(cell):
        return "fill, tap and antenna"
    if (name in clock_cells) if clock_cells is not None else CLOCK_NAME.match(name):
        return "clock tree cells"
    if BUFFER.match(cell):
        return "buffers and inverters"
    return "other logic"


def check_total(label, what, total_w, power_mw):
    if abs(total_w * 1e3 - power_mw) > TOLERANCE * power_mw:
        raise TotalError(f"{label}: {what} add up to {total_w * 1e3:.3f} mW, not the report's "
                         f"{power_mw:.3f} mW within {TOLERANCE:.1%}")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value_w):
    return f"{value_w * 1e3:.3f}"


def section(title):
    return f"\n{title}\n{'-' * len(title)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="REPORT TSV",
                        help="report.json of a power check and its instances.tsv, once for each grade")
    parser.add_argument("--netlist", help="the layout's Verilog netlist, to trace the clock tree and place "
                                          "cells without hierarchy")
    parser.add_argument("--groups", help="register groups, one 'pattern -> group' a line")
    parser.add_argument("--duty", help="load duty of the groups, as tests/duty/run.sh writes it")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("give a report and a power table for each grade")

    try:
        grades = []
        for report_path, table_path in zip(args.pairs[0::2], args.pairs[1::2]):
            grade = read_report(report_path)
            grade["instances"] = read_instances(table_path)
            grade["path"] = table_path
            grades.append(grade)
        netlist = None
        if args.netlist:
            cells, ports = read_netlist(args.netlist)
            netlist = Netlist(cells, ports, grades[0]["clocks"])
        groups, tags = read_groups(args.groups) if args.groups else (None, {})
        duty = read_duty(args.duty) if args.duty else {}

        names = set(grades[0]["instances"])
        for grade in grades[1:]:
            if set(grade["instances"]) != names:
                raise InputError(f"{grade['path']} lists other instances than {grades[0]['path']}")
        instances = grades[0]["instances"]
        if netlist:
            absent = [name for name, row in instances.items()
                      if name not in netlist.cells and not FILL.match(row["cell"])]
            if absent:
                raise InputError(f"{len(absent)} instances of the power table are not in the netlist, "
                                 f"such as {absent[0]}")
    except InputError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 2

    clock_cells = None
    if netlist:
        clock_cells = netlist.clock_cells
    classes = {name: cell_class(name, row["cell"], clock_cells) for name, row in instances.items()}
    flops = {name for name, kind in classes.items() if kind == "flip-flops"}

    # units, cells without hierarchy from what their outputs reach
    units = {}
    memo = {}
    for name in instances:
        unit = named_unit(name)
        if unit is None and netlist and name in netlist.cells:
            reached = set()
            for net in netlist.outputs(name):
                reached |= netlist.endpoints(net, lambda other: named_unit(other) or UNASSIGNED, memo)
            reached.discard(None)
            unit = next(iter(reached)) if len(reached) == 1 else None
        units[name] = unit or UNASSIGNED

    # register groups, first match wins
    group_of = {}
    if groups:
        used = defaultdict(int)
        for name in sorted(flops):
            register = register_name(name)
            for entry in groups:
                if entry["regex"].fullmatch(register):
                    used[entry["line"]] += 1
                    if entry["group"] != "-":
                        group_of[name] = entry["group"]
                    break
        unused = [entry for entry in groups if not used[entry["line"]]]
        if unused:
            print(f"power_split: pattern {unused[0]['pattern']} (line {unused[0]['line']}) matches no "
                  f"flip-flop", file=sys.stderr)
            return 2

    hold = {}
    if groups and netlist:
        for name in group_of:
            if ENABLE_FLOP.search(name):
                for cell in netlist.hold_cells(name):
                    hold.setdefault(cell, group_of[name])

    for grade in grades:
        grade["leaf"] = defaultdict(float)
    if netlist:
        for net, sinks in netlist.clock_sinks.items():
            source = netlist.driver.get(net)
            if source is None or source not in instances:
                continue
            counts = defaultdict(int)
            for sink in sinks:
                counts[group_of.get(sink)] += 1
            for group, count in counts.items():
                if group is None:
                    continue
                for grade in grades:
                    grade["leaf"][group] += grade["instances"][source]["total"] * count / len(sinks)

    output = []
    try:
        # figures
        rows = []
        for name in FIGURES:
            rows.append([name] + [f"{grade['figures'][name]:.3f}" for grade in grades])
        for grade in grades:
            figures = grade["figures"]
            grade["total"] = sum(row["total"] for row in grade["instances"].values())
            check_total(grade["label"], "the instances of the power table", grade["total"], figures["power_mw"])
            parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
            check_total(grade["label"], "internal, switching and leakage power", parts / 1e3, figures["power_mw"])
            groups_sum = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw",
                                                        "combinational_power_mw", "macro_power_mw",
                                                        "pad_power_mw"))
            check_total(grade["label"], "the clock, sequential, combinational, macro and pad groups",
                        groups_sum / 1e3, figures["power_mw"])
        rows.append(["sum of the power table"] + [mw(grade["total"]) for grade in grades])
        output.append(section("Figures of the power check"))
        output.append(table(["figure"] + [grade["label"] for grade in grades], rows))

        # classes
        rows = []
        for kind in CLASSES:
            members = [name for name in instances if classes[name] == kind]
            totals = [sum(grade["instances"][name]["total"] for name in members) for grade in grades]
            rows.append([kind, len(members)] + [mw(total) for total in totals])
        for grade in grades:
            check_total(grade["label"], "the cell classes",
                        sum(grade["instances"][name]["total"] for name in instances), grade["figures"]["power_mw"])
        rows.append(["total", len(instances)] + [mw(grade["total"]) for grade in grades])
        output.append(section("Power by cell class"))
        output.append(table(["class", "cells"] + [f"mW, {grade['label']}" for grade in grades], rows))
        clock_note = "traced from the clock ports through buffers, inverters and clock gates" if netlist else \
            "by name (clkbuf, clkload, cts)"
        output.append(f"\nClock tree cells are {clock_note}. Buffers and inverters include the delay cells.")

        # units
        rows = []
        order = [unit for _, unit in UNITS]
        present = sorted(set(units.values()), key=lambda unit: (unit == UNASSIGNED,
                                                                 order.index(unit) if unit in order else len(order),
                                                                 unit))
        sums = [0.0] * len(grades)
        for unit in present:
            members = [name for name in instances if units[name] == unit]
            totals = [sum(grade["instances"][name]["total"] for name in members) for grade in grades]
            sums = [left + right for left, right in zip(sums, totals)]
            rows.append([unit, sum(1 for name in members if name in flops),
                         sum(1 for name in members if classes[name] != "fill, tap and antenna")]
                        + [mw(total) for total in totals])
        for grade, total in zip(grades, sums):
            check_total(grade["label"], "the units", total, grade["figures"]["power_mw"])
        output.append(section("Power by unit"))
        output.append(table(["unit", "flops", "cells"] + [f"mW, {grade['label']}" for grade in grades], rows))
        placed = "from the units of the registers, macros and ports that their outputs reach" if netlist else \
            "not placed, because no netlist was given"
        output.append(f"\nCells without hierarchy in their names are {placed}. A cell that reaches more than "
                      f"one unit, and fill, stays under {UNASSIGNED}.")

        # groups
        if groups:
            idle = []
            for grade in grades:
                by_cell = defaultdict(list)
                for name in flops:
                    row = grade["instances"][name]
                    if row["switching"] == 0.0:
                        by_cell[row["cell"]].append(row["internal"])
                idle.append({cell: statistics.median(values) for cell, values in by_cell.items()})
                gates = [row["total"] for row in grade["instances"].values() if CLOCK_GATE.match(row["cell"])]
                grade["gate_w"] = statistics.median(gates) if gates else 0.0

            names = []
            for entry in groups:
                if entry["group"] != "-" and entry["group"] not in names:
                    names.append(entry["group"])
            summary = []
            parts = [[] for _ in grades]
            sums = {key: [0.0] * len(grades) for key in ("gated", "power-only", "gates", "power-only gates")}
            gate_count = 0
            for group in names:
                members = [name for name in flops if group_of.get(name) == group]
                load = duty.get(group, {}).get("duty")
                gated = load is not None and tags.get(group) != "kept"
                if gated:
                    gate_count += duty[group]["gates"]
                label = group + (" (kept)" if tags.get(group) == "kept" else "") + \
                    (" (power-only)" if tags.get(group) == "power-only" else "")
                row = [label, len(members)]
                savings = []
                for index, grade in enumerate(grades):
                    power = sum(grade["instances"][name]["total"] for name in members)
                    pins = 0.0
                    for name in members:
                        cell = grade["instances"][name]["cell"]
                        if cell not in idle[index]:
                            raise TotalError(f"{grade['label']}: no idle {cell} to take the clock pin power from")
                        pins += min(grade["instances"][name]["internal"], idle[index][cell])
                    leaf = grade["leaf"][group]
                    muxes = sum(grade["instances"][cell]["total"] for cell, owner in hold.items() if owner == group)
                    saving = (1.0 - load) * (pins + leaf) + muxes if gated else None
                    if gated:
                        sums["gated"][index] += saving
                        sums["gates"][index] += duty[group]["gates"] * grade["gate_w"]
                        if tags.get(group) == "power-only":
                            sums["power-only"][index] += saving
                            sums["power-only gates"][index] += duty[group]["gates"] * grade["gate_w"]
                    savings.append(saving)
                    row.append(mw(power))
                    parts[index].append([label, len(members), mw(power), mw(pins), mw(leaf),
                                         sum(1 for owner in hold.values() if owner == group), mw(muxes),
                                         "n/a" if load is None else f"{load:.4f}",
                                         "" if saving is None else mw(saving)])
                row.append("n/a" if load is None else f"{load:.4f}")
                row += ["" if saving is None else mw(saving) for saving in savings]
                summary.append(row)
            rest = [name for name in flops if name not in group_of]
            summary.append(["flip-flops in no group", len(rest)]
                           + [mw(sum(grade["instances"][name]["total"] for name in rest)) for grade in grades]
                           + [""] * (1 + len(grades)))
            output.append(section("Power by register group"))
            output.append(table(["group", "flops"] + [f"mW, {grade['label']}" for grade in grades] + ["duty"]
                                + [f"saving, {grade['label']}" for grade in grades], summary))
            for index, grade in enumerate(grades):
                output.append(f"\nParts of the estimate at {grade['label']} (mW):\n")
                output.append(table(["group", "flops", "flops' power", "clock pins", "clock leaves", "hold cells",
                                     "hold power", "duty", "saving"], parts[index]))
            if duty:
                def share(values):
                    return [f"{value * 1e3:.3f} ({value * 1e3 / grade['figures']['power_mw']:.1%})"
                            for value, grade in zip(values, grades)]
                net = [gated - gates for gated, gates in zip(sums["gated"], sums["gates"])]
                rest = [value - only + gates for value, only, gates in zip(net, sums["power-only"],
                                                                         sums["power-only gates"])]
                rows = [["saving of the gated groups"] + share(sums["gated"]),
                        ["of which power-only groups"] + share(sums["power-only"]),
                        [f"less {gate_count} clock gates"] + share(sums["gates"]),
                        ["net saving"] + share(net),
                        ["net saving without the power-only groups and their gates"] + share(rest)]
                output.append(f"\nSaving in mW and as a share of power_mw:\n")
                output.append(table(["estimate"] + [grade["label"] for grade in grades], rows))
            cells_text = ", ".join(f"{cell} {value * 1e6:.2f} uW at {grade['label']}"
                                   for grade, values in zip(grades, idle) for cell, value in sorted(values.items()))
            output.append(f"\nThe clock pin power of a flip-flop is its own internal power, at most the median "
                          f"internal power of the flip-flops of its cell that never switch in the run "
                          f"({cells_text}). Clock leaves are each leaf cell's power shared over its sinks. Hold "
                          f"cells are the cells between the D pin of a flip-flop with an enable and the first "
                          f"cell that takes its own output. A gated group saves (1 - duty) x (clock pins + clock "
                          f"leaves) + hold power, and each gate costs the median power of the layout's clock "
                          f"gates (" + ", ".join(f"{grade['gate_w'] * 1e6:.2f} uW at {grade['label']}"
                                                 for grade in grades) + "). Kept groups stay ungated.")
            missing = [name for name in duty if name not in names]
            if missing:
                output.append(f"\nDuty rows without a group here: {', '.join(sorted(missing))}.")
    except TotalError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1

    print("\n".join(output).lstrip("\n"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
