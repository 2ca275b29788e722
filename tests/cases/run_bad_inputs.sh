#!/bin/sh
# The good inputs must pass as well, so that each rejection comes from its own fault.
cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases
openroad=${OPENROAD:-openroad}
log=$(mktemp)
wrong=0

expect() {
  want=$1
  name=$2
  shift 2
  "$@" > "$log" 2>&1
  got=$?
  if [ "$got" -eq "$want" ]; then
    echo "ok    $name: exit $got, $(tail -1 "$log")"
  else
    echo "WRONG $name: exit $got, not $want"
    tail -5 "$log"
    wrong=$((wrong + 1))
  fi
}

# electromigration
em="python3 scripts/em_check.py $cases/em_check.def"
expect 0 "em_check good" $em $cases/em_check_good
expect 1 "em_check rail over the limit" $em $cases/em_check_over
expect 1 "em_check cell supply pin over the limit" $em $cases/em_check_cell_over
expect 1 "em_check via over the limit in the MBIST window" $em $cases/em_check_good --mbist $cases/em_check_mbist_over
expect 2 "em_check current that is not a number" $em $cases/em_check_garbled
expect 2 "em_check VSS currents missing" $em $cases/em_check_missing
expect 0 "em_segments refuses its bad inputs" sh $cases/em_segments_bad.sh

# static drop
expect 0 "ir_check good" python3 scripts/ir_check.py $cases/ir_check_good
expect 1 "ir_check VDD over 2% at 1.25 times the power" python3 scripts/ir_check.py $cases/ir_check_over
expect 2 "ir_check voltages of another run" python3 scripts/ir_check.py $cases/ir_check_mismatch
expect 2 "ir_check VSS voltages missing" python3 scripts/ir_check.py $cases/ir_check_missing

# clock tree
expect 1 "clock_check skew of a buffer chain" env NETLIST_FILE=$cases/clock_check_skew.v \
  SPEF_FILE=$cases/clock_check_skew.spef SDC_FILE=$cases/clock_check_skew.sdc \
  $openroad -exit -no_splash scripts/clock_check.tcl
expect 2 "clock_check parasitics missing" env NETLIST_FILE=$cases/clock_check_skew.v \
  SPEF_FILE=$cases/clock_check_missing.spef SDC_FILE=$cases/clock_check_skew.sdc \
  $openroad -exit -no_splash scripts/clock_check.tcl
unannotated=$(mktemp)
sed '/^\*D_NET d /,/^\*END/d' $cases/clock_check_skew.spef > "$unannotated"
expect 2 "clock_check one net left out of the parasitics" env NETLIST_FILE=$cases/clock_check_skew.v \
  SPEF_FILE="$unannotated" SDC_FILE=$cases/clock_check_skew.sdc \
  $openroad -exit -no_splash scripts/clock_check.tcl

# monitor ring
density="python3 scripts/monitor_density.py"
expect 0 "monitor_density hot ring" $density $cases/monitor_density.def $cases/monitor_density_hot.tsv
expect 1 "monitor_density cold ring" $density $cases/monitor_density.def $cases/monitor_density_cold.tsv
expect 2 "monitor_density power that is not a number" $density $cases/monitor_density.def $cases/monitor_density_garbled.tsv
expect 2 "monitor_density keep-out missing" $density $cases/monitor_density_noblockage.def $cases/monitor_density_hot.tsv

# gate-level MBIST and TAP simulations on the RTL, then with one wrong expectation each
mbist="tests/gate_mbist/run.sh --work build/tests/gate_mbist/cases"
tap="tests/gate_tap/run.sh --work build/tests/gate_tap/cases"
expect 0 "gate_mbist good" $mbist rtl
for check in reset bypass clean fault; do
  expect 1 "gate_mbist expecting a wrong $check" $mbist --bad $check rtl
done
expect 0 "gate_tap good" $tap rtl
for check in release ir length engine update running done tlr tdo; do
  expect 1 "gate_tap expecting a wrong $check" $tap --bad $check rtl
done

# hand-off read-back
readback_work=$(mktemp -d)
readback="python3 scripts/handoff_readback.py --design $cases/handoff_readback.json --work $readback_work"
expect 0 "handoff_readback good abstract" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_good.lef
expect 1 "handoff_readback abstract without m_axis_tready" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_missing_pin.lef
expect 2 "handoff_readback abstract missing" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_none.lef
expect 2 "handoff_readback abstract with a misspelt keyword" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_garbled.lef
expect 0 "handoff_readback good keep-out" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_good.lef --def $cases/handoff_readback.def --gds $cases/handoff_readback_clean.gds
expect 1 "handoff_readback abstract without the keep-out hole" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_no_hole.lef --def $cases/handoff_readback.def
expect 1 "handoff_readback layout with Metal1 in the keep-out" $readback --pnr "$openroad -exit -no_init -no_splash" \
  --lef $cases/handoff_readback_good.lef --def $cases/handoff_readback.def --gds $cases/handoff_readback_wired_keepout.gds
