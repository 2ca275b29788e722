#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

usage="usage: tests/status_timed/run.sh [--work DIR] [--jobs N] [--period PS] [--fault-macro N] [--margin PS] [--step PS] [--xgen] NETLIST SDF"
work=$root/build/tests/status_timed
jobs=4
period=8695
fault_macro=5
margin=1000
step=100
xgen=0
while [ $# -gt 2 ]; do
    case $1 in
        --xgen) xgen=1; shift ;;
        --work) work=$(realpath -m -- "$2"); shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --fault-macro) fault_macro=$2; shift 2 ;;
        --margin) margin=$2; shift 2 ;;
        --step) step=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ $# -ne 2 ]; then
    echo "$usage" >&2
    exit 2
fi
for value in "$jobs" "$period" "$fault_macro" "$margin" "$step"; do
    if ! [[ $value =~ ^[0-9]+$ ]]; then
        echo "$usage" >&2
        exit 2
    fi
done
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ] || [ "$step" -lt 1 ]; then
    echo "STATUS TIMED FAIL: --jobs takes 1 to 4 and --step at least 1"
    exit 2
fi
for file in "$1" "$2"; do
    if [ ! -s "$file" ]; then
        echo "STATUS TIMED FAIL: no file at $file"
        exit 1
    fi
done
netlist=$(realpath -- "$1")
sdf=$(realpath -- "$2")
cd "$root" || exit 1
rm -rf "$work"
mkdir -p "$work/cases" || exit 1
start=$(date +%s)

# design files
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$work/files.f
{
    echo "-v $kit/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell.v"
    echo tb/mfr_fault_pkg.sv
    echo tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
    echo "$netlist"
    echo tests/status_timed/status_timed_tb.sv
} > "$list"
for file in $(sed 's/^-v //' "$list"); do
    if [ ! -f "$file" ]; then
        echo "STATUS TIMED FAIL: $file is missing"
        exit 1
    fi
done

# registers to watch, by their names in this netlist
python3 - "$netlist" "$work" <<'EOF' || { echo "STATUS TIMED FAIL: the netlist lacks registers the bench watches"; exit 1; }
import re
import sys

netlist, work = sys.argv[1], sys.argv[2]
text = open(netlist).read()
cells = re.finditer(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S)
probes, watched = [], {'PASS_FLOP': [], 'DONE_FLOP': [], 'SYNC_FLOP': [], 'COPY_FLOP': []}
for cell, name, body in (match.groups() for match in cells):
    plain = name.lstrip('\\')
    reference = f'dut.{name} '
    if '.RESET_B(' in body and (plain.startswith('u_mbist.') or '.bist_fail$' in plain):
        probes.append((plain, reference))
    if plain.startswith('u_mbist.pass['):
        watched['PASS_FLOP'].append(reference)
    elif plain.startswith('u_mbist.done$'):
        watched['DONE_FLOP'].append(reference)
    elif plain.startswith('u_tap.u_done_sync.stage1$'):
        watched['SYNC_FLOP'].append(reference)
    elif plain.startswith('u_tap.done_copy$'):
        watched['COPY_FLOP'].append(reference)

collars = sum('.bist_fail$' in plain for plain, _ in probes)
counts = {kind: len(found) for kind, found in watched.items()}
print(f'probes: {len(probes) - collars} controller registers, {collars} collar registers, '
      + ', '.join(f'{kind} {count}' for kind, count in counts.items()))
if collars != 14 or counts['PASS_FLOP'] != 14 or any(counts[kind] != 1 for kind in counts if kind != 'PASS_FLOP'):
    sys.exit(1)
with open(f'{work}/status_probe_count.svh', 'w') as out:
    out.write(f'localparam int PROBES = {len(probes)};\n')
with open(f'{work}/status_probes.svh', 'w') as out:
    for index, (plain, reference) in enumerate(probes):
        out.write(f'`PROBE({index}, "{plain}", {reference}.RESET_B, {reference}.CLK)\n')
    for kind, found in watched.items():
        for reference in found:
            out.write(f'`{kind}({reference}.Q)\n')
EOF

