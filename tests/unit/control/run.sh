#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/control
here=tests/unit/control
mkdir -p "$out"
cd "$root"

passed=0
failed=0

run() {
  local name=$1
  local top=$2
  shift 2
  local sources=()
  local options=()
  local plusargs=()
  for word in "$@"; do
    case $word in
      -G*) options+=("$word") ;;
      +*) plusargs+=("$word") ;;
      *) sources+=("$word") ;;
    esac
  done
  if ! verilator --binary --timing -Wall -Wno-fatal -j 2 --top-module "$top" "${options[@]}" \
      -Mdir "$out/$name" -o bench "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/$name/bench" "${plusargs[@]}" > "$out/$name.log" 2>&1
  if grep -q "^TEST PASS" "$out/$name.log"; then
    echo "$name: $(grep -m1 -v '^TEST\|^-' "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

pred="rtl/imd_pred.sv rtl/imd_pred_pixel.sv"
ctrl="rtl/imd_ctrl.sv $pred $here/imd_pred_reference.sv $here/imd_ctrl_tb.sv"

run pred imd_pred_tb $pred $here/imd_pred_reference.sv $here/imd_pred_tb.sv

if python3 $here/pred_vectors.py --out "$out/vectors" --count 300 > "$out/vectors.log" 2>&1; then
  run pred_model imd_pred_model_tb $pred $here/imd_pred_model_tb.sv "+vectors=$out/vectors"
else
  echo "pred_model: vector generation failed, see $out/vectors.log"
  failed=$((failed + 1))
fi

for lanes in 3 4 5; do
  run "ctrl_lanes$lanes" imd_ctrl_tb $ctrl -GCOEF_LANES=$lanes +records=24
  "$out/ctrl_lanes$lanes/bench" +full_lists +no_link_stalls > "$out/ctrl_lanes${lanes}_full.log" 2>&1
  if grep -q "^TEST PASS" "$out/ctrl_lanes${lanes}_full.log"; then
    echo "ctrl_lanes${lanes}_full: $(grep -m1 -v '^TEST\|^-' "$out/ctrl_lanes${lanes}_full.log")"
    passed=$((passed + 1))
  else
    echo "ctrl_lanes${lanes}_full: FAIL, see $out/ctrl_lanes${lanes}_full.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
