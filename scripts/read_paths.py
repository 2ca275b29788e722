#!/usr/bin/env python3
"""Worst setup slack of the SRAM read paths, by kind of capture register.

usage: read_paths.py MACRO_PATHS_REPORT

The report lists one endpoint a line, with its slack and its start at a
macro's clock pin, as synthesis writes it. Each endpoint is put in one kind
(steering capture, steering collar read register, snapshot capture, snapshot
collar read register). A line of another form, or a kind with no endpoint,
fails the summary.
"""

import re
import sys
from pathlib import Path

LINE = re.compile(r"^Endpoint (\S+), slack (-?[\d.]+), from (\S+)$")
KINDS = (
    ("steering capture", re.compile(r"u_bank\.capture\[")),
    ("steering collar read", re.compile(r"u_bank\.u_sram\.read_data\[")),
    ("snapshot capture", re.compile(r"u_snapshot_buffer\.gen_capture\[\d+\]\.data\[|u_snapshot_buffer\..*capture")),
    ("snapshot collar read", re.compile(r"u_snapshot_buffer\.u_sram_\d\.read_data\[")),
)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2])
    worst = {name: None for name, _ in KINDS}
    count = {name: 0 for name, _ in KINDS}
    bad = []
    for line in Path(sys.argv[1]).read_text().splitlines():
        match = LINE.match(line.strip())
        if not match:
            if line.strip():
                bad.append(line)
            continue
        endpoint, slack, start = match.group(1), float(match.group(2)), match.group(3)
        kind = next((name for name, pattern in KINDS if pattern.search(endpoint)), None)
        if kind is None:
            bad.append(line)
            continue
        count[kind] += 1
        if worst[kind] is None or slack < worst[kind][0]:
            worst[kind] = (slack, endpoint, start)
    for name, _ in KINDS:
        if worst[name] is None:
            print(f"{name}: no endpoint")
            continue
        slack, endpoint, start = worst[name]
        print(f"{name}: {count[name]} endpoints, worst slack {slack:.3f} ns, {start} to {endpoint}")
    for line in bad[:5]:
        print(f"unread line: {line}")
    if bad or any(value is None for value in worst.values()):
        print("READ PATHS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
