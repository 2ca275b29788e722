#!/usr/bin/env python3
"""Write the except list of the ECO's frozen check from its cone difference.

With --check, the committed list must equal the one written from this build.
"""

import argparse
import json
import sys

HEADER = """\
# Written by scripts/eco_frozen.py from the cone difference of the functional
# ECO (plan.json of scripts/eco_cones.py) and the ECO stage's list of changes.
# Do not edit: make eco-frozen writes it again, and make signoff fails when it
# differs from the build.
"""


def render(plan, changes):
    removed = plan["removed_cells"]
    sinks = [line.split()[1] for line in changes if line.startswith("clock_sink ")]
    planned = [item["name"] for item in plan["new_registers"]]
    if sorted(sinks) != sorted(planned):
        raise ValueError(f"the ECO stage clocked {sinks}, the plan adds {planned}")
    recorded = sorted(line.split()[1] for line in changes if line.startswith("removed "))
    if recorded != sorted(removed):
        raise ValueError("the ECO stage removed other cells than the plan lists")
    lines = [HEADER, "[frozen]", "except = ["]
    lines.append("  # gates of the changed registers' old next-state logic that nothing else reads")
    lines += [f'  "{name}",' for name in removed]
    lines.append("  # the new flops, each a new sink of a clock leaf")
    lines += [f'  "{name}",' for name in sinks]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan")
    parser.add_argument("changes")
    parser.add_argument("output")
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    arguments = parser.parse_args()
    try:
        with open(arguments.plan) as handle:
            plan = json.load(handle)
        with open(arguments.changes) as handle:
            changes = handle.read().splitlines()
        text = render(plan, changes)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_frozen: FAIL: {error}")
        return 1
    if arguments.check:
        try:
            with open(arguments.output) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"eco_frozen: FAIL: {error}")
            return 1
        if committed != text:
            print(f"eco_frozen: FAIL: {arguments.output} differs from this build's cone difference; "
                  "write it again with make eco-frozen")
            return 1
        print(f"eco_frozen: {arguments.output} matches this build")
        return 0
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"eco_frozen: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
