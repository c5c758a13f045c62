#!/usr/bin/env bash
# usage: tools/eqcheck.sh NETLIST SYNTH_DIR WORK SOURCES...
set -euo pipefail

netlist=$(realpath "$1")
synth=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
shift 3
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done
threads=${EQUIVALENCE_THREADS:-4}
source_budget=${EQUIVALENCE_BUDGET:-1500}

platform=$(realpath "$FLOW_HOME/platforms/ihp-sg13g2")
sram=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
for macro in 256x64 256x32 64x64; do
    macro_libs+=("$sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
libraries=$(printf "'%s', " "$cells" "${macro_libs[@]}")

# eqcheck refuses inputs in its own folder and paths through links
rm -rf "$work/layout" "$work/source"
mkdir -p "$work/layout/in" "$work/source/in"
cp -r "$synth/stages" "$work/source/in/stages"

# netlist copies without the scan outputs, which the RTL ties low
strip_scan_out() {
    python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(';', text.index('module gerda_imd'))
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:head_end])
body = re.sub(r'^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text[head_end:], flags=re.M)
open(sys.argv[2], 'w').write(head + body)
EOF
}
strip_scan_out "$netlist" "$work/layout/in/net.v"
strip_scan_out "$synth/gerda_imd.v" "$work/layout/in/synth.v"
cp "$work/layout/in/synth.v" "$work/source/in/net.v"

# reference without the same port
macro_args=()
for library in "${macro_libs[@]}"; do macro_args+=(--lib "$library"); done
gatesyn ref --top gerda_imd --lib "$cells" "${macro_args[@]}" -o "$work/source/in/ref.v" \
    --findings "$work/source/in/ref.findings" --remove-port scan_out "${sources[@]}"

# synthesis netlist against the placed one, register by register
cat > "$work/layout/job.yaml" <<EOF
input_paths: ['in/synth.v', 'in/net.v']
verilog_design1_top: 'gerda_imd'
verilog_design2_top: 'gerda_imd'
liberty_files: [${libraries%, }]
registers: paired
golden_x: free
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 600
EOF

# source against the synthesis netlist, from reset, guided by the stages
# x in the source (reads past the end of an array) may take any value in the netlist
cat > "$work/source/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gerda_imd'
verilog_design2_top: 'gerda_imd'
liberty_files: [${libraries%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
reset: {core_rst_n: 0, hresetn: 0}
reset_cycles: 4
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $source_budget
EOF

# the quick layout step goes first, and only exit 0 passes
for step in layout source; do
    status=0
    (cd "$work/$step" && eqcheck --config job.yaml) || status=$?
    if ((status != 0)); then
        echo "equivalence: $step step failed with exit $status, see $work/$step/eqcheck.log"
        exit "$status"
    fi
    echo "equivalence: $step step passed"
done
