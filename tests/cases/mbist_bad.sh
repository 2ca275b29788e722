#!/bin/sh
# the unpatched RTL must pass the same run, so that each failure comes from its patch
set -u
cd "$(dirname "$0")/../.." || exit 2
root=$(pwd)
work=${MBIST_BAD_BUILD:-$root/build/tests/mbist_bad}
limit=${SIM_TIMEOUT_S:-300}
wrong=0

# copy of the RTL with its file list
prepare() {
  name=$1
  patch=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  cp rtl/*.sv "$work/$name/rtl/" || return 1
  if [ -n "$patch" ] && ! (cd "$work/$name" && patch -s -p0 < "$root/$patch"); then
    echo "WRONG $name: $patch does not apply"
    return 1
  fi
  sed "s|^rtl/|$work/$name/rtl/|; s|^tb/|$root/tb/|; s|\$PDK_ROOT|${PDK_ROOT:-/opt/pdk}|" tb/files.f > "$work/$name/files.f"
}

run_mbist() {
  log=$work/$1/mbist.log
  start=$(date +%s)
  timeout "$limit" tools/sim.sh tb_passaic_mfr "$work/$1/files.f" +define+BENCH_ORGANIZATION=0 +test=mbist > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  last=$(tail -n 1 "$log")
}

# unpatched RTL
if prepare rtl ""; then
  run_mbist rtl
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "ok    rtl: $last, ${seconds} s"
  elif [ "$code" -eq 124 ]; then
    echo "WRONG rtl: stopped after $limit s, see $log"
    wrong=$((wrong + 1))
  else
    echo "WRONG rtl: exit $code, $last"
    wrong=$((wrong + 1))
  fi
else
  wrong=$((wrong + 1))
fi

# faulty copies
expect_message() {
  name=$1
  pattern=$2
  if ! prepare "$name" "tests/cases/$name.patch"; then
    wrong=$((wrong + 1))
    return
  fi
  run_mbist "$name"
  seen=$(grep -E -m 1 "$pattern" "$log" | sed 's/^.*\(\[cycle\)/\1/')
  if [ "$code" -eq 124 ]; then
    echo "WRONG $name: stopped after $limit s, see $log"
  elif [ "$code" -eq 0 ] || [ "${last#BENCH FAIL}" = "$last" ]; then
    echo "WRONG $name: exit $code, $last"
  elif [ -z "$seen" ]; then
    echo "WRONG $name: $last, but no line matching '$pattern' in $log"
  else
    echo "ok    $name: $last, ${seconds} s, saw: $seen"
    return
  fi
  wrong=$((wrong + 1))
}

expect_message mbist_status_reread "MBIST status [01]+, then [01]+ with no run"
expect_message mbist_status_reset_run "MBIST status [01]+ after rst_n during a run"

if [ "$wrong" -ne 0 ]; then
  echo "$wrong MBIST status cases gave the wrong result"
  exit 1
fi
echo "each MBIST status fault was caught by its check"
