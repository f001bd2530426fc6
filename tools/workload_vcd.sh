#!/usr/bin/env bash
# ==============================================================================
# workload_vcd.sh: value dump of the bench's workload run
# ==============================================================================
# tools/workload_vcd.sh VCD LOG FILE...
# The bench runs its workload test on the sources with the kit's clock-gate
# and SRAM models, and poppy dumps the design. Synthesis reads the ports of
# the device under test from it.
set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: tools/workload_vcd.sh VCD LOG FILE..." >&2
    exit 2
fi
vcd=$1
log=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -f "$vcd"
timeout 900 poppy sim --top spr_tb --threads 2 --build-threads 2 --seed 1 -nospecify \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    +test=workload -vcd "$vcd" "$@" > "$log" 2>&1 \
    || { tail -20 "$log"; exit 1; }
grep -q '^BENCH PASS' "$log" || { tail -20 "$log"; echo "workload_vcd.sh: the workload run did not pass" >&2; exit 1; }
[[ -s $vcd ]] || { echo "workload_vcd.sh: no dump written" >&2; exit 1; }
