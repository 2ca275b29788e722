#!/bin/sh
# The floorplan check must hold every pin to the pin placement file. This moves
# one pin of a placed layout by one track and exits 0 only when the check
# fails on that pin alone, under the compact layout's settings.
set -e
here=$(dirname "$0")
placed=${1:?usage: pins_bad.sh PLACED.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
# clk sits on the south edge; the copy moves it 0.48 um east
awk '/^    - clk \+ NET clk / { pin = 1 }
     pin && /PLACED|FIXED/ { $4 = $4 + 480; pin = 0 }
     { print }' "$placed" > "$work/moved.def"
if cmp -s "$placed" "$work/moved.def"; then
  echo "pins_bad: the clk pin was not found in $placed"
  exit 1
fi
if python3 "$here/../../scripts/check_floorplan.py" "$work/moved.def" \
    --floorplan-def "$(dirname "$placed")/scan.def" \
    --settings "$here/../../flow/settings_compact.tcl" > "$work/out.txt"; then
  cat "$work/out.txt"
  echo "floorplan check passed a layout with a moved pin"
  exit 1
fi
if ! grep -q '^pins_fixed: 142 of 143 .* MISS' "$work/out.txt" ||
   ! grep -qx 'floorplan check FAILED: pins_fixed' "$work/out.txt"; then
  cat "$work/out.txt"
  echo "floorplan check failed the moved pin for another reason"
  exit 1
fi
grep -A1 '^pins_fixed' "$work/out.txt"
echo "floorplan check rejected the moved pin"
