#!/bin/sh
# The floorplan check reads the layout's outline and utilization from the
# layout's settings. It must reject the placed layout under release 1.4's
# settings (flow/settings.tcl: a utilization 9 points over its 52%), and a copy
# of the placed layout whose die is widened by a fifth under the layout's own
# settings (a die over 2,700,000 um2): exit 0 only when it fails each for
# those figures.
#   sh tests/cases/floorplan_outline_bad.sh PLACE.def
here=$(dirname "$0")
root=$here/../..
check="python3 $root/scripts/check_floorplan.py"
placed=${1:-$root/build/passaic_mfr_compact/place.def}
if [ ! -f "$placed" ]; then
  echo "floorplan_outline_bad: no placed layout at $placed"
  exit 1
fi
floorplan=$(dirname "$placed")/scan.def
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the die's upper right corner moved east by a fifth of its width, in the
# placed layout and in its floorplan
for def in "$placed" "$floorplan"; do
  awk '$1 == "DIEAREA" && $2 == "(" && $6 == "(" { $7 = int($7 * 1.2); found = 1 } { print } END { if (!found) exit 1 }' \
    "$def" > "$work/wide_$(basename "$def")" || { echo "floorplan_outline_bad: no DIEAREA of two points in $def"; exit 1; }
done

wrong=0
run() {
  name=$1 def=$2 floorplan_def=$3 settings=$4 wanted=$5
  if $check "$def" --floorplan-def "$floorplan_def" --settings "$root/$settings" > "$work/$name.txt" 2>&1; then
    cat "$work/$name.txt"
    echo "floorplan check passed $name"
    wrong=1
    return
  fi
  for figure in $wanted; do
    if ! grep -q "^$figure: .* MISS$" "$work/$name.txt"; then
      cat "$work/$name.txt"
      echo "floorplan check failed $name, but not on $figure"
      wrong=1
      return
    fi
  done
  grep -E "^($(echo $wanted | tr ' ' '|')):" "$work/$name.txt"
  echo "floorplan check rejected $name"
}
run layout_release_settings "$placed" "$floorplan" flow/settings.tcl "utilization_pct"
run widened_die "$work/wide_$(basename "$placed")" "$work/wide_scan.def" flow/settings_compact.tcl "die_area_um2"
exit $wrong
