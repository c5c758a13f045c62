#!/usr/bin/env bash
# usage: tools/scan_sim.sh WORK NETLIST
set -euo pipefail

work=$(realpath "$1")
netlist=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -f "$work/samples.txt"

# four-state run from unknown flops, without timing
poppy sim --threads 1 --timescale 1ns/1ps -nospecify -I "$work" scripts/scan_shift_tb.sv "$netlist" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    --top scan_shift_tb +stimulus="$work/stimulus.txt" +samples="$work/samples.txt" 2>&1 | tee "$work/simulation.log"