limit=${SIM_TIMEOUT_S:-900}
simulate() {
    local log=$1
    shift
    SIM_THREADS=1 SIM_TCHK_XGEN=$xgen SIM_SDF=$sdf SIM_SDF_SCOPE=status_timed_tb.dut SIM_TCHK_REPORT=${log%.log}.tchk \
        timeout "$limit" tools/sim.sh status_timed_tb "$list" +define+NETLIST +incdir+"$work" \
        +clk_period_ps="$period" +fault_macro="$fault_macro" "$@" > "$log" 2>&1
}

# calibration: the undisturbed run and the core reset's arrival at every register
simulate "$work/calibrate.log"
status=$?
if [ $status -ne 0 ] || ! grep -q '^STATUS BENCH DONE' "$work/calibrate.log"; then
    grep -E ' ns: |error|FATAL' "$work/calibrate.log" | head -20
    echo "STATUS TIMED FAIL on $netlist: the calibration run failed (exit $status, log $work/calibrate.log)"
    exit 1
fi
grep -E '^\[sdf\]|^READ|^CAL' "$work/calibrate.log"

# arrivals, the window and the three edges
python3 - "$work" "$margin" "$step" > "$work/plan.txt" <<'EOF' || { cat "$work/plan.txt"; echo "STATUS TIMED FAIL on $netlist: no sweep plan from the calibration run"; exit 1; }
import math
import re
import sys

work, margin, step = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
log = open(f'{work}/calibrate.log').read()
cal = dict((key, int(value)) for key, value in re.findall(r'(\w+_ps)=(-?\d+)', re.search(r'^CAL .*$', log, re.M).group(0)))
rows = re.findall(r'^ARRIVAL (\S+) reset_ps=(-?\d+) clock_ps=(-?\d+)$', log, re.M)

with open(f'{work}/arrivals.csv', 'w') as out:
    out.write('register,group,reset_arrival_ps,clock_latency_ps\n')
    for name, reset, clock in rows:
        out.write(f'{name},{"collar" if ".bist_fail$" in name else "controller"},{reset},{clock}\n')

spans = {}
offsets = []
unreset = []
for name, reset, clock in rows:
    reset, clock = int(reset), int(clock)
    group = 'collar' if '.bist_fail$' in name else 'controller'
    if reset < 0:
        unreset.append(name)
        continue
    spans.setdefault(group, []).append(reset)
    if clock < 0:
        print(f'no clock seen at {name}')
        sys.exit(1)
    offsets.append(clock - reset)
if 'collar' not in spans or 'controller' not in spans:
    print('no reset arrival at the collars or the controller')
    sys.exit(1)
for group in ('controller', 'collar'):
    print(f'arrival {group}: {len(spans[group])} registers, rst_n to RESET_B {min(spans[group])} to {max(spans[group])} ps')
for name in unreset:
    print(f'arrival none: {name}')
low = math.floor((min(offsets) - margin) / step) * step
high = math.ceil((max(offsets) + margin) / step) * step
print(f'window: reset at the clk port from {low} to {high} ps around each edge, step {step} ps '
      f'(clock latency minus reset arrival {min(offsets)} to {max(offsets)} ps, margin {margin} ps)')

period = cal['clk_period_ps']
edges = [('a', cal['pass_load_ps']), ('b', cal['done_rise_ps'])]
if min(value for _, value in edges) < 0 or cal['copy_rise_ps'] < 0:
    print('the calibration run lacks an edge')
    sys.exit(1)
edge_c = cal['done_rise_ps'] + period
if edge_c + high + margin > cal['copy_rise_ps']:
    print('no FINISHED edge before the TAP copy clears the window')
    sys.exit(1)
while edge_c + period + high + margin <= cal['copy_rise_ps']:
    edge_c += period
edges.append(('c', edge_c))
print(f'edges: a {edges[0][1]} ps (pass bits loaded), b {edges[1][1]} ps (done raised), '
      f'c {edge_c} ps (FINISHED, TAP sampled done at {cal["sync_rise_ps"]} ps and copies at {cal["copy_rise_ps"]} ps)')
tck_edge = cal['done_q_ps'] + 1000
print(f'edges: b+tck is b with a tck rising edge at {tck_edge} ps, 1 ns after done rises at its register')
edges.insert(2, ('b+tck', edges[1][1]))
if edges[0][1] == edges[1][1]:
    print('edges: b is a, so its sweep is that of a')
    edges = [('a=b', edges[0][1])] + edges[2:]
for label, edge in edges:
    for offset in range(low, high + 1, step):
        print(f'case {label} {offset} {edge + offset} {tck_edge if label.endswith("+tck") else -1}')
