#!/usr/bin/env python3
"""The closing ECO's hold margin of a layout, from its clock tree at the slow and fast corners.

Inputs are written by scripts/skew_corners.tcl from the layout's final
extraction: the clock arrival at every sink of clk at the slow and at the
fast corner, and the hold-critical register pairs (within 0.25 ns of hold)
at the fast corner, once with the fast corner's parasitics and once with the
nominal extraction that the closing ECO repairs on.

The tree is built and balanced at the slow corner, and hold is judged at the
fast corner, where every delay is shorter by about the ratio of the two
corners' mean insertion delays. The margin has two parts:

- the swing: for every hold-critical pair, its launch-to-capture skew at the
  fast corner less its skew at the slow corner scaled by that ratio, that is
  the part of the fast corner's skew that the tree balanced at the slow
  corner does not carry over; the largest swing that makes the capture later;
- the extraction gap: the largest loss of hold slack at a hold-critical
  register input from the nominal extraction (the ECO's view) to the fast
  corner's parasitics (sign-off's view).

The margin is their sum, rounded up to 0.01 ns. The raw change of each
pair's skew between the corners is given too; most of it is the fast
corner's common speed-up, which the repair sees at the fast corner.

    python3 scripts/hold_margin.py SLOW.tsv FAST.tsv PAIRS.tsv NOMINAL_PAIRS.tsv [--setting MARGIN]

With --setting (the margin that the layout's closing ECO repaired with), it
exits 1 when the measured margin is larger. It exits 2 when a file is
missing or empty, a line is not read, or a pair names a sink that has no
arrival.
"""
import argparse
import math
import sys
from pathlib import Path


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: line not read")
        arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        raise ValueError(f"{path} has no arrivals")
    return arrivals


def read_pairs(path):
    pairs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: line not read")
        pairs.append((fields[0], fields[1], float(fields[2]), fields[3]))
    if not pairs:
        raise ValueError(f"{path} has no pairs")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("pairs", help="hold-critical pairs at the fast corner, fast parasitics")
    parser.add_argument("nominal_pairs", help="the same at the fast corner, nominal extraction")
    parser.add_argument("--setting", type=float, help="the closing ECO's hold margin in ns")
    args = parser.parse_args()
    try:
        slow, fast = read_arrivals(args.slow), read_arrivals(args.fast)
        pairs, nominal = read_pairs(args.pairs), read_pairs(args.nominal_pairs)
        if set(slow) != set(fast):
            raise ValueError("the corners' sinks differ")
        for launch, capture, _, _ in pairs:
            if launch not in slow or capture not in slow:
                raise ValueError(f"pair {launch} -> {capture} names a sink without an arrival")
    except (OSError, ValueError) as error:
        print(f"hold margin cannot run: {error}")
        return 2

    ratio = (sum(fast.values()) / len(fast)) / (sum(slow.values()) / len(slow))
    for name, arrivals in (("slow", slow), ("fast", fast)):
        print(f"tree at the {name} corner: {len(arrivals)} sinks, arrival {min(arrivals.values()):.3f} to "
              f"{max(arrivals.values()):.3f} ns, mean {sum(arrivals.values()) / len(arrivals):.3f} ns, "
              f"skew {max(arrivals.values()) - min(arrivals.values()):.3f} ns")
    print(f"fast over slow mean insertion: {ratio:.3f}")
    raw, swings = [], []
    for launch, capture, slack, pin in pairs:
        skew_slow = slow[capture] - slow[launch]
        skew_fast = fast[capture] - fast[launch]
        raw.append(skew_fast - skew_slow)
        swings.append((skew_fast - ratio * skew_slow, launch, capture, skew_slow, skew_fast, slack))
    swings.sort()
    print(f"{len(pairs)} hold-critical pairs; raw skew change from slow to fast {min(raw):+.3f} to {max(raw):+.3f} ns")
    worst = swings[-1]
    swing = max(0.0, worst[0])
    print(f"swing {swings[0][0]:+.3f} to {worst[0]:+.3f} ns; largest at {worst[1]} -> {worst[2]}: "
          f"skew {worst[3]:+.3f} ns slow, {worst[4]:+.3f} ns fast, hold slack {worst[5]:+.3f} ns")
    at_nominal = {pin: slack for _, _, slack, pin in nominal}
    losses = sorted((at_nominal[pin] - slack, pin) for _, _, slack, pin in pairs if pin in at_nominal)
    if not losses:
        print("hold margin cannot run: no register input is hold-critical in both extractions")
        return 2
    gap = max(0.0, losses[-1][0])
    print(f"extraction gap over {len(losses)} register inputs: {losses[-1][0]:+.3f} ns at {losses[-1][1]}")
    margin = math.ceil((swing + gap) * 100 - 1e-9) / 100
    print(f"hold margin: {swing:.3f} + {gap:.3f} ns, so {margin:.2f} ns")
    if args.setting is not None:
        if margin > args.setting + 1e-9:
            print(f"HOLD MARGIN FAIL: the closing ECO repaired with {args.setting:.2f} ns, less than {margin:.2f} ns")
            return 1
        print(f"HOLD MARGIN PASS: the closing ECO repaired with {args.setting:.2f} ns, at least {margin:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
