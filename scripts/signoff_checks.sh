#!/usr/bin/env bash
# The project's own checks of the final layout, then the sign-off command on it.
# usage: scripts/signoff_checks.sh BUILD RESULTS THREADS [JOBS [SIGNOFF_ARGUMENTS...]]
# JOBS is the number of checks that the sign-off command runs side by side (default 4: each check that loads the
# layout takes 4 to 20 GB on this block)
# An own check that fails while signoff/pending lists its key is a known miss; any other failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

build=$1
results=$2
threads=$3
jobs=${4:-4}
shift $(($# < 4 ? $# : 4))
final=$build/final
log=$build/signoff_checks.log
: > "$log"
failed=0
missed=()

listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

step() {
    local key=$1
    local name=$2
    shift 2
    echo "== $name" | tee -a "$log"
    if "$@" >> "$log" 2>&1; then
        echo "   passed" | tee -a "$log"
    elif [[ -n $key ]] && listed "$key"; then
        echo "   failed, listed in signoff/pending as $key" | tee -a "$log"
        missed+=("$key")
    else
        echo "   FAILED, see $log" | tee -a "$log"
        failed=$((failed + 1))
    fi
}

for file in "$final/gerda_imd.def" "$final/gerda_imd.v" "$final/gerda_imd.gds" "$results/6_final.odb"; do
    [[ -s $file ]] || { echo "missing $file"; exit 1; }
done

# the sign-off command runs beside the own checks, which load the layout for a few minutes each
taskset -c "$threads" signoff run signoff/gerda_imd.toml -j "$jobs" "$@" -D synth="$build/synth/gerda_imd.v" \
    -D layout="$final/gerda_imd.def" -D gds="$final/gerda_imd.gds" > "$build/signoff_run.log" 2>&1 &
signoff_pid=$!

step "" "scan shift through every chain of the final netlist, one capture cycle" \
    make --no-print-directory scan-sim BUILD="$build" THREADS="$threads" SCAN_NETLIST="$final/gerda_imd.v" \
    SCAN_WORK="$build/scan_final"
step "" "four-state reset sequence: no control output unknown after reset" \
    make --no-print-directory reset-check BUILD="$build" THREADS="$threads"
step "" "clock trees of the final layout: insertion delay, port skew, SRAM offset, leaf fanout" \
    make --no-print-directory check-clock BUILD="$build" THREADS="$threads" CLOCK_DB="$results/6_final.odb" \
    CLOCK_DIR="$build/clock_final"
step "" "floorplan, utilisation and scan targets of the final layout" \
    python3 scripts/check_floorplan.py --def "$final/gerda_imd.def" --config flow/config.mk \
    --netlist "$build/synth/gerda_imd.v"
step "gerda_imd:size" "placed standard cells against the planned 32,000" \
    python3 scripts/cell_count.py --def "$final/gerda_imd.def" --target 32000

echo "own checks: $failed failed, known misses: ${missed[*]:-none}" | tee -a "$log"
wait $signoff_pid
status=$?
cat "$build/signoff_run.log"
((failed == 0)) || exit 1
exit $status
