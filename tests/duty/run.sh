#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage="usage: tests/duty/run.sh [--work DIR] [--period NS] [--log FILE] SOURCE_ROOT"
work=$root/build/tests/duty
period=8.0
log=
while [ $# -gt 1 ]; do
    case $1 in
        --work) work=$(realpath -m -- "$2"); shift 2 ;;
        --period) period=$2; shift 2 ;;
        --log) log=$(realpath -m -- "$2"); shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ $# -ne 1 ]; then
    echo "$usage" >&2
    exit 2
fi
if [ ! -f "$1/design.json" ]; then
    echo "DUTY FAIL: no design.json in $1"
    exit 1
fi
source_root=$(realpath -- "$1")
mkdir -p "$work" || exit 1
table=$work/duty.tsv

# a saved log is only counted again
if [ -n "$log" ]; then
    python3 "$root/tests/duty/window.py" --period "$period" --table "$table" "$log"
    exit $?
fi

# design, bench and monitor files
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$work/files.f
{
    echo "-v $kit/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell.v"
    echo "$source_root/tb/mfr_fault_pkg.sv"
    echo "$source_root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"
} > "$list"
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
    "$source_root" >> "$list" || exit 1
echo "$root/tests/duty/duty_monitor.sv" >> "$list"
echo "$source_root/tb/tb_passaic_mfr.sv" >> "$list"
for file in $(sed 's/^-v //' "$list"); do
    if [ ! -f "$file" ]; then
        echo "DUTY FAIL: $file is missing"
        exit 1
    fi
done

# the bench reads its data files from the source root
log=$work/duty.log
limit=${SIM_TIMEOUT_S:-600}
start=$SECONDS
(cd "$source_root" && timeout "$limit" "$root/tools/sim.sh" tb_passaic_mfr "$list" \
    +test=workload "+period_ns=$period") > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
grep -E 'FIGURE peak|: error:|ERROR|FATAL|FAIL|PASS' "$log" | head -20
if [ $status -eq 124 ]; then
    echo "DUTY FAIL: the simulation took longer than $limit s"
    exit 1
fi
if [ $status -ne 0 ] || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
    echo "DUTY FAIL: the workload run did not pass (exit $status, $seconds s, log $log)"
    exit 1
fi

python3 "$root/tests/duty/window.py" --period "$period" --table "$table" "$log" || exit 1
echo "DUTY PASS on $1 at $period ns ($seconds s, table $table)"
