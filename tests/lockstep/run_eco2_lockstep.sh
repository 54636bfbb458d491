#!/usr/bin/env bash
# Runs the ECO 2 lockstep bench of the RTL in ECO_RTL_FILES against release 2.1, on every
# vector set in CASES (tests/cases by default, with the package TB_PKG) with SEEDS_PER_SET seeds each, JOBS runs at a time, and fails
# unless every run ends with LOCKSTEP PASS.
#   tests/lockstep/run_eco2_lockstep.sh [SET ...]
# A relative entry of the source list is taken from the folder above the list's own, so
# build/eco2/src/rtl/files.f names build/eco2/src/rtl/... LOCKSTEP_SIM, from the tool make
# include, is the simulator command; it gets the source list with -f, the top with --top
# and the plusargs.
set -u
cd "$(dirname "$0")/../.."

ECO_RTL_FILES=${ECO_RTL_FILES:-rtl/files.f}
BUILD=${BUILD:-build/eco2_lockstep}
SEED=${SEED:-1}
SEEDS_PER_SET=${SEEDS_PER_SET:-6}
JOBS=${JOBS:-4}
NEAR_FLOOR=${NEAR_FLOOR:-1}
CASES=${CASES:-tests/cases}
TB_PKG=${TB_PKG:-tb/fwc_tb_pkg.sv}
MIN_FLAT=${MIN_FLAT:-1}
MODELS="$PDK_ROOT/ihp-sg13g2/libs.ref"
SETS=("$@")
if [ ${#SETS[@]} -eq 0 ]; then
  for count in "$CASES"/*.count.hex; do
    SETS+=("$(basename "$count" .count.hex)")
  done
fi
total=$((${#SETS[@]} * SEEDS_PER_SET))

mkdir -p "$BUILD"
rm -f "$BUILD"/*.log "$BUILD"/*.line

if [ -z "${LOCKSTEP_SIM:-}" ]; then
  echo "LOCKSTEP_SIM is not set, so the lockstep bench can't start"
  echo "0 passed, $total failed"
  exit 1
fi
if [ ! -f "$ECO_RTL_FILES" ]; then
  echo "$ECO_RTL_FILES is missing"
  echo "0 passed, $total failed"
  exit 1
fi

# RELEASE COPY
if ! python3 tests/lockstep/make_release.py 2.1 --check; then
  echo "0 passed, $total failed"
  exit 1
fi

# SOURCE LIST
FILES="$BUILD/lockstep.f"
root=$(dirname "$(dirname "$ECO_RTL_FILES")")
missing=0
{
  while read -r entry; do
    case "$entry" in
      ''|\#*|//*) continue ;;
      /*) path=$entry ;;
      *) path=$root/$entry ;;
    esac
    if [ ! -f "$path" ]; then
      echo "$ECO_RTL_FILES names $entry, which is not at $path" >&2
      missing=1
    fi
    echo "$path"
  done < "$ECO_RTL_FILES"
  cat tests/lockstep/release21/files.f
  echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$TB_PKG"
  echo "tests/lockstep/eco2_lockstep_tb.sv"
} > "$FILES"
if [ $missing -ne 0 ] || ! grep -q . "$FILES"; then
  echo "0 passed, $total failed"
  exit 1
fi

# RUNS
# With NEAR_FLOOR=1 every run rewrites the noise heads of some shots to below and to the
# floor, and with 2 to the floor only. A run must see at least MIN_FLAT shots below the
# floor, and passes only on exit 0 with LOCKSTEP PASS as its last line and no failure
# before it.
run_one() {
  local set_name=$1 seed=$2
  local log="$BUILD/${set_name}_$seed.log"
  local start=$SECONDS status last reason
  # shellcheck disable=SC2086
  timeout 600 $LOCKSTEP_SIM -f "$FILES" --top eco2_lockstep_tb "+set=$set_name" "+seed=$seed" \
      "+near_floor=$NEAR_FLOOR" "+min_flat=$MIN_FLAT" > "$log" 2>&1
  status=$?
  last=$(grep -E '^(LOCKSTEP|RESULT)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$last" == "LOCKSTEP PASS"* ]] && ! grep -q 'LOCKSTEP FAIL' "$log"; then
    printf '%-11s seed %-3s PASS %5s s  %s\n' "$set_name" "$seed" $((SECONDS - start)) \
      "$(grep -m 1 '^RESULT flat_played' "$log" | cut -d ' ' -f 2-)"
  else
    reason=$(grep -m 1 'LOCKSTEP FAIL' "$log")
    [ -z "$reason" ] && reason="no verdict, exit $status, see $log"
    printf '%-11s seed %-3s FAIL %5s s  %s\n' "$set_name" "$seed" $((SECONDS - start)) "$reason"
  fi > "$BUILD/${set_name}_$seed.line"
}

start_all=$SECONDS
runs=0
for set_name in "${SETS[@]}"; do
  for ((offset = 0; offset < SEEDS_PER_SET; offset++)); do
    seed=$((SEED + runs))
    runs=$((runs + 1))
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
    run_one "$set_name" "$seed" &
  done
done
wait

passed=0
failed=0
runs=0
for set_name in "${SETS[@]}"; do
  for ((offset = 0; offset < SEEDS_PER_SET; offset++)); do
    seed=$((SEED + runs))
    runs=$((runs + 1))
    line="$BUILD/${set_name}_$seed.line"
    if [ -f "$line" ]; then
      cat "$line"
      if grep -q '^[a-z0-9_]* *seed [0-9]* *PASS ' "$line"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    else
      printf '%-11s seed %-3s FAIL no result\n' "$set_name" "$seed"
      failed=$((failed + 1))
    fi
  done
done

echo "eco2 lockstep: $runs runs took $((SECONDS - start_all)) s, $JOBS at a time, logs in $BUILD"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
