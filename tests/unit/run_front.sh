#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FRONT_BUILD:-$root/build/front/unit}
seed=${1:-1}
jobs=${FRONT_JOBS:-2}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

sources=(
  "$root"/rtl/fwc_front.sv
  "$root"/rtl/fwc_input.sv
  "$root"/rtl/fwc_wave_buffer.sv
  "$root"/rtl/fwc_noise.sv
  "$root"/rtl/fwc_segmenter.sv
  "$root"/rtl/fwc_context.sv
  "$root"/rtl/fwc_clock_gate.sv
  "$root"/rtl/fwc_sram_256x48.sv
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$root"/tests/unit/front_tb.sv
)

passed=0
failed=0

# run NAME LOG COMMAND...: a run passes only when its one verdict is BENCH PASS
run() {
  local name=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && [ "$(grep -x 'BENCH PASS\|BENCH FAIL' "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $code, see $log)"
    grep -m 10 "ERROR\|watchdog\|%Error" "$log"
  fi
}

mkdir -p "$build"
for lanes in 1 2; do
  model=$build/lanes$lanes
  if ! verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -GFIT_LANES=$lanes --top-module front_tb \
       -Mdir "$model" -j "$jobs" "${sources[@]}" > "$build/build_lanes$lanes.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL build with $lanes fit lanes (see $build/build_lanes$lanes.log)"
    continue
  fi
  run "built-in shots, $lanes fit lanes" "$build/builtin_lanes$lanes.log" \
      "$model/Vfront_tb" +verilator+quiet +seed=$seed
  if [ $lanes -eq 1 ]; then
    shopt -s nullglob
    cases=("$root"/tests/cases/*.shots.hex)
    if [ ${#cases[@]} -eq 0 ]; then
      echo "NOT RUN vector sets: tests/cases holds no *.shots.hex"
    fi
    for shots in "${cases[@]}"; do
      name=$(basename "$shots" .shots.hex)
      run "vector set $name" "$build/case_$name.log" \
          "$model/Vfront_tb" +verilator+quiet +seed=$seed +case="${shots%.shots.hex}"
    done
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
