#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/back/unit
seed=${SEED:-1}
simulators=${*:-verilator four-state}
mkdir -p $out

sources="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/fwc_clock_gate.sv
rtl/fwc_reset_sync.sv
rtl/fwc_sram_256x64.sv
rtl/fwc_out_slice.sv
rtl/fwc_out_fifo.sv
rtl/fwc_packer.sv
rtl/fwc_axil_regs.sv
rtl/fwc_axil_clear.sv
tests/unit/back_tb.sv"
echo "$sources" > $out/files.f

# Each simulator runs the bench as it is and with +corrupt, which must fail
passed=0
failed=0
failures=""

# check NAME LOG WANTED: the bench's last line must be WANTED. Verilator's own
# closing lines start with "- " and are left out.
check() {
    local last
    last=$(grep -v '^- ' "$2" 2>/dev/null | tail -n 1)
    if [ "$last" = "$3" ]; then
        passed=$((passed + 1))
        echo "ok   $1"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        echo "FAIL $1 (last line: ${last:-none})"
    fi
}

for simulator in $simulators; do
    case $simulator in
    verilator)
        # No log may survive from an earlier run, so a failed build fails both checks
        rm -rf $out/verilator $out/verilator.log $out/verilator_corrupt.log
        if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --top-module back_tb -Mdir $out/verilator -f $out/files.f > $out/verilator_build.log 2>&1; then
            $out/verilator/Vback_tb +verilator+seed+$seed > $out/verilator.log 2>&1
            $out/verilator/Vback_tb +verilator+seed+$seed +corrupt > $out/verilator_corrupt.log 2>&1
        else
            tail -n 20 $out/verilator_build.log
        fi
        check "verilator" $out/verilator.log "BENCH PASS"
        check "verilator +corrupt" $out/verilator_corrupt.log "BENCH FAIL"
        ;;
    four-state)
        # BACK_SIM_CMD is called as CMD TOP FILE_LIST SEED [PLUSARG...]. It must
        # switch off the SRAM model's timing checks, whose 1 ns hold limits fire
        # on zero-delay RTL.
        rm -f $out/four_state.log $out/four_state_corrupt.log
        if [ -n "${BACK_SIM_CMD:-}" ]; then
            $BACK_SIM_CMD back_tb $out/files.f $seed > $out/four_state.log 2>&1
            $BACK_SIM_CMD back_tb $out/files.f $seed +corrupt > $out/four_state_corrupt.log 2>&1
        else
            echo "four-state simulator not run: BACK_SIM_CMD is not set" | tee $out/four_state.log
            echo "four-state simulator not run: BACK_SIM_CMD is not set" > $out/four_state_corrupt.log
        fi
        check "four-state" $out/four_state.log "BENCH PASS"
        check "four-state +corrupt" $out/four_state_corrupt.log "BENCH FAIL"
        ;;
    *)
        failed=$((failed + 1))
        failures="$failures $simulator"
        echo "FAIL unknown simulator $simulator"
        ;;
    esac
done

echo "logs in $out"
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
