#!/usr/bin/env bash
# Builds the top-level testbench once and runs each of its runs.
#   tests/bench/run_bench.sh [verilator|four-state|both] [RUN ...]
# A RUN is a plusargs entry such as "+test=stall"; without one, every entry below runs.
# LANES=2 builds against a copy of the RTL whose top defaults to two fit lanes, BUILD sets the folder.
# LISTED_MISSES names runs (as printed, such as test=stream) that are known to fail: they
# must still fail, and count apart.
# The four-state runs take their simulator command from FOUR_STATE_SIM, which the tool
# make include defines; it gets the source list with -f, the top with --top and the plusargs.
set -u
cd "$(dirname "$0")/../.."

SIMULATOR=${1:-verilator}
shift || true
PERIOD_NS=${PERIOD_NS:-7.143}
THREADS=${THREADS:-2}
BUILD=${BUILD:-build/bench}
MODELS="$PDK_ROOT/ihp-sg13g2/libs.ref"
RTL_FILES=${RTL_FILES:-rtl/files.f}
LANES=${LANES:-1}
LISTED_MISSES=${LISTED_MISSES:-}

RUNS=(
  "+test=workload"
  "+test=stream"
  "+test=axil"
  "+test=degenerate"
  "+test=segments"
  "+test=config"
  "+test=counters"
  "+test=reset_core"
  "+test=reset_cfg"
  "+test=reset_both"
  "+test=stall"
  "+test=mixed +seed=2"
)
if [ $# -gt 0 ]; then RUNS=("$@"); fi

mkdir -p "$BUILD"
if [ ! -f "$RTL_FILES" ]; then
  echo "$RTL_FILES is missing"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# TWO FIT LANES
# The bench can't override parameters, so the lanes come from an edited copy of the RTL,
# and +fit_lanes tells the scoreboard how short a shot's fit may be.
LANE_ARGS=""
case "$LANES" in
  1) ;;
  2)
    COPY="$BUILD/two_lanes"
    rm -rf "$COPY"
    mkdir -p "$COPY/rtl"
    COPY_FILES="$COPY/files.f"
    : > "$COPY_FILES"
    for source in $(grep -v '^\s*\(#\|//\|$\)' "$RTL_FILES"); do
      cp "$source" "$COPY/rtl/"
      echo "$COPY/rtl/$(basename "$source")" >> "$COPY_FILES"
    done
    sed -i -E 's/^(\s*parameter\s+int\s+FIT_LANES\s*=\s*)1\s*,/\12,/' "$COPY/rtl/kampala_fwc.sv"
    if [ "$(grep -c -E '^\s*parameter\s+int\s+FIT_LANES\s*=\s*2\s*,' "$COPY/rtl/kampala_fwc.sv")" != 1 ]; then
      echo "the FIT_LANES default of kampala_fwc could not be set to 2"
      echo "0 passed, ${#RUNS[@]} failed"
      exit 1
    fi
    RTL_FILES="$COPY_FILES"
    BUILD="$COPY"
    LANE_ARGS="+fit_lanes=2"
    ;;
  *)
    echo "LANES must be 1 or 2, not $LANES"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
    ;;
esac

# SOURCE LIST
FILES="$BUILD/bench.f"
{
  grep -v '^\s*\(#\|//\|$\)' "$RTL_FILES"
  grep -q 'RM_IHPSG13_1P_core_behavioral_bm_bist' "$RTL_FILES" || {
    echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  }
  grep -q 'sg13g2_stdcell.v' "$RTL_FILES" || {
    echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  }
  echo "tb/fwc_tb_pkg.sv"
  echo "tb/kampala_fwc_tb.sv"
} > "$FILES"

PASSED=0
FAILED=0
MISSED=0

# Judges one run from its log: the last line must be BENCH PASS with no failure before it
judge() {
  local name=$1 log=$2 seconds=$3 status=$4
  local last
  # Verilator's closing report lines start with "- "
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  local passes=0
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -i -e 'BENCH FAIL' -e '%Error' -e '^ERROR:' -e 'assertion failed' "$log"; then
    passes=1
  fi
  # A listed miss must still fail, so that the list stays true.
  if [[ " $LISTED_MISSES " == *" $name "* ]]; then
    if [ $passes -eq 1 ]; then
      FAILED=$((FAILED + 1))
      printf '%-10s %-28s FAIL %6ss  (listed miss now passes, take it off the list)\n' "$SIM" "$name" "$seconds"
    else
      MISSED=$((MISSED + 1))
      printf '%-10s %-28s MISS %6ss  (listed: %s)\n' "$SIM" "$name" "$seconds" "$(grep -m 1 -e ERROR -e '%Error' "$log" | cut -c 1-120)"
    fi
  elif [ $passes -eq 1 ]; then
    PASSED=$((PASSED + 1))
    printf '%-10s %-28s PASS %6ss\n' "$SIM" "$name" "$seconds"
  else
    FAILED=$((FAILED + 1))
    printf '%-10s %-28s FAIL %6ss  (%s)\n' "$SIM" "$name" "$seconds" "$(grep -m 1 -e ERROR -e '%Error' "$log" | cut -c 1-150)"
  fi
}

run_verilator() {
  SIM=verilator
  local dir="$BUILD/verilator"
  mkdir -p "$dir"
  # With the default X assignment, the write of word10_edge in the bench became C++ that
  # does not compile. Unique X values, as sign-off's bench build uses, compile.
  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --x-assign unique --x-initial unique --top-module kampala_fwc_tb -Mdir "$dir" -o bench -f "$FILES" > "$BUILD/verilator_build.log" 2>&1; then
    echo "verilator build failed, see $BUILD/verilator_build.log"
    FAILED=$((FAILED + ${#RUNS[@]}))
    return
  fi
  local total_start=$SECONDS
  for entry in "${RUNS[@]}"; do
    local name log start status
    name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
    log="$BUILD/verilator_${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$dir/bench" $entry $LANE_ARGS "+period_ns=$PERIOD_NS" > "$log" 2>&1
    status=$?
    judge "$name" "$log" "$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")" "$status"
  done
  echo "verilator: all runs took $((SECONDS - total_start)) s"
}

run_four_state() {
  SIM=four-state
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, so the four-state runs can't start"
    FAILED=$((FAILED + ${#RUNS[@]}))
    return
  fi
  for entry in "${RUNS[@]}"; do
    local name log start status
    name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
    log="$BUILD/four_state_${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 3600 $FOUR_STATE_SIM -f "$FILES" --top kampala_fwc_tb $entry $LANE_ARGS "+period_ns=$PERIOD_NS" > "$log" 2>&1
    status=$?
    judge "$name" "$log" "$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")" "$status"
  done
}

case "$SIMULATOR" in
  verilator)  run_verilator ;;
  four-state) run_four_state ;;
  both)       run_verilator; run_four_state ;;
  *)          echo "unknown simulator $SIMULATOR"; exit 2 ;;
esac

echo "$PASSED passed, $FAILED failed, $MISSED listed misses"
[ "$FAILED" -eq 0 ]