EOF
grep -v '^case ' "$work/plan.txt"
cases=$(grep -c '^case ' "$work/plan.txt")

# sweep cases, at most $jobs simulations at once
run_case() {
    local label=$1 offset=$2 at=$3 tck_edge=$4
    simulate "$work/cases/${label}_${offset}.log" +reset_at_ps="$at" +tck_edge_at_ps="$tck_edge"
    echo $? > "$work/cases/${label}_${offset}.status"
}
running=0
while read -r _ label offset at tck_edge; do
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_case "$label" "$offset" "$at" "$tck_edge" &
    running=$((running + 1))
done < <(grep '^case ' "$work/plan.txt")
wait

# results
python3 - "$work" "$netlist" "$sdf" "$period" "$start" "$jobs" <<'EOF'
import collections
import os
import re
import sys
import time

work, netlist, sdf, period = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
seconds = round(time.time() - int(sys.argv[5]))
log = open(f'{work}/calibrate.log').read()
cal = dict(re.findall(r'(\w+_ps)=(-?\d+)', re.search(r'^CAL .*$', log, re.M).group(0)))
cases = re.findall(r'^case (\S+) (-?\d+) (\d+) -?\d+$', open(f'{work}/plan.txt').read(), re.M)
failed = []
violations = collections.Counter()
rows = []
for label, offset, at in cases:
    stem = f'{work}/cases/{label}_{offset}'
    text = open(f'{stem}.log').read() if os.path.exists(f'{stem}.log') else ''
    status = open(f'{stem}.status').read().strip() if os.path.exists(f'{stem}.status') else 'none'
    case = re.search(r'^CASE reset_at_ps=\d+ reads=(.*) verdict=(\w+)$', text, re.M)
    edges = re.search(r'^EDGES .*$', text, re.M)
    verdict = case.group(2) if case and status == '0' and 'STATUS BENCH DONE' in text else 'FAIL'
    reads = case.group(1) if case else f'no result (exit {status})'
    note = ''
    if edges:
        seen = dict(re.findall(r'(\w+_ps)=(-?\d+)', edges.group(0)))
        for key in ('pass_load_ps', 'done_rise_ps'):
            if seen[key] not in ('-1', cal[key]):
                verdict, note = 'FAIL', f'{key} {seen[key]}, calibration {cal[key]}'
    count = 0
    if os.path.exists(f'{stem}.tchk'):
        for line in open(f'{stem}.tchk').read().splitlines()[1:]:
            fields = line.split('\t')
            if len(fields) >= 4 and int(fields[0]) >= int(at) - 20000:
                count += 1
                violations[(fields[3], re.sub(r'\[\d+\]', '[*]', fields[1].removeprefix('status_timed_tb.dut.')))] += 1
    rows.append((label, offset, at, reads, verdict, count, note))
    if verdict != 'PASS':
        failed.append(f'{label}{int(offset):+d}')

with open(f'{work}/sweep.csv', 'w') as out:
    out.write('edge,offset_ps,reset_at_ps,reads,verdict,timing_violations,note\n')
    for row in rows:
        out.write(','.join(str(value) for value in row) + '\n')
for label, offset, at, reads, verdict, count, note in rows:
    print(f'{label:4} {int(offset):+6d} ps  {reads}  {verdict}  tchk {count}{"  " + note if note else ""}')
for label in dict.fromkeys(row[0] for row in rows):
    kinds = collections.Counter(row[3] for row in rows if row[0] == label)
    print(f'edge {label}: ' + '; '.join(f'{count} x {reads}' for reads, count in kinds.most_common()))
print(f'timing-check violations from 20 ns before each reset on: {sum(violations.values())}')
for (check, instance), count in violations.most_common(20):
    print(f'  {count:5d} {check} {instance}')
print(f'simulations: {len(rows) + 1} in {seconds} s, {sys.argv[6]} at once')
if failed:
    print(f'STATUS TIMED FAIL on {netlist} with {os.path.basename(sdf)} at {period} ps: '
          f'{len(failed)} of {len(rows)} steps ({" ".join(failed[:12])}{" ..." if len(failed) > 12 else ""})')
    sys.exit(1)
print(f'STATUS TIMED PASS on {netlist} with {os.path.basename(sdf)} at {period} ps: {len(rows)} steps')
EOF
