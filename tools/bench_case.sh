#!/usr/bin/env bash
# usage: tools/bench_case.sh WORK CASE SOURCES...
set -euo pipefail

work=$1
case_name=$2
shift 2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# four-state run of one model case through the top-level testbench
poppy sim --timescale 1ns/1ps -nospecify "$@" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    --top gerda_imd_tb +test=model +case="$case_name" +period_ns=7.25 2>&1 | tee "$work/run.log"
tail -n 5 "$work/run.log" | grep -q "^BENCH PASS"
