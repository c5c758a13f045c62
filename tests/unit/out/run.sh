#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/out
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -Mdir "$out" \
  --top-module imd_out_tb "$root/tests/unit/out/imd_out_tb.sv" "$root/rtl/imd_out.sv" "$root/rtl/imd_sram_256x32.sv" \
  "$root/rtl/imd_clock_gate.sv" "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log"
"$out/Vimd_out_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
