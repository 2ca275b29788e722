#!/usr/bin/env python3
"""Worst setup path per mode at the slow corner and worst hold path at the fast
corner, read from sign-off's timing reports: start, end, slack, the cells on the
data path, and the delay of the stages that drive a heavy load (a long wire or
a wide fanout), which the reports fold into the driving cell's delay."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


# a load above this on one stage is a long wire or a wide fanout
HEAVY_LOAD_FF = 50.0


class ReportError(Exception):
    pass


def read_paths(path):
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        group_line = next((line for line in lines if line.startswith("Path Group: ")), None)
        slack_line = next((line for line in lines if SLACK.match(line)), None)
        if end_line is None or group_line is None or slack_line is None:
            raise ReportError(f"{path}: a path from {start} has no endpoint, group or slack line")
        pins = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = PIN.match(line)
            if match:
                fanout, _, _, delay, _, pin, master = match.groups()
                load = float(match.group(2)) if fanout is not None else 0.0
                pins.append((fanout is not None, float(delay), pin, master, load))
        begin = next((index for index, item in enumerate(pins) if item[2] == start or item[2].startswith(start + "/")), None)
        if begin is None:
            raise ReportError(f"{path}: the path from {start} does not list its start pin")
        data = pins[begin + 1:]
        paths.append({
            "group": group_line.split(":", 1)[1].strip(),
            "start": start,
            "end": end_line.split()[1],
            "slack": float(SLACK.match(slack_line).group(1)),
            "cells": sum(1 for item in data if item[0]),
            "cell_ns": sum(item[1] for item in data if item[0]),
            "loaded_ns": sum(item[1] for item in data if item[0] and item[4] > HEAVY_LOAD_FF),
            "heaviest": max((item for item in data if item[0]), key=lambda item: item[4], default=None),
            "macro": any(item[3].startswith("RM_") for item in pins[begin:]),
            "port": any(item[3] in ("in", "out") for item in pins[begin:]),
        })
    if not paths:
        raise ReportError(f"{path}: no path found")
    return paths


def limit_of(path, check):
    if check == "hold" and path["cells"] <= 1:
        return "direct link"
    if path["macro"]:
        return "macro access"
    if path["port"]:
        return "port budget"
    if path["cell_ns"] > 0 and path["loaded_ns"] > 0.4 * path["cell_ns"]:
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off's timing folder (MODE/CORNER/*.rpt)")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--every-corner", action="store_true", help="setup and hold at every corner of each mode")
    args = parser.parse_args()

    rows = []
    try:
        for mode in args.modes.split(","):
            pairs = (("setup", args.slow), ("hold", args.fast))
            if args.every_corner:
                corners = sorted(path.name for path in (args.timing / mode).iterdir() if path.is_dir())
                if not corners:
                    raise ReportError(f"{args.timing / mode}: no corner")
                pairs = [(check, corner) for corner in corners for check in ("setup", "hold")]
            for check, corner in pairs:
                report = args.timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise ReportError(f"{report}: missing")
                clocked = [item for item in read_paths(report) if item["group"] not in ("asynchronous", "path delay")]
                if not clocked:
                    raise ReportError(f"{report}: no path of a clock group")
                worst = min(clocked, key=lambda item: item["slack"])
                rows.append((mode, check, corner, worst))
    except (ReportError, OSError) as error:
        print(f"WORST PATHS FAIL: {error}")
        return 1

    print(f"{'mode':6} {'corner':6} {'check':5} {'slack ns':>8} {'cells':>5} {'path ns':>7} {'loaded ns':>9}  limit         start -> end")
    for mode, check, corner, item in rows:
        heaviest = item["heaviest"]
        load = f"; heaviest load {heaviest[4]:.0f} fF on {heaviest[2]} ({heaviest[3]})" if heaviest else ""
        print(f"{mode:6} {corner.split('_')[0]:6} {check:5} {item['slack']:8.3f} {item['cells']:5d} {item['cell_ns']:7.3f} {item['loaded_ns']:9.3f}  "
              f"{limit_of(item, check):13} {item['start']} -> {item['end']} ({item['group']}{load})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
