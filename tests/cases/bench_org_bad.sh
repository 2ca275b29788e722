#!/bin/sh
# The bench's table of memory figures against the design's package. Each pairing
# below disagrees, and must stop at elaboration with the bench's message, in
# Verilator as sign-off builds the bench and in the simulator.
# BENCH_ORG_TB (a bench folder), BENCH_ORG_RELEASED_DEFINE and BENCH_ORG_PATCH
# change the inputs, to show the case failing on a bench without the check or
# on pairings that agree.
set -u
cd "$(dirname "$0")/../.." || exit 2
root=$(pwd)
work=${BENCH_ORG_BUILD:-$root/build/tests/bench_org_bad}
bench=${BENCH_ORG_TB:-$root/tb}
released_define=${BENCH_ORG_RELEASED_DEFINE:-1}
groups_patch=${BENCH_ORG_PATCH-$root/tests/cases/bench_org_groups.patch}
limit=${SIM_TIMEOUT_S:-300}
message='bench organization [0-9-]+ disagrees with mfr_pkg'
wrong=0

rm -rf "$work"
mkdir -p "$work"

# the deep-bank copy of the sources, written again when a file it comes from is newer
deep=$root/build/passaic_mfr_deep/src
if [ ! -f "$deep/design.json" ] || [ -n "$(find rtl deep eco design.json -newer "$deep/design.json" | head -n 1)" ]; then
  if ! make --no-print-directory LAYOUT=deep sources > "$work/deep_sources.log" 2>&1; then
    echo "WRONG: make LAYOUT=deep sources failed, see $work/deep_sources.log"
    exit 1
  fi
fi
deep_define=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["BENCH_ORGANIZATION"])' "$deep/design.json")

# a copy of the RTL, patched, with file lists for Verilator and the simulator
prepare() {
  name=$1
  rtl=$2
  patch=$3
  mkdir -p "$work/$name/rtl"
  cp "$rtl"/*.sv "$work/$name/rtl/" || return 1
  if [ -n "$patch" ] && ! (cd "$work/$name" && patch -s -p0 < "$patch"); then
    echo "WRONG $name: $patch does not apply"
    return 1
  fi
  cat > "$work/$name/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
  grep -v '^-v ' "$bench/files.f" | sed "s|^rtl/|$work/$name/rtl/|; s|^tb/|$bench/|" > "$work/$name/verilator.f"
  echo "$work/$name/sg13g2_slgcp_1.v" >> "$work/$name/verilator.f"
  sed "s|^rtl/|$work/$name/rtl/|; s|^tb/|$bench/|; s|\$PDK_ROOT|${PDK_ROOT:-/opt/pdk}|" "$bench/files.f" > "$work/$name/sim.f"
}

# the build and the run must both stop, each with the bench's message
expect_rejected() {
  name=$1
  define=$2
  log=$work/$name/verilator.log
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DBENCH_ORGANIZATION="$define" \
    --top-module tb_passaic_mfr -f "$work/$name/verilator.f" -Mdir "$work/$name/obj" > "$log" 2>&1
  code=$?
  seen=$(grep -E -m 1 "$message" "$log" | sed 's/^.*\(bench organization\)/\1/')
  if [ $code -eq 0 ]; then
    echo "WRONG $name, Verilator: the bench was built, see $log"
    wrong=$((wrong + 1))
  elif [ -z "$seen" ]; then
    echo "WRONG $name, Verilator: exit $code without the bench's message, see $log"
    wrong=$((wrong + 1))
  else
    echo "ok    $name, Verilator: exit $code, $seen"
  fi

  log=$work/$name/sim.log
  timeout "$limit" tools/sim.sh tb_passaic_mfr "$work/$name/sim.f" +define+BENCH_ORGANIZATION="$define" +test=cases > "$log" 2>&1
  code=$?
  seen=$(grep -E -m 1 "$message" "$log" | sed 's/^.*\(bench organization\)/\1/')
  if [ $code -eq 0 ] || grep -q '^BENCH PASS' "$log"; then
    echo "WRONG $name, simulator: the bench ran, exit $code, see $log"
    wrong=$((wrong + 1))
  elif [ -z "$seen" ]; then
    echo "WRONG $name, simulator: exit $code without the bench's message, see $log"
    wrong=$((wrong + 1))
  else
    echo "ok    $name, simulator: exit $code, $seen"
  fi
}

# the deep-bank table on the released RTL
if prepare released_rtl "$root/rtl" ""; then
  expect_rejected released_rtl "$released_define"
else
  wrong=$((wrong + 1))
fi

# the deep-bank RTL with steering banks 0, 1 and 2 in group 2
if prepare deep_groups "$deep/rtl" "$groups_patch"; then
  expect_rejected deep_groups "$deep_define"
else
  wrong=$((wrong + 1))
fi

if [ "$wrong" -ne 0 ]; then
  echo "BENCH ORGANIZATION CHECK FAIL: $wrong of 4 elaborations did not stop with the bench's message"
  exit 1
fi
echo "BENCH ORGANIZATION CHECK PASS: both pairings stopped at elaboration with the bench's message, in Verilator and the simulator"
