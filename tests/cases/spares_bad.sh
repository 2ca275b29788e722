#!/bin/sh
# The spare check must pass a placed layout with spares and fail three copies
# of it: one spare removed, one moved by a site and one input cut from its
# tie. The spare list must fail a copy without spare flops. Exit 0 only when
# every run ends as it should.
here=$(dirname "$0")
scripts=$here/../../scripts
placed=${1:-$here/../../build/passaic_mfr/place.def}
if [ ! -f "$placed" ]; then
  echo "spares_bad: no placed layout at $placed"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

gate=$(awk '$1 == "-" && $2 ~ /^spare_.*_nand2_0$/ { print $2; exit }' "$placed")
other=$(awk '$1 == "-" && $2 ~ /^spare_.*_xor2$/ { print $2; exit }' "$placed")
site=$(awk '$1 == "ROW" && $11 == "STEP" { print $12; exit }' "$placed")
if [ -z "$gate" ] || [ -z "$other" ] || [ -z "$site" ]; then
  echo "spares_bad: no spare nand2_0 and xor2, or no rows, in $placed"
  exit 1
fi

# removal of the components whose names match a pattern, with their pins
cat > "$work/remove.awk" <<'EOF'
/^COMPONENTS / { $2 -= removed; components = 1 }
/^END COMPONENTS/ { components = 0 }
/^NETS / { nets = 1 }
components && $1 == "-" && $2 ~ ("^" pattern "$") { next }
nets { gsub("\\( " pattern " [^ ]+ \\) ?", "") }
{ print }
EOF
remove() {
  count=$(awk -v pattern="$1" '$1 == "-" && $2 ~ ("^" pattern "$")' "$placed" | wc -l)
  awk -v pattern="$1" -v removed="$count" -f "$work/remove.awk" "$placed"
}
remove "$gate" > "$work/removed.def"
remove 'spare_[^ ]*_flop' > "$work/no_flops.def"
awk -v name="$other" -v step="$site" '
  $1 == "-" && $2 == name { for (i = 3; i < NF; i++) if ($i == "(") { $(i + 1) += step; break } }
  { print }' "$placed" > "$work/moved.def"
awk -v pattern="$gate A" '
  /^NETS / { nets = 1 }
  nets { sub("\\( " pattern " \\) ?", "") }
  { print }' "$placed" > "$work/tie_cut.def"
for copy in removed moved tie_cut no_flops; do
  if cmp -s "$placed" "$work/$copy.def"; then
    echo "spares_bad: the $copy copy is the same as $placed"
    exit 1
  fi
done

wrong=0
expect() {
  want=$1
  copy=$2
  message=$3
  shift 3
  "$@" > "$work/out.txt" 2>&1
  got=$?
  if [ "$got" -ne "$want" ] || ! grep -q -- "$message" "$work/out.txt"; then
    cat "$work/out.txt"
    echo "WRONG $copy: exit $got, not $want with '$message'"
    wrong=1
  else
    echo "ok    $copy: exit $got, $(grep -m1 -- "$message" "$work/out.txt")"
  fi
}
check="python3 $scripts/check_spares.py $placed"
expect 0 "good" "^SPARES PASS$" $check "$placed"

# each copy must show its own fault, and no other
bad_copy() {
  expect 1 "$1" ": $3$" $check "$work/$2.def"
  faults=$(grep "^$work/$2.def: " "$work/out.txt" | grep -vc " spares, ")
  if [ "$faults" -ne 1 ]; then
    grep "^$work/$2.def: " "$work/out.txt"
    echo "WRONG $1: $faults faults, not one"
    wrong=1
  fi
}
bad_copy "one spare removed" removed "$gate is gone"
bad_copy "one spare moved by a site" moved "$other moved from .*"
bad_copy "one tie cut" tie_cut "$gate/A is on no net"

list="python3 $scripts/spare_list.py"
expect 0 "spare list good" "spares in .* clusters written" $list "$placed" "$work/spares.csv" --figures "$work/spares.rst"
expect 1 "spare list without spare flops" "^no spare sg13g2_sdfrbpq_1 in the layout$" \
  $list "$work/no_flops.def" "$work/no_flops.csv"

# the hand-off's read-back of the list, with one spare listed a site away
sed '2s/^\([^,]*,[^,]*,\)\([0-9.]*\)/\1999.000/' "$work/spares.csv" > "$work/shifted.csv"
readback="from handoff_readback import check_spares; import sys
problems = check_spares(sys.argv[1], sys.argv[2])[0]
print(*problems, sep='\\n')
sys.exit(1 if problems else 0)"
expect 0 "read-back of the list" "" env PYTHONPATH="$scripts" python3 -c "$readback" "$work/spares.csv" "$placed"
expect 1 "read-back of a shifted list" "listed as" env PYTHONPATH="$scripts" python3 -c "$readback" "$work/shifted.csv" "$placed"

if [ "$wrong" -ne 0 ]; then
  echo "spares_bad: some runs ended wrong"
  exit 1
fi
echo "the spare check and the spare list rejected every bad copy"
