#!/bin/sh
# The bench's resets of the TAP by TMS from the data-register states (the
# powerup run with +walk) must pass on the RTL and fail on a copy whose TAP
# loads the MBIST request at any Update-DR, as before the capture flag
# (tap_walk_unmended.patch), with BIST accesses and lost results reported.
set -u
cd "$(dirname "$0")/../.." || exit 2
root=$(pwd)
work=${TAP_WALK_BAD_BUILD:-$root/build/tests/tap_walk_bad}
limit=${SIM_TIMEOUT_S:-300}
wrong=0

run() {
  name=$1
  patch=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  cp rtl/*.sv "$work/$name/rtl/" || return 1
  if [ -n "$patch" ] && ! (cd "$work/$name" && patch -s -p0 < "$root/$patch"); then
    echo "WRONG $name: $patch does not apply"
    wrong=$((wrong + 1))
    return 1
  fi
  sed "s|^rtl/|$work/$name/rtl/|; s|^tb/|$root/tb/|; s|\$PDK_ROOT|${PDK_ROOT:-/opt/pdk}|" tb/files.f > "$work/$name/files.f"
  log=$work/$name/walk.log
  timeout "$limit" tools/sim.sh tb_passaic_mfr "$work/$name/files.f" +define+BENCH_ORGANIZATION=0 \
    +test=powerup +deposit=0 +walk > "$log" 2>&1
  code=$?
  last=$(tail -n 1 "$log")
}

run rtl "" && {
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "ok    rtl: $last"
  else
    echo "WRONG rtl: exit $code, $last, see $log"
    wrong=$((wrong + 1))
  fi
}
run unmended tests/cases/tap_walk_unmended.patch && {
  accesses=$(grep -c "BIST accesses after a TAP reset by TMS" "$log")
  missing=$(grep -c "of 5 results after a TAP reset by TMS" "$log")
  if [ "$code" -eq 124 ] || ! echo "$last" | grep -q "^BENCH FAIL"; then
    echo "WRONG unmended: exit $code, $last, see $log"
    wrong=$((wrong + 1))
  elif [ "$accesses" -eq 0 ] || [ "$missing" -eq 0 ]; then
    echo "WRONG unmended: failed without BIST accesses ($accesses) or lost results ($missing), see $log"
    wrong=$((wrong + 1))
  else
    echo "ok    unmended: $last, BIST accesses reported $accesses times, lost results $missing times"
  fi
}
exit $wrong
