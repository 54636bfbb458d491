#!/usr/bin/env bash
# Arguments pick the simulators (verilator, four-state); both run by default.
# FRONT_SIM_CMD names the command that runs a bench in the four-state simulator,
# called as CMD TOP FILE_LIST SEED [PLUSARG...].
set -u
cd "$(dirname "$0")/../.."

root=$(pwd)
out=build/front/unit
seed=${SEED:-1}
simulators=${*:-verilator four-state}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p $out

cat > $out/files.f <<LIST
+define+FUNCTIONAL
$root/rtl/fwc_front.sv
$root/rtl/fwc_input.sv
$root/rtl/fwc_wave_buffer.sv
$root/rtl/fwc_noise.sv
$root/rtl/fwc_segmenter.sv
$root/rtl/fwc_context.sv
$root/rtl/fwc_clock_gate.sv
$root/rtl/fwc_sram_256x48.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$root/tests/unit/front_tb.sv
LIST

shopt -s nullglob
cases=(tests/cases/*.shots.hex)
if [ ${#cases[@]} -eq 0 ]; then
  echo "NOT RUN vector sets: tests/cases holds no *.shots.hex"
fi

passed=0
failed=0

# verdict NAME LOG: a run passes only when its one verdict line is BENCH PASS
verdict() {
  if [ "$(grep -x 'BENCH PASS\|BENCH FAIL' "$2" 2>/dev/null)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $2)"
    grep -m 10 "ERROR\|watchdog\|%Error\|not run" "$2"
  fi
}

# each TOP NAME COMMAND...: the bench TOP with its built-in shots, then one run
# for each vector set with one fit lane
each() {
  local top=$1 name=$2
  shift 2
  "$@" $top +seed=$seed > $out/${name}_$top.log 2>&1
  verdict "$name $top, built-in shots" $out/${name}_$top.log
  [ $top = front_tb ] || return 0
  for shots in "${cases[@]}"; do
    local set
    set=$(basename $shots .shots.hex)
    "$@" $top +seed=$seed +case=${shots%.shots.hex} > $out/${name}_$set.log 2>&1
    verdict "$name vector set $set" $out/${name}_$set.log
  done
}

verilator_run() {
  $out/verilator_$1/V$1 +verilator+quiet "${@:2}"
}

four_state_run() {
  if [ -z "${FRONT_SIM_CMD:-}" ]; then
    echo "four-state simulator not run: FRONT_SIM_CMD is not set"
    return 1
  fi
  $FRONT_SIM_CMD $1 $out/files.f $seed "${@:2}"
}

for simulator in $simulators; do
  for top in front_tb front_tb_two_lanes; do
    case $simulator in
    verilator)
      if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
           --timescale 1ns/1ps --top-module $top -Mdir $out/verilator_$top -f $out/files.f \
           > $out/verilator_build_$top.log 2>&1; then
        each $top verilator verilator_run
      else
        failed=$((failed + 1))
        echo "FAIL verilator build of $top (see $out/verilator_build_$top.log)"
      fi
      ;;
    four-state)
      each $top four-state four_state_run
      ;;
    *)
      failed=$((failed + 1))
      echo "FAIL unknown simulator $simulator"
      ;;
    esac
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
