#!/bin/sh
# The reset arrival check must fail when the clock period leaves less time
# than the core reset's spread: the ECO's layout judged at a 3.0 ns period.
cd "$(dirname "$0")/../.." || exit 2
final=${1:-build/passaic_mfr/mbist_eco/final}
if [ ! -f "$final/passaic_mfr.def" ] || [ ! -f "$final/passaic_mfr_slow.spef" ]; then
  echo "reset_arrival_bad: no layout in $final"
  exit 1
fi
log=$(mktemp)
RESET_CORNER=slow CORE_PERIOD=3.0 DEF_FILE=$final/passaic_mfr.def SPEF_FILE=$final/passaic_mfr_slow.spef \
  openroad -exit -no_init -no_splash scripts/reset_arrival.tcl > "$log" 2>&1
got=$?
if [ "$got" -ne 1 ] || ! grep -q '^RESET ARRIVAL FAIL' "$log"; then
  grep '^reset_arrival\|^RESET\|cannot' "$log"
  echo "WRONG reset arrival at 3.0 ns: exit $got, not 1"
  rm -f "$log"
  exit 1
fi
echo "ok    reset arrival at 3.0 ns: exit 1, $(grep '^RESET ARRIVAL FAIL' "$log")"
rm -f "$log"
