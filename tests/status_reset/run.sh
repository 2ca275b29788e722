#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage="usage: tests/status_reset/run.sh [--work DIR] [--rtl DIR] rtl|NETLIST"
work=$root/build/tests/status_reset
rtl_from=rtl
while [ $# -gt 1 ]; do
    case $1 in
        --work) work=$(realpath -m -- "$2"); shift 2 ;;
        --rtl) rtl_from=$(realpath -m -- "$2"); shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ $# -ne 1 ]; then
    echo "$usage" >&2
    exit 2
fi
design=$1
shown=$1
if [ "$design" = rtl ]; then
    if [ "$rtl_from" != rtl ]; then
        shown="rtl from $rtl_from"
    fi
else
    if [ "$rtl_from" != rtl ]; then
        echo "$usage" >&2
        exit 2
    fi
    if [ ! -s "$design" ]; then
        echo "STATUS RESET FAIL on $shown: no netlist at $design"
        exit 1
    fi
    design=$(realpath -- "$design")
fi
cd "$root" || exit 1
mkdir -p "$work" || exit 1

# memory organization and SRAM models of this tree
organization=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["BENCH_ORGANIZATION"])') || exit 1
models=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || exit 1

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
if [ "$design" = rtl ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
        sed "s#^rtl/#$rtl_from/#" >> "$list" || exit 1
else
    # the package alone, for the bench's check of the memory figures
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
        grep '/mfr_pkg\.sv$' >> "$list" || exit 1
    echo "$design" >> "$list"
fi
echo tests/status_reset/status_reset_tb.sv >> "$list"
for file in $(sed 's/^-v //' "$list"); do
    if [ ! -f "$file" ]; then
        echo "STATUS RESET FAIL on $shown: $file is missing"
        exit 1
    fi
done

defines=(+define+BENCH_ORGANIZATION="$organization")
if [ "$design" != rtl ]; then
    defines+=(+define+NETLIST)
fi
limit=${SIM_TIMEOUT_S:-300}
log=$work/status_reset.log
start=$(date +%s.%N)
timeout "$limit" tools/sim.sh status_reset_tb "$list" "${defines[@]}" > "$log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
grep -E ' ns: |^CASE|^RUN|^SUMMARY|: error:|ERROR|FATAL' "$log" | head -80
if [ $status -eq 124 ]; then
    echo "STATUS RESET FAIL on $shown: the simulation took longer than $limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^STATUS RESET PASS' "$log"; then
    failed=$(sed -n 's/^STATUS RESET FAIL: //p' "$log" | head -1)
    echo "STATUS RESET FAIL on $shown: ${failed:-exit $status} (simulator $seconds s, log $log)"
    exit 1
fi
echo "STATUS RESET PASS on $shown (simulator $seconds s)"
