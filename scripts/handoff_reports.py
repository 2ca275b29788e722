import argparse
import fnmatch
import hashlib
import json
import os
import shutil
import sys

WHOLE_RUN_FOLDERS = ["timing", "ir", "grid", "drc", "lvs"]
WINDOW_RUN_FOLDERS = ["ir", "power"]
WINDOW_RUN_CHECKS = ["power", "ir"]
SUMMARY_CHECKS = ["slack", "clocks", "electrical", "grid", "ir", "drc", "lvs"]
SUMMARY_FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
                   "ir_drop_pct", "power_mw", "drc_violations"]

# layout copies and extraction data, which are no reports
LEFT_OUT = ["*.gds", "*.ext"]


class Missing(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check(run, folders, layout, whole):
    report_file = os.path.join(run, "report.json")
    if not os.path.isfile(report_file):
        raise Missing(f"{report_file} is missing")
    with open(report_file) as handle:
        report = json.load(handle)

    if whole:
        if report["not_run"]:
            raise Missing(f"{run} is not a whole run, it left out {', '.join(report['not_run'])}")
        if report["verdict"] != "PASS":
            raise Missing(f"{run} ended in {report['verdict']}, not PASS")
    else:
        for name in WINDOW_RUN_CHECKS:
            status = report["checks"].get(name, {}).get("status")
            if status != "pass":
                raise Missing(f"{run}: check {name} is {status}")

    inputs = {os.path.normpath(path): value for path, value in report["inputs"].items()}
    for path in layout:
        recorded = inputs.get(os.path.normpath(path))
        if recorded is None:
            raise Missing(f"{run} did not judge {path}")
        if recorded != digest(path):
            raise Missing(f"{run} judged another {path} than the one in the build")

    for folder in folders:
        source = os.path.join(run, folder)
        if not os.path.isdir(source) or not os.listdir(source):
            raise Missing(f"{source} is missing or empty")

    # Sources that changed after the run are reported, not refused, because the
    # views are of the layout and the layout is what the run judged.
    layout_paths = {os.path.normpath(path) for path in layout}
    report["changed_since"] = sorted(path for path, value in inputs.items()
                                     if path not in layout_paths and os.path.isfile(path) and digest(path) != value)
    return report


def copy(run, report, folders, layout, destination):
    os.makedirs(destination, exist_ok=True)
    shutil.copy2(os.path.join(run, "report.json"), destination)
    left_out = []

    def ignore(directory, names):
        skipped = [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in LEFT_OUT)]
        left_out.extend(os.path.join(directory, name) for name in skipped)
        return skipped

    for folder in folders:
        shutil.copytree(os.path.join(run, folder), os.path.join(destination, folder), ignore=ignore)

    checks = ", ".join(f"{name} {report['checks'][name]['status']}"
                       for name in SUMMARY_CHECKS if name in report["checks"])
    figures = ", ".join(f"{name} {report['figures'][name]:.4g}"
                        for name in SUMMARY_FIGURES if name in report["figures"])
    print(f"reports: {run}, verdict {report['verdict']}, sign-off {report['version']}, "
          f"layout {', '.join(layout)} as judged")
    print(f"reports: {run}: {checks}")
    print(f"reports: {run}: {figures}")
    for name in SUMMARY_CHECKS:
        for note in report["checks"].get(name, {}).get("notes", []):
            print(f"reports: {run}: {name} note: {note}")
    if report["changed_since"]:
        print(f"reports: {run}: inputs changed after the run, whose layout and reports are of their older "
              f"versions: {', '.join(report['changed_since'])}")
    print(f"reports: copied {', '.join(['report.json'] + folders)} to {destination}, left out "
          f"{len(left_out)} layout copies and extraction files ({', '.join(LEFT_OUT)})")


def main():
    parser = argparse.ArgumentParser(description="Gather the reports of the last whole sign-off run.")
    parser.add_argument("final", help="folder of the final layout")
    parser.add_argument("design")
    parser.add_argument("destination")
    parser.add_argument("--whole", action="append", required=True,
                        help="output folder of a whole sign-off run, one for each configuration")
    parser.add_argument("--window", action="append", required=True,
                        help="output folder of the MBIST window's power and drop run")
    args = parser.parse_args()

    def_file = os.path.join(args.final, f"{args.design}.def")
    gds_file = os.path.join(args.final, f"{args.design}.gds")
    runs = [(run, WHOLE_RUN_FOLDERS, [def_file, gds_file], True) for run in args.whole]
    runs += [(run, WINDOW_RUN_FOLDERS, [def_file], False) for run in args.window]
    try:
        for path in (def_file, gds_file):
            if not os.path.isfile(path):
                raise Missing(f"{path} is missing")
        reports = [check(run, folders, layout, whole) for run, folders, layout, whole in runs]
    except Missing as error:
        print(f"reports: {error}; run make signoff and make mbist-window on this layout first")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"reports: a sign-off report could not be read: {error!r}")
        return 1
    for (run, folders, layout, _), report in zip(runs, reports):
        copy(run, report, folders, layout, os.path.join(args.destination, os.path.basename(os.path.normpath(run))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
