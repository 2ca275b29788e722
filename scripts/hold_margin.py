#!/usr/bin/env python3
"""The hold margin of a layout from its clock tree's skew at the slow and fast corners.

Inputs are written by scripts/skew_corners.tcl from one extraction of the
layout: the clock arrival at every sink of clk at each corner, and the
register pairs of the hold-critical paths at the fast corner (launching and
capturing clock pins). The script gives the tree's skew at each corner and
their difference, and for every pair the change of its launch-to-capture
skew from the slow to the fast corner. The margin is the largest change that
moves a capture later against its launch, rounded up to 0.01 ns: a hold
repair with that margin still holds where the tree's corners differ most.

    python3 scripts/hold_margin.py SLOW.tsv FAST.tsv PAIRS.tsv [--setting MARGIN]

With --setting (the margin that the layout's closing ECO repaired with), it
exits 1 when the measured margin is larger. It exits 2 when a file is missing or empty, or a pair names a sink that has
no arrival.
"""
import argparse
import math
import sys
from pathlib import Path


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        pin, value = line.split("\t")
        arrivals[pin] = float(value)
    if not arrivals:
        raise ValueError(f"{path} has no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("pairs")
    parser.add_argument("--setting", type=float, help="the closing ECO's hold margin in ns")
    args = parser.parse_args()
    try:
        slow, fast = read_arrivals(args.slow), read_arrivals(args.fast)
        pairs = [line.split("\t") for line in Path(args.pairs).read_text().splitlines()]
        if not pairs:
            raise ValueError(f"{args.pairs} has no pairs")
        if set(slow) != set(fast):
            raise ValueError("the corners' sinks differ")
        changes = []
        for launch, capture, slack in pairs:
            if launch not in slow or capture not in slow:
                raise ValueError(f"pair {launch} -> {capture} names a sink without an arrival")
            skew_slow = slow[capture] - slow[launch]
            skew_fast = fast[capture] - fast[launch]
            changes.append((skew_fast - skew_slow, launch, capture, skew_slow, skew_fast, float(slack)))
    except (OSError, ValueError) as error:
        print(f"hold margin cannot run: {error}")
        return 2
    for name, arrivals in (("slow", slow), ("fast", fast)):
        print(f"tree at the {name} corner: {len(arrivals)} sinks, arrival {min(arrivals.values()):.3f} to "
              f"{max(arrivals.values()):.3f} ns, skew {max(arrivals.values()) - min(arrivals.values()):.3f} ns")
    print(f"skew difference between the corners: "
          f"{(max(slow.values()) - min(slow.values())) - (max(fast.values()) - min(fast.values())):.3f} ns")
    changes.sort()
    later = [change for change in changes if change[0] > 0]
    print(f"{len(changes)} hold-critical pairs; launch-to-capture skew change from slow to fast: "
          f"{changes[0][0]:+.3f} to {changes[-1][0]:+.3f} ns, {len(later)} with the capture later at fast")
    worst = changes[-1]
    print(f"largest: {worst[1]} -> {worst[2]}: skew {worst[3]:+.3f} ns slow, {worst[4]:+.3f} ns fast, "
          f"hold slack {worst[5]:+.3f} ns")
    margin = math.ceil(max(0.0, worst[0]) * 100 - 1e-9) / 100
    print(f"hold margin: {margin:.2f} ns")
    if args.setting is not None:
        if margin > args.setting + 1e-9:
            print(f"HOLD MARGIN FAIL: the closing ECO repaired with {args.setting:.2f} ns, less than {margin:.2f} ns")
            return 1
        print(f"HOLD MARGIN PASS: the closing ECO repaired with {args.setting:.2f} ns, at least {margin:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
