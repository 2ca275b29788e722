#!/usr/bin/env python3
"""Load duty of register groups in the workload's peak window, from the duty monitor's log."""

import argparse
import sys
from collections import defaultdict


class LogError(Exception):
    pass


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LogError(f"{path} cannot be read: {error.strerror}")
    figures = {}
    units = {}
    counts = defaultdict(dict)
    marks = {}
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) == 3:
                figures[parts[1]] = parts[2]
        elif words[0] == "DUTY UNIT":
            if len(words) != 5:
                raise LogError(f"{path}:{number}: unit line cannot be read")
            units[words[1]] = (int(words[2]), words[3], words[4])
        elif words[0] == "DUTY COUNT":
            if len(words) != 6:
                raise LogError(f"{path}:{number}: count line cannot be read")
            counts[words[1]][int(words[2])] = tuple(int(value) for value in words[3:])
        elif words[0] == "DUTY MARK":
            if len(words) != 4:
                raise LogError(f"{path}:{number}: mark line cannot be read")
            marks[int(words[1])] = (float(words[2]), int(words[3]))
    return figures, units, counts, marks


def window_mark(marks, time_ns, period_ns, name):
    # the bench takes a result's time at the falling edge before the transfer
    found = [mark for mark, (time, _) in marks.items() if time_ns - 1.0 <= time <= time_ns + period_ns + 1.0]
    if len(found) != 1:
        raise LogError(f"{len(found)} result transfers match {name} {time_ns:g} ns")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--period", type=float, required=True, help="clk period of the run, ns")
    parser.add_argument("--table", help="write the group table here, tab separated")
    args = parser.parse_args()

    try:
        figures, units, counts, marks = read_log(args.log)
        for name in ("peak_start_ns", "peak_end_ns"):
            if name not in figures:
                raise LogError(f"the log has no FIGURE {name}")
        if not units:
            raise LogError("the log has no DUTY UNIT lines, so the monitor was not bound")
        if not marks:
            raise LogError("the log has no DUTY MARK lines")
        first = window_mark(marks, float(figures["peak_start_ns"]), args.period, "peak_start_ns")
        last = window_mark(marks, float(figures["peak_end_ns"]), args.period, "peak_end_ns")
        if last <= first:
            raise LogError(f"the window ends at mark {last}, not after its start at mark {first}")
        cycles = marks[last][1] - marks[first][1]

        rows = {}
        for path, (width, group, register) in units.items():
            if first not in counts[path] or last not in counts[path]:
                raise LogError(f"{path} printed no count at a window mark")
            loads, changes, unknowns = (end - begin for begin, end in zip(counts[path][first], counts[path][last]))
            if unknowns:
                raise LogError(f"{path} ({group}, {register}) was unknown in {unknowns} cycles of the window")
            row = rows.setdefault((group, register), {"units": 0, "flops": 0, "loads": 0, "weighted": 0,
                                                       "changes": 0})
            row["units"] += 1
            row["flops"] += width
            row["loads"] += loads
            row["weighted"] += width * loads
            row["changes"] += width * changes
    except LogError as error:
        print(f"DUTY FAIL: {error}")
        return 1

    groups = {}
    for (group, register), row in rows.items():
        total = groups.setdefault(group, {"units": 0, "flops": 0, "loads": 0, "weighted": 0, "changes": 0})
        for key in total:
            total[key] += row[key]

    print(f"window {figures['peak_start_ns']} to {figures['peak_end_ns']} ns, marks {first} to {last}, "
          f"{cycles} cycles")
    print()
    heading = f"{'group':<38} {'register':<52} {'gates':>5} {'flops':>5} {'load cycles':>11} {'duty':>8} {'changes':>8}"
    print(heading)
    for (group, register), row in sorted(rows.items()):
        print(f"{group:<38} {register:<52} {row['units']:>5} {row['flops']:>5} {row['loads']:>11} "
              f"{row['weighted'] / (row['flops'] * cycles):>8.4f} {row['changes'] / (row['flops'] * cycles):>8.4f}")
    print()
    print(f"{'group':<38} {'gates':>5} {'flops':>5} {'cycles':>7} {'load cycles':>11} {'duty':>8} {'changes':>8}")
    for group, total in sorted(groups.items()):
        print(f"{group:<38} {total['units']:>5} {total['flops']:>5} {cycles:>7} {total['loads']:>11} "
              f"{total['weighted'] / (total['flops'] * cycles):>8.4f} "
              f"{total['changes'] / (total['flops'] * cycles):>8.4f}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("group\tgates\tflops\tcycles\tload_cycles\tduty\tchanges\n")
            for group, total in sorted(groups.items()):
                table.write(f"{group}\t{total['units']}\t{total['flops']}\t{cycles}\t{total['loads']}\t"
                            f"{total['weighted'] / (total['flops'] * cycles):.6f}\t"
                            f"{total['changes'] / (total['flops'] * cycles):.6f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
