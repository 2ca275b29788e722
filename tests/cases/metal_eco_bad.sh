#!/bin/sh
# The compare of a metal-only ECO, run after make metal-eco, must pass on the
# ECO's own list and fail when a changed net is left off it or a cell moves.
cd "$(dirname "$0")/../.." || exit 2
build=${1:-build/passaic_mfr}
start=$build/final/passaic_mfr.def
final=$build/metal_eco/final/passaic_mfr.def
changed=$build/metal_eco/changed_nets.txt
work=$(mktemp -d)
wrong=0

expect() {
  want=$1
  name=$2
  shift 2
  "$@" > "$work/out.txt" 2>&1
  got=$?
  if [ "$got" -ne "$want" ]; then
    cat "$work/out.txt"
    echo "WRONG $name: exit $got, not $want"
    wrong=1
  else
    echo "ok    $name: exit $got, $(head -1 "$work/out.txt")"
  fi
}

compare="python3 scripts/metal_eco_compare.py $start"
expect 0 "the ECO's own list" $compare "$final" --changed "$changed"
tail -n +2 "$changed" > "$work/short.txt"
expect 1 "one changed net left off the list" $compare "$final" --changed "$work/short.txt"
cell=$(grep -m1 -o '^    - spare_x[0-9]*_y[0-9]*_nand2_0 ' "$final" | awk '{print $2}')
awk -v cell="$cell" '$2 == cell && $1 == "-" { sub(/\( [0-9]+ /, "( 480 ") } { print }' "$final" > "$work/moved.def"
expect 1 "a spare moved" $compare "$work/moved.def" --changed "$changed"

rm -rf "$work"
if [ "$wrong" -ne 0 ]; then
  echo "metal_eco_bad: some runs ended wrong"
  exit 1
fi
echo "the ECO compare rejected every bad copy"
