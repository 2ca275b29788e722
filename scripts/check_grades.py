"""Hold the two speed grades' sign-off configurations to one design.

Each configuration names a design description and gives the constraints a
CORE_PERIOD in every mode. The period must equal that description's clk
period_ns and target_ns, and the two descriptions of a release must agree in
all else. The ECO's descriptions name the patched copy of the sources and add
the power-up runs, and must otherwise equal release 1.1's.
"""
import argparse
import json
import sys
import tomllib
from pathlib import Path

RELEASES = {
    "1.1": {"signoff/passaic_mfr.toml": 8.695, "signoff/passaic_mfr_125.toml": 8.0},
    "1.2": {"signoff/passaic_mfr_eco.toml": 8.695, "signoff/passaic_mfr_125_eco.toml": 8.0},
}
ECO_SOURCES = "build/passaic_mfr_eco/src/"
ECO_RUNS = ["+test=powerup +deposit=1", "+test=powerup +deposit=0"]


def as_released(design):
    """The ECO's description as release 1.1's would read."""
    copy = json.loads(json.dumps(design))
    for holder in (copy, copy["bench"]):
        holder["files"] = [name.removeprefix(ECO_SOURCES) for name in holder["files"]]
    plusargs = copy["bench"]["plusargs"]
    if plusargs[-len(ECO_RUNS):] == ECO_RUNS:
        copy["bench"]["plusargs"] = plusargs[:-len(ECO_RUNS)]
    return copy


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
    described = {}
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
        if designs:
            described[release] = designs[0]
    if len(described) == 2:
        eco = as_released(described["1.2"])
        if not all(name.startswith(ECO_SOURCES) for name in described["1.2"]["files"]):
            misses.append("release 1.2: the RTL is not the patched copy")
        if eco != described["1.1"]:
            keys = sorted(key for key in eco.keys() | described["1.1"].keys()
                          if eco.get(key) != described["1.1"].get(key))
            misses.append(f"release 1.2 differs from 1.1 beyond the patched copy and the power-up runs: {' '.join(keys)}")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print("grade check FAILED")
        return 1
    print("grade check passed: one design a release, clk at 8.695 and 8.0 ns, constraints and bench at each grade's period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
