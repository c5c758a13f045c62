#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/decide/unit
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
cases=${*:-"workload r1 r2 r3 r5 r10"}
lanes=${LANES:-4}
out=$out/lanes$lanes
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir "$out" -j 2 -GL=$lanes \
  --top-module tb_imd_decide "$root/tests/unit/decide/tb_imd_decide.sv" "$root"/rtl/imd_decide*.sv \
  "$root/rtl/imd_sram_256x64.sv" "$root/rtl/imd_sram_256x32.sv" "$root/rtl/imd_sram_64x64.sv" \
  "$root/rtl/imd_clock_gate.sv" "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log"
status=0
for case in $cases; do
  python3 "$root/tests/unit/decide/make_vectors.py" "$case" "$out/$case.txt"
  "$out/Vtb_imd_decide" "+vectors=$out/$case.txt" | tee "$out/$case.log"
  grep -q "^1 passed, 0 failed" "$out/$case.log" || status=1
done
exit $status
