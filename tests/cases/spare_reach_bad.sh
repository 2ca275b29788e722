#!/bin/sh
# The spare reach check must fail on a copy of a final layout whose spare
# flip-flops, all but one, are renamed out of the spares (so that most cells
# are beyond 300 um of a spare flip-flop): exit 0 only when it fails on reach.
#   sh tests/cases/spare_reach_bad.sh FINAL.def
here=$(dirname "$0")
final=${1:-$here/../../build/passaic_mfr/final/passaic_mfr.def}
if [ ! -f "$final" ]; then
  echo "spare_reach_bad: no final layout at $final"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
keep=$(awk '$1 == "-" && $2 ~ /^spare_.*_flop$/ { print $2; exit }' "$final")
if [ -z "$keep" ]; then
  echo "spare_reach_bad: no spare flop in $final"
  exit 1
fi
sed -E "/$keep/!s/spare_(x[0-9]+_y[0-9]+)_flop/moved_\1_flop/g" "$final" > "$work/few_flops.def"
if python3 "$here/../../scripts/spare_list.py" "$work/few_flops.def" "$work/spares.csv" --reach > "$work/out.txt" 2>&1; then
  cat "$work/out.txt"
  echo "spare reach check passed a layout with one spare flip-flop"
  exit 1
fi
if ! grep -q '^SPARE REACH FAIL' "$work/out.txt"; then
  cat "$work/out.txt"
  echo "spare reach check failed the layout for another reason"
  exit 1
fi
grep '^reach:' "$work/out.txt"
echo "spare reach check rejected the layout with one spare flip-flop"
