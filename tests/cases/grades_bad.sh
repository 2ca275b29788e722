#!/bin/sh
# the grade check must fail on a copy whose 125 MHz description runs the bench
# at 8.695 ns and whose func mode gives the constraints 8.695 ns
here=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/signoff"
cp "$here"/design*.json "$work/"
cp "$here"/signoff/*.toml "$work/signoff/"
sed -i 's/"period_ns": 8.0, "target_ns": 8.0/"period_ns": 8.695, "target_ns": 8.695/' "$work/design_125.json"
sed -i '0,/CORE_PERIOD = "8.0"/s//CORE_PERIOD = "8.695"/' "$work/signoff/passaic_mfr_compact_125.toml"
if python3 "$here/scripts/check_grades.py" --root "$work" > "$work/out.txt"; then
  cat "$work/out.txt"
  echo "grade check passed a 125 MHz configuration at 8.695 ns"
  exit 1
fi
if [ "$(grep -c 'the grade is 8.0' "$work/out.txt")" -ne 2 ]; then
  cat "$work/out.txt"
  echo "grade check failed for another reason"
  exit 1
fi
cat "$work/out.txt"
echo "grade check rejected the 125 MHz configuration at 8.695 ns"

