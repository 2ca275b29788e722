"""Turn the source copy's design description into the deep-bank derivative's.

usage: python3 scripts/deep_design.py DESIGN_JSON...

Each file, written by the sources target (the build folder's, which names the
copy's RTL, and the copy's own), is rewritten in place: the 1024x32 macro joins
the macro list, and the bench's organization parameter selects the deep-bank
table of memory figures.
"""
import json
import sys

MACRO_1024 = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
DEEP_ORGANIZATION = "1"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[2])
    for path in sys.argv[1:]:
        rewrite(path)


def rewrite(path):
    with open(path) as stream:
        design = json.load(stream)
    defines = design["bench"].get("defines")
    if not isinstance(defines, dict) or "BENCH_ORGANIZATION" not in defines:
        sys.exit(f"{path}: the bench names no BENCH_ORGANIZATION define to replace")
    defines["BENCH_ORGANIZATION"] = DEEP_ORGANIZATION
    if MACRO_1024 not in design["macros"]:
        design["macros"].append(MACRO_1024)
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)


if __name__ == "__main__":
    main()
