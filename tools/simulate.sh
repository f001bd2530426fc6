#!/usr/bin/env bash
# ==============================================================================
# simulate.sh: four-state simulation run for the project scripts
# ==============================================================================
# tools/simulate.sh [--cells] [--timeout SECONDS] TOP LOG FILE...
# --cells adds the kit's cell and SRAM models (512x32 and 1024x32), with
# specify blocks off.
set -euo pipefail

cells=0
timeout_s=600
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --cells)   cells=1; shift ;;
        --timeout) timeout_s=$2; shift 2 ;;
        *)         echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [[ $# -lt 3 ]]; then
    echo "usage: tools/simulate.sh [--cells] [--timeout SECONDS] TOP LOG FILE..." >&2
    exit 2
fi
top=$1
log=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=()
if [[ $cells == 1 ]]; then
    models=(-nospecify
            -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
            -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v")
fi

# One simulation thread and a fixed seed, so that runs repeat exactly
status=0
timeout "$timeout_s" poppy sim --top "$top" --threads 1 --build-threads 2 --seed 1 \
    --timescale 1ns/1ps "${models[@]}" "$@" > "$log" 2>&1 || status=$?
if [[ $status == 124 ]]; then
    echo "simulate.sh: no result within $timeout_s s" >> "$log"
fi
exit $status
