#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage="usage: tests/gate_mbist/run.sh [--work DIR] [--fault-macro N] [--bad reset|bypass|clean|fault] rtl|NETLIST"
work=$root/build/tests/gate_mbist
plusargs=()
while [ $# -gt 1 ]; do
    case $1 in
        --work) work=$(realpath -m -- "$2"); shift 2 ;;
        --fault-macro) plusargs+=("+fault_macro=$2"); shift 2 ;;
        --bad) plusargs+=("+bad=$2"); shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ $# -ne 1 ]; then
    echo "$usage" >&2
    exit 2
fi
design=$1
shown=$1
if [ "$design" != rtl ]; then
    if [ ! -s "$design" ]; then
        echo "GATE MBIST FAIL: no netlist at $design"
        exit 1
    fi
    design=$(realpath -- "$design")
fi
cd "$root" || exit 1
mkdir -p "$work" || exit 1

# design files
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$work/files.f
{
    echo "-v $kit/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell.v"
    echo tb/mfr_fault_pkg.sv
    echo tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
} > "$list"
if [ "$design" = rtl ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> "$list" || exit 1
else
    echo "$design" >> "$list"
fi
echo tests/gate_mbist/gate_mbist_tb.sv >> "$list"
for file in $(sed 's/^-v //' "$list"); do
    if [ ! -f "$file" ]; then
        echo "GATE MBIST FAIL: $file is missing"
        exit 1
    fi
done

# simulations: both resets from an unknown state, then a power-up with the request at 1
# and one at 0, each from a start of its own
defines=()
if [ "$design" != rtl ]; then
    defines+=(+define+NETLIST)
fi
limit=${SIM_TIMEOUT_S:-300}
start=$(date +%s.%N)
for run in resets powerup=1 powerup=0; do
    if [ "$run" = resets ]; then
        log=$work/gate_mbist.log
        extra=()
    else
        log=$work/gate_mbist_${run/=/_}.log
        extra=("+$run")
    fi
    timeout "$limit" tools/sim.sh gate_mbist_tb "$list" "${defines[@]}" "${plusargs[@]}" "${extra[@]}" > "$log" 2>&1
    status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    grep -E ' ns: |^CHECK|^MBIST|: error:|ERROR|FATAL|FAIL|PASS' "$log" | grep -v '^GATE MBIST' | head -40
    if [ $status -eq 124 ]; then
        echo "GATE MBIST FAIL on $shown: the simulation took longer than $limit s"
        exit 1
    fi
    if [ $status -ne 0 ] || ! grep -q '^GATE MBIST PASS' "$log"; then
        failed=$(sed -n 's/^GATE MBIST FAIL: //p' "$log" | head -1)
        echo "GATE MBIST FAIL on $shown: ${failed:-exit $status} (simulator $seconds s, log $log)"
        exit 1
    fi
done
echo "GATE MBIST PASS on $shown (simulator $seconds s)"
