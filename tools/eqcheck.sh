#!/usr/bin/env bash
# usage: tools/eqcheck.sh NETLIST STAGES WORK SOURCES...
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
shift 3
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done

platform=$(realpath "$FLOW_HOME/platforms/ihp-sg13g2")
sram=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
for macro in 256x64 256x32 64x64; do
    macro_libs+=("$sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

# eqcheck refuses inputs in its own folder and paths through links
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference without the scan outputs, which the RTL ties low
macro_args=()
for library in "${macro_libs[@]}"; do macro_args+=(--lib "$library"); done
gatesyn ref --top gerda_imd --lib "$cells" "${macro_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    --remove-port scan_out "${sources[@]}"

# the netlist copy loses the same port
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(';', text.index('module gerda_imd'))
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:head_end])
body = re.sub(r'^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text[head_end:], flags=re.M)
open(sys.argv[2], 'w').write(head + body)
EOF

libraries=$(printf "'%s', " "$cells" "${macro_libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gerda_imd'
verilog_design2_top: 'gerda_imd'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 2400
EOF

cd "$work"
eqcheck --config job.yaml
