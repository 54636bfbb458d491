#!/usr/bin/env bash
# Runs the lockstep bench of the RTL in RTL_FILES (rtl/files.f by default) against release
# 2.2, on every vector set with SEEDS_PER_SET seeds each, and fails unless every run ends
# with LOCKSTEP PASS.
#   tests/lockstep/run_lockstep.sh [SET ...]
# LOCKSTEP_SIM, from the tool make include, is the simulator command; it gets the source
# list with -f, the top with --top and the plusargs.
set -u
cd "$(dirname "$0")/../.."

RTL_FILES=${RTL_FILES:-rtl/files.f}
BUILD=${BUILD:-build/lockstep}
SEED=${SEED:-1}
SEEDS_PER_SET=${SEEDS_PER_SET:-6}
MODELS="$PDK_ROOT/ihp-sg13g2/libs.ref"
SETS=("$@")
if [ ${#SETS[@]} -eq 0 ]; then SETS=(workload degenerate segments config clipped flat fits holds); fi
total=$((${#SETS[@]} * SEEDS_PER_SET))

mkdir -p "$BUILD"
rm -f "$BUILD"/*.log

if [ -z "${LOCKSTEP_SIM:-}" ]; then
  echo "LOCKSTEP_SIM is not set, so the lockstep bench can't start"
  echo "0 passed, $total failed"
  exit 1
fi
if [ ! -f "$RTL_FILES" ]; then
  echo "$RTL_FILES is missing"
  echo "0 passed, $total failed"
  exit 1
fi

# RELEASE COPY
if ! python3 tests/lockstep/make_release.py 2.2 --check; then
  echo "0 passed, $total failed"
  exit 1
fi

# SOURCE LIST
FILES="$BUILD/lockstep.f"
{
  grep -v '^\s*\(#\|//\|$\)' "$RTL_FILES"
  cat tests/lockstep/release22/files.f
  echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "tb/fwc_tb_pkg.sv"
  echo "tests/lockstep/lockstep_tb.sv"
} > "$FILES"

# RUNS
# A run passes only on exit 0 with LOCKSTEP PASS as its last line and no failure before it.
passed=0
failed=0
start_all=$SECONDS
runs=0
for set_name in "${SETS[@]}"; do
  for ((offset = 0; offset < SEEDS_PER_SET; offset++)); do
    seed=$((SEED + runs))
    runs=$((runs + 1))
    log="$BUILD/${set_name}_$seed.log"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout 900 $LOCKSTEP_SIM -f "$FILES" --top lockstep_tb "+set=$set_name" "+seed=$seed" > "$log" 2>&1
    status=$?
    last=$(grep -E '^(LOCKSTEP|RESULT)' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [[ "$last" == "LOCKSTEP PASS"* ]] && ! grep -q 'LOCKSTEP FAIL' "$log"; then
      passed=$((passed + 1))
      printf '%-11s seed %-3s PASS %5s s  %s\n' "$set_name" "$seed" $((SECONDS - start)) \
        "$(grep -m 1 '^RESULT' "$log" | cut -d ' ' -f 3-)"
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 'LOCKSTEP FAIL' "$log")
      [ -z "$reason" ] && reason="no verdict, exit $status, see $log"
      printf '%-11s seed %-3s FAIL %5s s  %s\n' "$set_name" "$seed" $((SECONDS - start)) "$reason"
    fi
  done
done

echo "lockstep: $runs runs took $((SECONDS - start_all)) s, logs in $BUILD"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
