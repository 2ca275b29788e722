#!/bin/sh
# The bench's checks that force registers inside the design (BENCH_PROBES) run
# on the RTL only, since the netlists have other names. A patch file, applied to
# a copy of the RTL, shows that they catch the fault it plants. From the
# repository they run on the released RTL and on the deep-bank copy.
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
mkdir -p "$work"
status=0

# the organization's bench define, from the design description of a tree
organization() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["BENCH_ORGANIZATION"])' "$1/design.json"
}

# the deep-bank copy of the sources, written again when a file it comes from is newer
deep_tree() {
  deep=$root/build/passaic_mfr_deep/src
  if [ ! -f "$deep/design.json" ] || [ -n "$(find "$root/rtl" "$root/deep" "$root/design.json" -newer "$deep/design.json" 2>/dev/null | head -n 1)" ]; then
    (cd "$root" && make --no-print-directory LAYOUT=deep sources) > "$work/deep_sources.log" 2>&1 || return 1
  fi
  echo "$deep"
}

probe_tree() {
  tree=$1
  name=$2
  tree_work=$work
  if [ -n "$name" ]; then
    tree_work=$work/$(echo "$name" | tr -d ' ')
  fi
  if ! define=$(organization "$tree"); then
    echo "${name}probes: FAIL, no BENCH_ORGANIZATION in $tree/design.json"
    status=1
    return
  fi
  mkdir -p "$tree_work/rtl"
  cp "$tree"/rtl/*.sv "$tree_work/rtl/"
  if [ -n "$patch" ]; then
    if ! (cd "$tree_work" && patch -s -p0 < "$patch"); then
      echo "PROBES FAIL: $patch does not apply to $tree/rtl"
      exit 2
    fi
  fi
  sed "s|^rtl/|$tree_work/rtl/|; s|^tb/|$root/tb/|; s|\$PDK_ROOT|${PDK_ROOT:-/opt/pdk}|" "$root/tb/files.f" > "$tree_work/files.f"

  for run in malformed resets mbist tap; do
    (cd "$root" && timeout 600 tools/sim.sh tb_passaic_mfr "$tree_work/files.f" +define+BENCH_ORGANIZATION="$define" \
      +define+BENCH_PROBES +test=$run) > "$tree_work/$run.log" 2>&1
    code=$?
    if [ $code -eq 0 ] && [ "$(tail -n 1 "$tree_work/$run.log")" = "BENCH PASS" ]; then
      echo "${name}probes $run: pass"
    else
      echo "${name}probes $run: FAIL (exit $code), see $tree_work/$run.log"
      status=1
    fi
  done
}

probe_tree "$root" ""
if [ -d "$root/deep" ]; then
  if deep=$(deep_tree); then
    probe_tree "$deep" "deep "
  else
    echo "deep probes: FAIL, make LAYOUT=deep sources failed, see $work/deep_sources.log"
    status=1
  fi
fi
exit $status
