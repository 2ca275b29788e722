#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LANES_BUILD:-$root/build/lanes}
period=8.695
status=0

# the organization's bench define, from the design description of a tree
organization() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["BENCH_ORGANIZATION"])' "$1/design.json"
}

# the deep-bank copy of the sources, written again when a file it comes from is newer
deep_tree() {
  deep=$root/build/passaic_mfr_deep/src
  if [ ! -f "$deep/design.json" ] || [ -n "$(find "$root/rtl" "$root/deep" "$root/design.json" -newer "$deep/design.json" 2>/dev/null | head -n 1)" ]; then
    (cd "$root" && make --no-print-directory LAYOUT=deep sources) > "$build/deep_sources.log" 2>&1 || return 1
  fi
  echo "$deep"
}

# lanes L of the tree's RTL, built with the bench of this tree; the legal counts run,
# and a count its organization does not allow must stop the build at elaboration
lane_count() {
  tree=$1
  name=$2
  lanes=$3
  legal=$4
  define=$(organization "$tree") || { echo "${name}lanes $lanes: no BENCH_ORGANIZATION in $tree/design.json"; status=1; return; }
  work=$build/$(echo "$name" | tr ' ' _)lanes_$lanes
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$tree"/rtl/*.sv "$work/rtl/"
  sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$work/rtl/mfr_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$work/rtl/mfr_pkg.sv"; then
    echo "${name}lanes $lanes: LANES not found in $tree/rtl/mfr_pkg.sv"
    exit 1
  fi

  # verilator ignores the kit model's specify block, which drives its internal clock,
  # so the clock gate is replaced by a latch model of the same cell
  cat > "$work/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
  grep -v '^-v ' "$root/tb/files.f" | sed "s|^rtl/|$work/rtl/|; s|^tb/|$root/tb/|" > "$work/files.f"
  echo "$work/sg13g2_slgcp_1.v" >> "$work/files.f"

  # elaboration-time $error and $fatal are only warnings without -Werror-USERERROR and -Werror-USERFATAL
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR -Werror-USERFATAL -j 2 \
    -DBENCH_ORGANIZATION="$define" --top-module tb_passaic_mfr -f "$work/files.f" -Mdir "$work/obj" > "$work/build.log" 2>&1
  built=$?
  if [ "$legal" = no ]; then
    message=$(grep -m 1 'legal lane counts' "$work/build.log" | sed 's/^.*mfr_engine: /mfr_engine: /')
    if [ $built -ne 0 ] && [ -n "$message" ]; then
      echo "${name}lanes $lanes: rejected at elaboration as it must be: $message"
    elif [ $built -eq 0 ]; then
      echo "${name}lanes $lanes: FAIL, built although the organization does not allow it, see $work/build.log"
      status=1
    else
      echo "${name}lanes $lanes: FAIL, the build failed without the engine's lane count message, see $work/build.log"
      status=1
    fi
    return
  fi
  if [ $built -ne 0 ]; then
    echo "${name}lanes $lanes: build failed, see $work/build.log"
    status=1
    return
  fi

  for run in "+test=cases" "+test=workload +snapshots=20"; do
    run_name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    (cd "$root" && "$work/obj/Vtb_passaic_mfr" $run +period_ns=$period) > "$work/$run_name.log" 2>&1
    verdict=$(grep -v '^- ' "$work/$run_name.log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$work/$run_name.log"; then
      echo "${name}lanes $lanes $run_name: pass $(grep '^FIGURE' "$work/$run_name.log" | tr '\n' ' ')"
    else
      echo "${name}lanes $lanes $run_name: FAIL, see $work/$run_name.log"
      status=1
    fi
  done
}

# lanes of each organization: released 4 and 8 run, deep 4 runs and 8 is rejected
lane_counts() {
  case $(organization "$1") in
    0)
      lane_count "$1" "$2" 4 yes
      lane_count "$1" "$2" 8 yes
      ;;
    1)
      lane_count "$1" "$2" 4 yes
      lane_count "$1" "$2" 8 no
      ;;
    *)
      echo "${2}lanes: no organization 0 or 1 in $1/design.json"
      status=1
      ;;
  esac
}

mkdir -p "$build"
lane_counts "$root" ""

# from the repository, the deep-bank copy too
if [ -d "$root/deep" ]; then
  if deep=$(deep_tree); then
    lane_counts "$deep" "deep "
  else
    echo "deep lanes: make LAYOUT=deep sources failed, see $build/deep_sources.log"
    status=1
  fi
fi

exit $status
