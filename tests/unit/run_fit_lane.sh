#!/usr/bin/env bash
# Usage: tests/unit/run_fit_lane.sh [SEED]
# FIT_SIM_CMD, when set, is called as CMD TOP PARAM_COPIES FILE_LIST VECTORS for
# each four-state run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FIT_BUILD:-$root/build/fit/unit}
jobs=${FIT_JOBS:-2}
seed=${1:-}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sources=(
  "$root"/rtl/fwc_clock_gate.sv
  "$root"/rtl/fwc_fit_table.sv
  "$root"/rtl/fwc_fit_round.sv
  "$root"/rtl/fwc_fit_divider.sv
  "$root"/rtl/fwc_fit_multiplier.sv
  "$root"/rtl/fwc_fit_solver.sv
  "$root"/rtl/fwc_fit_pipe.sv
  "$root"/rtl/fwc_fit_lane.sv
  "$root"/tests/unit/fit_lane_tb.sv
)

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL $1"
}

# run NAME LOG COMMAND...: passes only on exit 0 with BENCH PASS as the bench's last line
run() {
  local name=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    pass "$name"
  else
    fail "$name (exit $code, see $log)"
    grep -m 10 "ERROR\|%Error" "$log"
  fi
}

mkdir -p "$build/vectors"
printf '%s\n' "${sources[@]}" > "$build/fit_lane.f"

# VECTORS AGAINST THE MODEL
if python3 "$root/model/gen_fit_vectors.py" --out "$build/vectors" > "$build/vectors.log" 2>&1 \
   && diff -q "$build/vectors/fit_random.hex" "$root/tests/cases/fit_random.hex" > /dev/null \
   && diff -q "$build/vectors/fit_degenerate.hex" "$root/tests/cases/fit_degenerate.hex" > /dev/null \
   && diff -q "$build/vectors/fit_extreme.hex" "$root/tests/cases/fit_extreme.hex" > /dev/null; then
  pass "committed vectors match the model"
else
  fail "committed vectors differ from the model (see $build/vectors)"
fi

cases=("$root"/tests/cases/fit_*.hex)
if [ ! -e "${cases[0]}" ]; then
  fail "no tests/cases/fit_*.hex"
  cases=()
fi
if [ -n "$seed" ]; then
  mkdir -p "$build/seed$seed"
  if python3 "$root/model/gen_fit_vectors.py" --out "$build/seed$seed" --seed "$seed" \
       --random 200 > "$build/seed$seed.log" 2>&1; then
    cases+=("$build/seed$seed/fit_random.hex")
  else
    fail "vectors for seed $seed (see $build/seed$seed.log)"
  fi
fi

# VERILATOR
for copies in 1 2; do
  model=$build/copies$copies
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --timescale 1ns/1ps -GPARAM_COPIES=$copies --top-module fit_lane_tb \
       -Mdir "$model" -j "$jobs" -v "$kit/sg13g2_udp.v" -v "$kit/sg13g2_stdcell.v" \
       "${sources[@]}" > "$build/build_copies$copies.log" 2>&1; then
    fail "build with PARAM_COPIES=$copies (see $build/build_copies$copies.log)"
    continue
  fi
  for vectors in "${cases[@]}"; do
    name=$(basename "$(dirname "$vectors")")/$(basename "$vectors" .hex)
    run "$name, PARAM_COPIES=$copies" "$build/${name//\//_}_copies$copies.log" \
        "$model/Vfit_lane_tb" +verilator+quiet +vectors="$vectors"
  done
done

# FOUR-STATE SIMULATOR
if [ -n "${FIT_SIM_CMD:-}" ]; then
  for copies in 1 2; do
    for vectors in "${cases[@]}"; do
      name=$(basename "$(dirname "$vectors")")/$(basename "$vectors" .hex)
      run "$name, PARAM_COPIES=$copies, four-state" \
          "$build/${name//\//_}_copies${copies}_four_state.log" \
          $FIT_SIM_CMD fit_lane_tb "$copies" "$build/fit_lane.f" "$vectors"
    done
  done
else
  echo "NOT RUN four-state simulator: FIT_SIM_CMD is not set"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
