#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/ahb}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Mdir "$out" --top-module imd_ahb_tb \
  "$root/tests/unit/ahb/imd_ahb_tb.sv" "$root/rtl/imd_ahb.sv" "$root/rtl/imd_regs.sv" "$root/rtl/imd_sync.sv" \
  "$root/rtl/imd_reset_sync.sv" "$root/rtl/imd_clock_gate.sv" "$lib/sg13g2_udp.v" "$lib/sg13g2_stdcell.v" > "$out/build.log"
"$out/Vimd_ahb_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
