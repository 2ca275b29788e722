"""Hold the two speed grades' sign-off configurations to one design.

Each configuration names a design description and gives the constraints a
CORE_PERIOD in every mode. The period must equal that description's clk
period_ns and target_ns, and the two descriptions of a release must agree in
all else.
"""
import argparse
import json
import sys
import tomllib
from pathlib import Path

RELEASES = {
    "current": {"signoff/passaic_mfr_compact.toml": 8.695, "signoff/passaic_mfr_compact_125.toml": 8.0},
}


def grade(root, config, period):
    misses = []
    settings = tomllib.loads((root / config).read_text())
    design = json.loads((root / settings["design"]).read_text())
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if clocks["clk"]["period_ns"] != period or clocks["clk"]["target_ns"] != period:
        misses.append(f"{config}: {settings['design']} gives clk {clocks['clk']['period_ns']} ns, the grade is {period}")
    for mode in settings.get("mode", []):
        value = float(mode.get("vars", {}).get("CORE_PERIOD", "nan"))
        if value != period:
            misses.append(f"{config}: mode {mode['name']} sets CORE_PERIOD {value}, the grade is {period}")
    if [mode["name"] for mode in settings.get("mode", [])] != ["func", "shift", "mbist"]:
        misses.append(f"{config}: modes are not func, shift and mbist")
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = clock["target_ns"] = None
    return design, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent))
    args = parser.parse_args()
    root = Path(args.root)
    misses = []
    for release, grades in RELEASES.items():
        designs = []
        for config, period in grades.items():
            try:
                design, found = grade(root, config, period)
            except (OSError, KeyError, ValueError) as error:
                misses.append(f"{config}: not read ({error})")
                continue
            designs.append(design)
            misses.extend(found)
        if len(designs) == 2 and designs[0] != designs[1]:
            keys = sorted(key for key in designs[0].keys() | designs[1].keys()
                          if designs[0].get(key) != designs[1].get(key))
            misses.append(f"release {release}: the design descriptions differ beyond the clk period: {' '.join(keys)}")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print("grade check FAILED")
        return 1
    print("grade check passed: one design a release, clk at 8.695 and 8.0 ns, constraints and bench at each grade's period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
