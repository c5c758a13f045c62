#!/usr/bin/env bash
# usage: tools/reset_check.sh WORK SOURCES...
set -euo pipefail

work=$(realpath "$1")
shift
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# four-state run of the RTL from unknown registers
poppy sim --threads 1 --timescale 1ns/1ps -nospecify -I "$work" "$@" scripts/reset_check_tb.sv \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    --top reset_check_tb 2>&1 | tee "$work/simulation.log"
grep -qx "RESET CHECK PASS" "$work/simulation.log"
