#!/bin/sh
# The floorplan check must reject this small layout, which breaks every
# target it holds, and two copies of the placed layout with a spare flop
# wired wrong, checked under the compact layout's settings: exit 0 only when
# the check fails on each.
here=$(dirname "$0")
check="python3 $here/../../scripts/check_floorplan.py"
if $check "$here/floorplan_bad.def" --floorplan-def "$here/floorplan_bad.def"; then
  echo "floorplan check passed a bad layout"
  exit 1
fi
echo "floorplan check rejected the bad layout"

# spare flops
placed=${1:-$here/../../build/passaic_mfr_compact/place.def}
if [ ! -f "$placed" ]; then
  echo "floorplan_bad: no placed layout at $placed"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
flop=$(awk '$1 == "-" && $2 ~ /^spare_.*_flop$/ { print $2; exit }' "$placed")
if [ -z "$flop" ]; then
  echo "floorplan_bad: no spare flop in $placed"
  exit 1
fi

# each copy takes one pin of the flop off its tie net, and the first puts
# SCD on the net of scan_in[0]
cat > "$work/rewire.awk" <<'EOF'
/^NETS / { nets = 1 }
nets && sub("\\( " flop " " pin " \\) ?", "") { found++ }
nets && chain && sub(/\( PIN scan_in\[0\] \)/, "( PIN scan_in[0] ) ( " flop " " pin " )") { found++ }
{ print }
END { if (found != 1 + chain) exit 1 }
EOF
if ! awk -v flop="$flop" -v pin=SCD -v chain=1 -f "$work/rewire.awk" "$placed" > "$work/scd_on_chain.def" ||
   ! awk -v flop="$flop" -v pin=CLK -v chain=0 -f "$work/rewire.awk" "$placed" > "$work/clk_off_tie.def"; then
  echo "floorplan_bad: the pins of $flop were not found on their nets in $placed"
  exit 1
fi

wrong=0
for copy in scd_on_chain clk_off_tie; do
  if $check "$work/$copy.def" --floorplan-def "$(dirname "$placed")/scan.def" \
      --settings "$here/../../flow/settings_compact.tcl" > "$work/$copy.txt"; then
    cat "$work/$copy.txt"
    echo "floorplan check passed $copy"
    wrong=1
  elif ! grep -q '^spare_flops_off_chains_tied: .* MISS' "$work/$copy.txt" ||
       ! grep -qx 'floorplan check FAILED: spare_flops_off_chains_tied' "$work/$copy.txt"; then
    cat "$work/$copy.txt"
    echo "floorplan check failed $copy for another reason"
    wrong=1
  else
    grep -A1 '^spare_flops_off_chains_tied' "$work/$copy.txt"
    echo "floorplan check rejected $copy"
  fi
done
exit $wrong
