"""Compares a metal-only ECO's DEF with its start: every net outside the
changed list keeps its statement text exactly, and the components, fill
included, keep their masters and places."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"metal_eco_compare: no {keyword} section")
    return match[1]


def nets(text):
    return {plain(body.split()[1]): body for body in re.findall(r"^    - .*? ;\n", section(text, "NETS"), re.M | re.S)}


def components(text):
    return {plain(body.split()[1]): " ".join(body.split()) for body in re.findall(r"^    - .*? ;\n", section(text, "COMPONENTS"), re.M | re.S)}


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--changed", help="file of the nets that may change, one a line")
parser.add_argument("--report", help="file that gets each differing net")
arguments = parser.parse_args()

start_text, final_text = open(arguments.start).read(), open(arguments.final).read()
allowed = {line.strip() for line in open(arguments.changed) if line.strip()} if arguments.changed else set()
before, after = nets(start_text), nets(final_text)
differing = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
unexpected = [name for name in differing if name not in allowed]
unchanged = sorted(allowed - set(differing))
old_cells, new_cells = components(start_text), components(final_text)
moved = sorted(name for name in old_cells.keys() | new_cells.keys() if old_cells.get(name) != new_cells.get(name))
special = section(start_text, "SPECIALNETS") == section(final_text, "SPECIALNETS")

if arguments.report:
    with open(arguments.report, "w") as report:
        for name in differing:
            report.write(f"{name}\t{'changed' if name in allowed else 'UNEXPECTED'}\n")
held = len(before.keys() & after.keys()) - len(set(differing) & before.keys())
print(f"metal_eco_compare: {len(after)} nets, {held} unchanged, {len(differing)} differ "
      f"({len(unexpected)} outside the changed list), {len(unchanged)} listed nets unchanged, "
      f"{len(moved)} components differ, supply nets {'equal' if special else 'DIFFER'}")
for name in unexpected[:20] + moved[:20]:
    print(f"  {name}")
sys.exit(1 if unexpected or moved or not special else 0)
