#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage="usage: tests/gate_activity/run.sh [--work DIR] [--rtl-from DIR] [--bad open=GATE] rtl"
work=$root/build/tests/gate_activity
rtl_from=rtl
plusargs=()
while [ $# -gt 1 ]; do
    case $1 in
        --work) work=$(realpath -m -- "$2"); shift 2 ;;
        --rtl-from) rtl_from=$(realpath -m -- "$2"); shift 2 ;;
        --bad)
            case $2 in
                open=?*) plusargs+=("+bad_open=${2#open=}") ;;
                *) echo "$usage" >&2; exit 2 ;;
            esac
            shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ $# -ne 1 ]; then
    echo "$usage" >&2
    exit 2
fi
if [ "$1" != rtl ]; then
    echo "GATE ACTIVITY FAIL: $1 is not supported, the test reads the gates and their events by RTL names"
    exit 1
fi
cd "$root" || exit 1
mkdir -p "$work" || exit 1

# memory organization, SRAM models and gate list of this tree
organization=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["BENCH_ORGANIZATION"])') || exit 1
models=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || exit 1
case $organization in
    0) gates=tests/gate_activity/gates.csv ;;
    1) gates=tests/gate_activity/gates_deep.csv ;;
    *) echo "GATE ACTIVITY FAIL: no gate list for organization $organization"; exit 1 ;;
esac

# design files
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$work/files.f
{
    echo "-v $kit/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell.v"
    echo tb/mfr_fault_pkg.sv
    for model in $models; do
        echo "tb/models/$model.sv"
    done
} > "$list"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    sed "s#^rtl/#$rtl_from/#" >> "$list" || exit 1
echo tb/tb_passaic_mfr.sv >> "$list"
echo tests/gate_activity/gate_activity_tb.sv >> "$list"
for file in $(sed 's/^-v //' "$list") "$gates"; do
    if [ ! -f "$file" ]; then
        echo "GATE ACTIVITY FAIL: $file is missing"
        exit 1
    fi
done

# the workload counts the gates, the MBIST run checks that the collars settle
limit=${SIM_TIMEOUT_S:-300}
start=$SECONDS
for run in workload mbist; do
    timeout "$limit" tools/sim.sh gate_activity_tb "$list" +define+BENCH_ORGANIZATION="$organization" "+test=$run" \
        "${plusargs[@]}" > "$work/$run.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "GATE ACTIVITY FAIL: the $run run took longer than $limit s"
        exit 1
    fi
    if [ $status -ne 0 ] || [ "$(grep -v -E '^ACTIVITY (settle|stray)' "$work/$run.log" | tail -n 1)" != "BENCH PASS" ]; then
        grep -E 'ACTIVITY no gate|error|FAIL' "$work/$run.log" | head -5
        echo "GATE ACTIVITY FAIL: the $run run did not pass (exit $status, log $work/$run.log)"
        exit 1
    fi
done
seconds=$((SECONDS - start))

python3 - "$gates" "$work/workload.log" "$work/mbist.log" "$seconds" <<'EOF'
import csv
import os
import sys

gates_file, workload_log, mbist_log, seconds = sys.argv[1:]
gates = {row["gate"]: row for row in csv.DictReader(open(gates_file))}
problems = []

figures = {}
window = None
counts = {}
for line in open(workload_log):
    words = line.split()
    if len(words) == 3 and words[0] == "FIGURE":
        figures[words[1]] = int(words[2])
    elif words[:2] == ["ACTIVITY", "window"]:
        window = (int(words[2]), int(words[3]))
    elif words[:2] == ["ACTIVITY", "gate"]:
        counts[words[2]] = tuple(int(word) for word in words[3:6])
settle = {}
for log in workload_log, mbist_log:
    for line in open(log):
        words = line.split()
        if words[:2] == ["ACTIVITY", "settle"] and log == mbist_log:
            settle[words[2]] = (int(words[3]), int(words[4]))
        elif words[:2] == ["ACTIVITY", "stray"]:
            problems.append(f"{words[2]}: {words[3]} gated edges without a rising clk edge")

peak = (figures.get("peak_start_ns"), figures.get("peak_end_ns"))
if window is None or None in peak:
    problems.append("no peak window in the workload run")
elif window != peak:
    problems.append(f"window {window[0]} to {window[1]} ns is not the bench's peak window {peak[0]} to {peak[1]} ns")
for name in sorted(set(gates) ^ set(counts)):
    problems.append(f"{name} is in {os.path.basename(gates_file) if name in gates else 'the bench'} only")

print(f"{'gate':52s} {'group':26s} {'flops':>5s} {'enabled':>8s} {'events':>8s} {'cycles':>8s} {'duty':>6s}")
for name, row in gates.items():
    if name not in counts:
        continue
    enabled, events, cycles = counts[name]
    duty = enabled / cycles if cycles else 0.0
    verdict = ""
    if enabled > events:
        verdict = "  FAIL: opens on more edges than its events"
    elif enabled < events:
        verdict = "  FAIL: opens on fewer edges than its events"
    if verdict:
        problems.append(f"{name}: {enabled} enabled edges, {events} events")
    print(f"{name:52s} {row['group']:26s} {row['flops']:>5s} {enabled:8d} {events:8d} {cycles:8d} {duty:6.3f}{verdict}")

collars = [name for name, row in gates.items() if row["group"] == "MBIST collar"]
for name in collars:
    edges, unsettled = settle.get(name, (0, -1))
    if edges == 0 or unsettled != 0:
        problems.append(f"{name}: {edges} collar edges in the MBIST run, {unsettled} closed edges unsettled")
if not problems:
    print(f"collars settled before every closed edge in the MBIST run ({min(settle[name][0] for name in collars)} "
          f"to {max(settle[name][0] for name in collars)} collar edges)")

for problem in problems:
    print(problem)
flops = sum(int(row["flops"]) for row in gates.values())
if problems:
    print(f"GATE ACTIVITY FAIL: {len(problems)} problems ({seconds} s)")
    sys.exit(1)
print(f"GATE ACTIVITY PASS: {len(gates)} gates, {flops} flip-flops ({seconds} s)")
EOF
