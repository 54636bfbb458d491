# ECO 2 LOCKSTEP AGAINST RELEASE 2.1
# eco2-lockstep-bad raises the MAD floor of a copy of the ECO's RTL to 0x0011. It passes
# only when the plant applied and every run, each of which sends shots at the floor,
# stopped on a difference outside the allowed ones: once with shots below the floor as
# well, and once with shots at the floor alone.
ECO2_RTL_FILES ?= build/eco2/src/rtl/files.f
ECO2_CASES ?= build/eco2/src/tests/cases
ECO2_TB_PKG ?= build/eco2/src/tb/fwc_tb_pkg.sv
ECO2_LOCKSTEP_OUT := build/eco2/lockstep
ECO2_LOCKSTEP_BAD := $(ECO2_LOCKSTEP_OUT)/bad
.PHONY: eco2-lockstep eco2-lockstep-bad

eco2-lockstep:
	ECO_RTL_FILES=$(ECO2_RTL_FILES) CASES=$(ECO2_CASES) TB_PKG=$(ECO2_TB_PKG) BUILD=$(ECO2_LOCKSTEP_OUT)/good SEEDS_PER_SET=8 \
	    tests/lockstep/run_eco2_lockstep.sh

eco2-lockstep-bad:
	rm -rf $(ECO2_LOCKSTEP_BAD)
	mkdir -p $(ECO2_LOCKSTEP_BAD)
	python3 tests/lockstep/plant_mad_floor.py $(ECO2_RTL_FILES) $(ECO2_LOCKSTEP_BAD)
	status=0; \
	ECO_RTL_FILES=$(ECO2_LOCKSTEP_BAD)/rtl/files.f CASES=$(ECO2_CASES) TB_PKG=$(ECO2_TB_PKG) BUILD=$(ECO2_LOCKSTEP_BAD)/below SEEDS_PER_SET=2 \
	    tests/lockstep/run_eco2_lockstep.sh > $(ECO2_LOCKSTEP_BAD)/below.log 2>&1 || status=$$((status + 1)); \
	ECO_RTL_FILES=$(ECO2_LOCKSTEP_BAD)/rtl/files.f CASES=$(ECO2_CASES) TB_PKG=$(ECO2_TB_PKG) BUILD=$(ECO2_LOCKSTEP_BAD)/floor SEEDS_PER_SET=2 \
	    NEAR_FLOOR=2 MIN_FLAT=0 SEED=101 \
	    tests/lockstep/run_eco2_lockstep.sh > $(ECO2_LOCKSTEP_BAD)/floor.log 2>&1 || status=$$((status + 1)); \
	if [ $$status -ne 2 ]; then \
	    echo "eco2-lockstep-bad: the lockstep passed on the planted floor, see $(ECO2_LOCKSTEP_BAD)"; exit 1; \
	fi
	for mode in below floor; do \
	    log=$(ECO2_LOCKSTEP_BAD)/$$mode.log; \
	    runs=$$(grep -c -E '^[a-z0-9_]+ +seed [0-9]+ +(PASS|FAIL) ' $$log || true); \
	    stopped=$$(grep -c -E '^[a-z0-9_]+ +seed [0-9]+ +FAIL .*LOCKSTEP FAIL: difference: ' $$log || true); \
	    sent=$$(cat $(ECO2_LOCKSTEP_BAD)/$$mode/*.log 2>/dev/null \
	        | grep -c -E '^RESULT flat_played=([1-9]|[0-9]+ flat_seen=[0-9]+ floor_played=[1-9])' || true); \
	    if [ "$$runs" -eq 0 ] || [ "$$stopped" -ne "$$runs" ] || [ "$$sent" -ne "$$runs" ]; then \
	        echo "eco2-lockstep-bad ($$mode): $$stopped of $$runs runs stopped on a difference," \
	            "$$sent had sent a shot at or below the floor, see $$log"; \
	        exit 1; \
	    fi; \
	    grep -m 1 'LOCKSTEP FAIL: difference: ' $$log; \
	    echo "eco2-lockstep-bad ($$mode): all $$runs runs stopped on a difference after a shot at or below the floor"; \
	done
