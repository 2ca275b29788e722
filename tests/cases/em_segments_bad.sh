#!/bin/sh
# The segment listing must refuse each bad input with exit 2 and a message, and
# list the good case, so that each refusal comes from its own fault. The good
# case is the em_check case with a clock net, voltages and a power table added.
cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
wrong=0

# good case
sed 's/^END DESIGN/NETS 1 ;\n    - clk_leaf ( u_clock_leaf Y ) + USE CLOCK ;\nEND NETS\nEND DESIGN/' $cases/em_check.def > "$work/good.def"
mkdir -p "$work/run/ir" "$work/run/power"
cp $cases/em_check_good/*.current.csv "$work/run/ir/"
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_clock_leaf,VDD,Metal1,11.4750,4.8000,1.199000\n' \
  > "$work/run/ir/VDD.voltage.csv"
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_clock_leaf,VSS,Metal1,11.4750,6.5400,0.001000\n' \
  > "$work/run/ir/VSS.voltage.csv"
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_clock_leaf\tsg13g2_inv_16\t1.0e-4\t2.0e-5\t1.0e-9\t1.2e-4\n' \
  > "$work/run/power/instances.tsv"

# bad cases, each a copy of the good one with one fault
mkdir -p "$work/no_voltage/ir" "$work/no_voltage/power" "$work/bad_power/ir" "$work/bad_power/power"
cp "$work"/run/ir/*.current.csv "$work/no_voltage/ir/"
cp "$work/run/ir/VDD.voltage.csv" "$work/no_voltage/ir/"
cp "$work/run/power/instances.tsv" "$work/no_voltage/power/"
cp "$work"/run/ir/* "$work/bad_power/ir/"
sed 's/1.2e-4$/lots/' "$work/run/power/instances.tsv" > "$work/bad_power/power/instances.tsv"
mkdir -p "$work/no_current/ir" "$work/no_current/power" "$work/garbled/ir" "$work/garbled/power"
cp $cases/em_check_missing/VDD.current.csv "$work"/run/ir/*.voltage.csv "$work/no_current/ir/"
cp "$work/run/power/instances.tsv" "$work/no_current/power/"
cp $cases/em_check_garbled/*.current.csv "$work"/run/ir/*.voltage.csv "$work/garbled/ir/"
cp "$work/run/power/instances.tsv" "$work/garbled/power/"

expect() {
  want=$1
  name=$2
  shift 2
  python3 scripts/em_segments.py "$@" > "$work/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$want" ]; then
    echo "ok    $name: exit $got, $(tail -1 "$work/out.txt")"
  else
    echo "WRONG $name: exit $got, not $want"
    tail -5 "$work/out.txt"
    wrong=$((wrong + 1))
  fi
}

expect 0 "good case" "$work/good.def" "$work/run/ir" --worst 3
if ! grep -q 'u_clock_leaf .*sg13g2_inv_16 *clock buffer' "$work/out.txt"; then
  echo "WRONG good case: u_clock_leaf is not listed as a clock buffer"
  wrong=$((wrong + 1))
fi
expect 2 "DEF missing" "$work/none.def" "$work/run/ir"
expect 2 "DEF without a NETS section" $cases/em_check.def "$work/run/ir"
expect 2 "IR folder without VSS.current.csv" "$work/good.def" "$work/no_current/ir"
expect 2 "current that is not a number" "$work/good.def" "$work/garbled/ir"
expect 2 "IR folder without VSS.voltage.csv" "$work/good.def" "$work/no_voltage/ir"
expect 2 "power that is not a number" "$work/good.def" "$work/bad_power/ir"
expect 2 "MBIST folder missing" "$work/good.def" "$work/run/ir" --mbist "$work/none"

if [ "$wrong" -ne 0 ]; then
  echo "$wrong em_segments cases gave the wrong result"
  exit 1
fi
echo "em_segments listed the good case and refused every bad input"
