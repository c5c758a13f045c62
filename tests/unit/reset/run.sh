#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/reset}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL -Mdir "$out" \
  --top-module gerda_imd_reset_tb tests/unit/reset/gerda_imd_reset_tb.sv $sources \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1
"$out/Vgerda_imd_reset_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
