#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/sim.sh TOP FILE_LIST [PLUSARGS...]" >&2
    exit 2
fi
top=$1
list=$2
shift 2

# four states, with the cells' timing left out
# SIM_SDF times the netlist instead: the SDF is annotated at the instance
# SIM_SDF_SCOPE, the SRAM models are timed at their pins and negative limits
# act. SIM_TCHK_REPORT receives every timing-check violation, and with
# SIM_TCHK_XGEN=1 a violation also makes the register unknown.
timing=(-nospecify)
if [ -n "${SIM_SDF:-}" ]; then
    timing=(-sdf "${SIM_SDF_SCOPE:+$SIM_SDF_SCOPE=}$SIM_SDF" -sdf_macro RM_IHPSG13_1P_512x32_c2_bm_bist -neg_tchk)
    if [ -n "${SIM_TCHK_REPORT:-}" ]; then
        timing+=(-tchk_report "$SIM_TCHK_REPORT")
    fi
    if [ "${SIM_TCHK_XGEN:-0}" = 1 ]; then
        timing+=(-tchk_xgen)
    fi
fi
exec poppy sim --threads "${SIM_THREADS:-2}" "${timing[@]}" -f "$list" --top "$top" "$@"
