#!/bin/sh
# The floorplan check reads each layout's outline and utilization from that
# layout's settings. It must reject release 1.4's placed layout under the
# derivative's settings (a die over 2,700,000 um2 and a utilization 10 points
# under the derivative's), and the derivative's placed layout under release
# 1.4's settings (a utilization 9 points over 52%): exit 0 only when it fails
# each for those figures.
#   sh tests/cases/floorplan_outline_bad.sh RELEASE_PLACE.def COMPACT_PLACE.def
here=$(dirname "$0")
root=$here/../..
check="python3 $root/scripts/check_floorplan.py"
release=${1:-$root/build/passaic_mfr/place.def}
compact=${2:-$root/build/passaic_mfr_compact/place.def}
for def in "$release" "$compact"; do
  if [ ! -f "$def" ]; then
    echo "floorplan_outline_bad: no placed layout at $def"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

wrong=0
run() {
  name=$1 def=$2 settings=$3 wanted=$4
  if $check "$def" --settings "$root/$settings" > "$work/$name.txt" 2>&1; then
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
run release_outline_compact_settings "$release" flow/settings_compact.tcl "utilization_pct die_area_um2"
run compact_outline_release_settings "$compact" flow/settings.tcl "utilization_pct"
exit $wrong