reports=$cases/handoff_reports
expect 0 "handoff_reports good" python3 scripts/handoff_reports.py $reports/final passaic_mfr \
  $readback_work/reports --whole $reports/whole --window $reports/window
expect 1 "handoff_reports whole run of another layout" python3 scripts/handoff_reports.py $reports/final passaic_mfr \
  $readback_work/other --whole $reports/whole --whole $reports/other --window $reports/window
expect 1 "handoff_reports window run given as the whole run" python3 scripts/handoff_reports.py $reports/final passaic_mfr \
  $readback_work/partial --whole $reports/window --window $reports/window
rm -rf "$readback_work"

# bench checks that force registers inside the RTL
probes_build=$(mktemp -d)
expect 1 "bench probes with the SRAM wrapper's test_mode gating removed" \
  env PROBES_BUILD=$probes_build sh tb/probes.sh --patch $cases/bench_sram_ungated.patch
expect 1 "bench probes with the TAP's request loaded on the rising edge" \
  env PROBES_BUILD=$probes_build sh tb/probes.sh --patch $cases/bench_tap_posedge.patch
rm -rf "$probes_build"

# the testbench's MBIST status checks on two faulty copies of the TAP
expect 0 "mbist status checks fail on both faulty copies" sh $cases/mbist_bad.sh
expect 0 "bench stops where its memory table and the package disagree" sh $cases/bench_org_bad.sh

# power split of a power check
split="python3 scripts/power_split.py $cases/power_split.json"
expect 0 "power_split good" $split $cases/power_split_good.tsv
expect 2 "power_split power table cut inside a line" $split $cases/power_split_truncated.tsv
expect 1 "power_split power table short of the report's total" $split $cases/power_split_short.tsv
expect 2 "power_split report without clock_power_mw" python3 scripts/power_split.py $cases/power_split_no_figure.json $cases/power_split_good.tsv

# the gate activity test with the collar gate of bank 3 held open
expect 1 "gate_activity with a collar gate held open" \
  tests/gate_activity/run.sh --work build/tests/gate_activity/bad --bad open=u_engine.gen_bank[3].u_bank.u_sram.u_collar_gate rtl
expect 1 "collar_reset with the reset of bank 2's bist_fail lost" tests/collar_reset/run.sh --work build/tests/collar_reset/bad --bad lost-reset rtl
# release 1.4's MBIST controller, whose pass bits a core reset clears before the TAP's copy
status_old=$(mktemp -d)
mkdir -p "$status_old/rtl"
cp rtl/*.sv "$status_old/rtl/"
(cd "$status_old" && patch -s -p0 < "$OLDPWD/$cases/mbist_pass_reset.patch")
expect 1 "status_reset with the pass bits cleared by the core reset" \
  tests/status_reset/run.sh --work build/tests/status_reset/release --rtl "$status_old/rtl" rtl
rm -rf "$status_old"

# the bench's resets of the TAP by TMS, on the RTL and on a TAP without the capture flag
expect 0 "bench TAP resets by TMS fail without the capture flag" sh $cases/tap_walk_bad.sh

# the bench's core resets at the Update-DR of a write of 1, on the RTL and on a TAP
# that clears the result copy from the update term
expect 0 "bench resets after the update edge fail with the copy cleared from the update term" sh $cases/update_reset_bad.sh

# worst paths from sign-off's timing reports
expect 1 "worst_paths without timing reports" python3 scripts/worst_paths.py $cases

# SRAM read paths and cell area of a trial netlist
expect 0 "read_paths good" python3 scripts/read_paths.py $cases/read_paths_good.rpt
expect 1 "read_paths slack that is not a number" python3 scripts/read_paths.py $cases/read_paths_garbled.rpt
expect 1 "read_paths snapshot paths missing" python3 scripts/read_paths.py $cases/read_paths_missing.rpt
expect 1 "cell_area netlist of no kit cell" python3 scripts/cell_area.py $cases/cell_area_foreign.v

rm -f "$log"
if [ "$wrong" -ne 0 ]; then
  echo "$wrong cases gave the wrong exit code"
  exit 1
fi
echo "every bad input was rejected"
