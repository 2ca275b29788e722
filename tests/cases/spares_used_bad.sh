#!/bin/sh
# The spare check must pass the ECO's layout against its list of used spares
# and fail three copies: one with an unused spare's output put on a net, one
# with a used spare's planned pin moved to another net, and the layout itself
# checked without the list. A list with a garbled line and one naming a cell
# that is no spare must fail too, and so must the hand-off read-back of a spare
# list with a used spare marked unused. Exit 0 only when every run ends as it
# should.
here=$(dirname "$0")
scripts=$here/../../scripts
eco=${1:-$here/../../build/passaic_mfr/mbist_eco/final/passaic_mfr.def}
used=${2:-$here/../../build/passaic_mfr/mbist_eco/used_spares.tsv}
placed=${3:-$here/../../build/passaic_mfr/place.def}
for file in "$eco" "$used" "$placed"; do
  if [ ! -f "$file" ]; then
    echo "spares_used_bad: no file $file"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the first used pin, an unused spare gate and a net with no spare on it
read -r spare pin planned < "$used"
unused=$(awk -F '\t' 'FNR == NR { used[$1] = 1; next }
  $1 == "-" && $2 ~ /^spare_.*_nand2_0$/ && !($2 in used) { print $2; exit }' "$used" FS=' ' "$eco")
other=$(awk '/^NETS / { nets = 1; next } /^END NETS/ { exit }
  nets && $1 == "-" && $2 ~ /^[A-Za-z0-9_]+$/ && !/spare_/ && (/ \+ / || /;$/) { print $2; exit }' "$eco")
if [ -z "$spare" ] || [ -z "$pin" ] || [ -z "$planned" ] || [ -z "$unused" ] || [ -z "$other" ]; then
  echo "spares_used_bad: no used pin in $used, or no unused spare nand2_0 or plain net in $eco"
  exit 1
fi

# a pin put first on a net, after taking it off any other
put() {
  awk -v name="$1" -v pin="$2" -v net="$3" '
    /^NETS / { nets = 1 }
    /^END NETS/ { nets = 0 }
    nets { gsub("\\( " name " " pin " \\) ?", "") }
    nets && $1 == "-" && $2 == net { sub("- " net, "- " net " ( " name " " pin " )") }
    { print }' "$eco"
}
put "$unused" Y "$other" > "$work/unused_out.def"
put "$spare" "$pin" "$other" > "$work/moved.def"
for copy in unused_out moved; do
  if cmp -s "$eco" "$work/$copy.def"; then
    echo "spares_used_bad: the $copy copy is the same as $eco"
    exit 1
  fi
done
cp "$used" "$work/garbled.tsv"
printf '%s %s %s\n' "$spare" "$pin" "$planned" >> "$work/garbled.tsv"
cell=$(awk '/^COMPONENTS / { components = 1; next }
  components && $1 == "-" && $2 !~ /^spare_/ { print $2; exit }' "$eco" | sed 's/\\//g')
cp "$used" "$work/not_spare.tsv"
printf '%s\tA\t%s\n' "$cell" "$other" >> "$work/not_spare.tsv"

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
expect 0 "ECO layout with its used spares" "^SPARES PASS$" $check "$eco" --used "$used"

# each copy must show its own fault, and no other
bad_copy() {
  expect 1 "$1" ": $3$" $check "$work/$2.def" --used "$used"
  faults=$(grep "^$work/$2.def: " "$work/out.txt" | grep -vc " spares, ")
  if [ "$faults" -ne 1 ]; then
    grep "^$work/$2.def: " "$work/out.txt"
    echo "WRONG $1: $faults faults, not one"
    wrong=1
  fi
}
bad_copy "unused spare output on a net" unused_out "$unused/Y is on $other, an unused spare's output must be on no net"
bad_copy "used pin moved" moved "$spare/$pin is on $other, planned on $planned"

# without the list, every used pin reads as a change
expect 1 "ECO layout without its used spares" "^SPARES FAIL$" $check "$eco"
while IFS="$(printf '\t')" read -r name name_pin net; do
  if ! grep -q "^$eco: $name/$name_pin is on $net, " "$work/out.txt"; then
    echo "WRONG ECO layout without its used spares: no fault on $name/$name_pin"
    wrong=1
  fi
done < "$used"

expect 2 "garbled used list" "garbled.tsv:[0-9]*: not INSTANCE" $check "$eco" --used "$work/garbled.tsv"
expect 1 "used list naming $cell" "names $cell, which is not a spare" $check "$eco" --used "$work/not_spare.tsv"

# the hand-off list marks the used spares, and the read-back holds it to the nets
list="python3 $scripts/spare_list.py"
expect 0 "spare list with the used spares" "spares in .* clusters written" \
  $list "$eco" "$work/spares.csv" --used "$used" --figures "$work/spares.rst"
sed "s/^\($spare,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,\).*/\1no/" "$work/spares.csv" > "$work/unmarked.csv"
if cmp -s "$work/spares.csv" "$work/unmarked.csv"; then
  echo "spares_used_bad: $spare is not in the spare list"
  exit 1
fi
readback="from handoff_readback import check_spares; import sys
problems = check_spares(sys.argv[1], sys.argv[2])[0]
print(*problems, sep='\\n')
sys.exit(1 if problems else 0)"
expect 0 "read-back of the list" "" env PYTHONPATH="$scripts" python3 -c "$readback" "$work/spares.csv" "$eco"
expect 1 "read-back of a list with $spare unmarked" "$spare listed as unused, its output is on" \
  env PYTHONPATH="$scripts" python3 -c "$readback" "$work/unmarked.csv" "$eco"

if [ "$wrong" -ne 0 ]; then
  echo "spares_used_bad: some runs ended wrong"
  exit 1
fi
echo "the spare check rejected every bad copy of the ECO layout and its list"
