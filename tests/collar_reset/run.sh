#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage="usage: tests/collar_reset/run.sh [--work DIR] [--bad lost-reset] rtl"
work=$root/build/tests/collar_reset
bad=""
while [ $# -gt 1 ]; do
    case $1 in
        --work) work=$(realpath -m -- "$2"); shift 2 ;;
        --bad)
            case $2 in
                lost-reset) bad=$2 ;;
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
    echo "COLLAR RESET FAIL: $1 is not supported, the test reads the collars by RTL names"
    exit 1
fi
cd "$root" || exit 1
mkdir -p "$work" || exit 1

# memory organization and SRAM models of this tree
organization=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["BENCH_ORGANIZATION"])') || exit 1
models=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || exit 1

# the lost reset of steering bank 2's bist_fail, on a copy of the RTL. The
# deep-bank wrapper and bank have another parameter list, so they take a patch
# of their own.
rtl_from=rtl
shown=rtl
if [ "$bad" = lost-reset ]; then
    case $organization in
        0) patch_file=tests/collar_reset/lost_reset.patch ;;
        1) patch_file=tests/collar_reset/lost_reset_deep.patch ;;
        *) echo "COLLAR RESET FAIL: no lost-reset patch for organization $organization"; exit 2 ;;
    esac
    rtl_from=$work/lost_reset/rtl
    shown="rtl with bank 2's bist_fail never reset"
    rm -rf "$work/lost_reset"
    mkdir -p "$work/lost_reset" || exit 1
    cp -r rtl "$rtl_from" || exit 1
    if ! (cd "$work/lost_reset" && patch -s -p0 < "$root/$patch_file"); then
        echo "COLLAR RESET FAIL: $patch_file does not apply"
        exit 2
    fi
fi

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
echo tests/collar_reset/collar_reset_tb.sv >> "$list"
for file in $(sed 's/^-v //' "$list"); do
    if [ ! -f "$file" ]; then
        echo "COLLAR RESET FAIL: $file is missing"
        exit 1
    fi
done

limit=${SIM_TIMEOUT_S:-300}
log=$work/collar_reset.log
start=$(date +%s.%N)
timeout "$limit" tools/sim.sh collar_reset_tb "$list" +define+BENCH_ORGANIZATION="$organization" > "$log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
grep -E ' ns: |^CHECK|^MBIST|: error:|ERROR|FATAL' "$log" | head -40
if [ $status -eq 124 ]; then
    echo "COLLAR RESET FAIL on $shown: the simulation took longer than $limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^COLLAR RESET PASS' "$log"; then
    failed=$(sed -n 's/^COLLAR RESET FAIL: //p' "$log" | head -1)
    if [ -n "$failed" ]; then
        failed="$failed ($(grep -c '^CHECK .*(ports): FAIL' "$log") port checks failed)"
    fi
    echo "COLLAR RESET FAIL on $shown: ${failed:-exit $status} (simulator $seconds s, log $log)"
    exit 1
fi
echo "COLLAR RESET PASS on $shown (simulator $seconds s)"
