#!/bin/sh
# The bench's core resets near the falling edge of tck in the Update-DR of a
# write of 1 to MBIST_CTRL (the tap run) must pass on the RTL and fail on a
# copy whose TAP clears the result copy from the request's update term rather
# than from the load of 1 (update_reset_unmended.patch): there the reset after
# the falling edge leaves the last run's done and pass bits in MBIST_STATUS.
set -u
cd "$(dirname "$0")/../.." || exit 2
root=$(pwd)
work=${UPDATE_RESET_BAD_BUILD:-$root/build/tests/update_reset_bad}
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
  log=$work/$name/tap.log
  timeout "$limit" tools/sim.sh tb_passaic_mfr "$work/$name/files.f" +define+BENCH_ORGANIZATION=0 \
    +test=tap > "$log" 2>&1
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
run unmended tests/cases/update_reset_unmended.patch && {
  after=$(grep -c "MBIST status 1[01]* with rst_n [0-9.]* ns from the falling edge of tck in Update-DR" "$log")
  if [ "$code" -eq 124 ] || ! echo "$last" | grep -q "^BENCH FAIL"; then
    echo "WRONG unmended: exit $code, $last, see $log"
    wrong=$((wrong + 1))
  elif [ "$after" -eq 0 ]; then
    echo "WRONG unmended: failed without a stale MBIST status after a reset past the falling edge, see $log"
    wrong=$((wrong + 1))
  else
    echo "ok    unmended: $last, stale MBIST status reported $after times"
  fi
}
exit $wrong
