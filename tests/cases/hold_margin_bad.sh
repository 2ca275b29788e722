#!/bin/sh
# The hold margin check must fail when the closing ECO's margin is below the
# measured one (a setting of 0.00 ns), and must not run on a pair that names a
# sink without an arrival: exit 0 only when it exits 1 and 2 on these.
#   sh tests/cases/hold_margin_bad.sh build/passaic_mfr_compact/hold_margin
here=$(dirname "$0")
check="python3 $here/../../scripts/hold_margin.py"
dir=${1:-$here/../../build/passaic_mfr_compact/hold_margin}
for file in slow.tsv fast.tsv fast_pairs.tsv nominal_pairs.tsv; do
  if [ ! -s "$dir/$file" ]; then
    echo "hold_margin_bad: no $dir/$file"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
$check "$dir/slow.tsv" "$dir/fast.tsv" "$dir/fast_pairs.tsv" "$dir/nominal_pairs.tsv" --setting 0.00 > "$work/low.txt"
status=$?
if [ $status -ne 1 ] || ! grep -q '^HOLD MARGIN FAIL' "$work/low.txt"; then
  cat "$work/low.txt"
  echo "hold margin check gave exit $status on a margin of 0.00 ns, 1 is expected"
  exit 1
fi
tail -1 "$work/low.txt"
printf 'no_such_register/CLK\tno_other_register/CLK\t0.1\tno_other_register/D\n' >> "$work/pairs.tsv"
cat "$dir/fast_pairs.tsv" "$work/pairs.tsv" > "$work/all_pairs.tsv"
$check "$dir/slow.tsv" "$dir/fast.tsv" "$work/all_pairs.tsv" "$dir/nominal_pairs.tsv" > "$work/missing.txt"
status=$?
if [ $status -ne 2 ]; then
  cat "$work/missing.txt"
  echo "hold margin check gave exit $status on a pair without arrivals, 2 is expected"
  exit 1
fi
cat "$work/missing.txt"
echo "hold margin check rejected both bad inputs"
