#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
out=${LANE_BUILD:-$root/build/lane/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN"
trellis="$rtl/imd_trellis_lane.sv $rtl/imd_trellis_table.sv $rtl/imd_trellis_flags.sv $rtl/imd_trellis_map8.sv
  $rtl/imd_trellis_suffix.sv $rtl/imd_trellis_min.sv $rtl/imd_trellis_run_end.sv $rtl/imd_ctx_next.sv"
fwd="$rtl/imd_fwd.sv $rtl/imd_fdct4.sv $rtl/imd_fdct8.sv $rtl/imd_quant_scale.sv $rtl/imd_scan_map.sv"
recon="$rtl/imd_recon.sv $rtl/imd_recon_slice.sv $rtl/imd_idct4.sv $rtl/imd_idct8.sv $rtl/imd_sram_64x64.sv"
gate="$rtl/imd_clock_gate.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
macro="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

bench() {
  "$@" > run.log
  grep -E "^(PASS|FAIL|worst)" run.log
  grep -q "^PASS" run.log
}

mkdir -p "$out/trellis" "$out/fwd" "$out/lane"

cd "$out/trellis"
python3 "$here/check_against_model.py" 1 300
python3 "$here/gen_trellis.py" . 600 0.4 > /dev/null
verilator $flags --top-module tb_trellis_lane -GPOSITIONS=64 -GBLOCKS=600 -Mdir obj64 "$here/tb_trellis_lane.sv" $trellis > build.log
bench ./obj64/Vtb_trellis_lane
verilator $flags --top-module tb_trellis_lane -GPOSITIONS=16 -GBLOCKS=600 -Mdir obj16 "$here/tb_trellis_lane.sv" $trellis >> build.log
bench ./obj16/Vtb_trellis_lane
python3 "$here/gen_trellis.py" . 600 0.4 11 > /dev/null
bench ./obj64/Vtb_trellis_lane

cd "$out/fwd"
python3 "$here/gen_fwd.py" . 300 0.4
verilator $flags --top-module tb_fwd -GCASES=300 -Mdir obj "$here/tb_fwd.sv" $fwd $gate > build.log
bench ./obj/Vtb_fwd

cd "$out/lane"
python3 "$here/gen_lane.py" . 200 0.4 11
verilator $flags --top-module tb_lane -GCASES=200 -Mdir obj "$here/tb_lane.sv" $fwd $trellis $rtl/imd_trellis.sv $rtl/imd_reset_stage.sv $recon $gate $macro > build.log
bench ./obj/Vtb_lane
