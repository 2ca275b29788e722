#!/bin/sh
# The bench's checks that force registers inside the design (BENCH_PROBES) run
# on the RTL only, since the netlists have other names. A patch file, applied to
# a copy of the RTL, shows that they catch the fault it plants.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${PROBES_BUILD:-$root/build/probes}
patch=""
if [ $# -eq 2 ] && [ "$1" = "--patch" ]; then
  patch=$(realpath -- "$2")
elif [ $# -ne 0 ]; then
  echo "usage: tb/probes.sh [--patch FILE]" >&2
  exit 2
fi

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
if [ -n "$patch" ]; then
  if ! (cd "$work" && patch -s -p0 < "$patch"); then
    echo "PROBES FAIL: $patch does not apply"
    exit 2
  fi
fi
sed "s|^rtl/|$work/rtl/|; s|^tb/|$root/tb/|; s|\$PDK_ROOT|${PDK_ROOT:-/opt/pdk}|" "$root/tb/files.f" > "$work/files.f"

status=0
for run in malformed resets mbist tap; do
  (cd "$root" && timeout 600 tools/sim.sh tb_passaic_mfr "$work/files.f" +define+BENCH_PROBES +test=$run) > "$work/$run.log" 2>&1
  code=$?
  if [ $code -eq 0 ] && [ "$(tail -n 1 "$work/$run.log")" = "BENCH PASS" ]; then
    echo "probes $run: pass"
  else
    echo "probes $run: FAIL (exit $code), see $work/$run.log"
    status=1
  fi
done
exit $status
