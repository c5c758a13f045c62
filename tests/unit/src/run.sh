#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/src
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -Mdir "$out" \
  --top-module imd_src_tb "$root/tests/unit/src/imd_src_tb.sv" "$root/rtl/imd_src.sv" "$root/rtl/imd_sram_64x64.sv" \
  "$root/rtl/imd_clock_gate.sv" "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log"
"$out/Vimd_src_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
