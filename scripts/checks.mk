# OWN CHECKS
# The checks that sign-off does not make, on the final layout. own-checks-bad runs each
# on a planted fault and passes only when every one of them fails with the expected reason.
include tools/sim.mk

# Another layout is checked by setting these on make's line.
CHECKS_OUT ?= build/checks
CHECKS_LAYOUT ?= build/flow/pnr
CHECKS_STAGE ?= 5_final
CHECKS_DESIGN ?= design.json
CHECKS_PLACE_LOG ?= $(CHECKS_LAYOUT)/place.log
CHECKS_BAD := $(CHECKS_OUT)/bad
CHECKS_FINAL := $(CHECKS_LAYOUT)/$(CHECKS_STAGE)

.PHONY: own-checks own-checks-bad

own-checks:
	mkdir -p $(CHECKS_OUT)
	passed=0; failed=0; \
	for check in \
	    "python3 scripts/scan_shift.py $(CHECKS_FINAL).v $(CHECKS_OUT)/scan_shift $(CHECKS_PLACE_LOG)" \
	    "python3 scripts/xcheck.py netlist $(CHECKS_FINAL).v $(CHECKS_OUT)/xcheck" \
	    "python3 scripts/xcheck.py rtl $(CHECKS_DESIGN) $(CHECKS_OUT)/xcheck" \
	    "python3 scripts/topmetal2.py $(CHECKS_FINAL).gds" \
	    "python3 scripts/through_bus.py $(CHECKS_FINAL).v $(CHECKS_FINAL).def" \
	    "python3 scripts/clock_gating.py $(CHECKS_FINAL).v $(CHECKS_OUT)/clock_gating.txt" \
	    "scripts/clock_slew.sh constraints"; do \
	    if $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bad_run NAME, PATTERN, COMMAND: the command must exit non-zero with PATTERN in its output
define bad_run
if $(3) > $(CHECKS_BAD)/$(1).log 2>&1; then \
    echo "$(1): passed on its bad input"; failed=$$((failed + 1)); \
elif grep -q -E '$(2)' $(CHECKS_BAD)/$(1).log; then \
    grep -E '$(2)' $(CHECKS_BAD)/$(1).log | head -1; passed=$$((passed + 1)); \
else \
    echo "$(1): failed without the expected reason, see $(CHECKS_BAD)/$(1).log"; \
    failed=$$((failed + 1)); \
fi;
endef

own-checks-bad:
	tests/checks/make_bad_inputs.sh $(CHECKS_LAYOUT) $(CHECKS_BAD) $(CHECKS_STAGE)
	passed=0; failed=0; \
	$(call bad_run,scan_shift,^FAIL scan_shift: chain 3 does not .*.1 of 8 chains,python3 scripts/scan_shift.py $(CHECKS_BAD)/scan_broken.v $(CHECKS_BAD)/scan_shift $(CHECKS_PLACE_LOG)) \
	$(call bad_run,xcheck,^FAIL xcheck \(netlist\): 1 of 9,python3 scripts/xcheck.py netlist $(CHECKS_BAD)/x_output.v $(CHECKS_BAD)/xcheck) \
	$(call bad_run,topmetal2,^FAIL topmetal2: .* and 2 TM2.bR violations,python3 scripts/topmetal2.py $(CHECKS_BAD)/topmetal2_pairs.gds) \
	$(call bad_run,through_bus,^FAIL through_bus: 97 of 98 bits,python3 scripts/through_bus.py $(CHECKS_BAD)/bus_short.v $(CHECKS_FINAL).def) \
	$(call bad_run,clock_gating,^FAIL clock_gating: .* has no clock,python3 scripts/clock_gating.py $(CHECKS_BAD)/clock_open.v $(CHECKS_BAD)/clock_gating.txt) \
	$(call bad_run,clock_slew,^FAIL clock_slew: 1 clock-path,scripts/clock_slew.sh $(CHECKS_BAD)/constraints) \
	echo "own-checks-bad: $$passed failed as they should, $$failed did not"; \
	test $$failed -eq 0

# CLOCK GATING AND LAYOUT PICTURE
# Both read the final layout of the flow unless FIGURES_LAYOUT names another.
FIGURES_OUT := build/figures
FIGURES_LAYOUT := $(FLOW_OUT)
FIGURES_CAPTION := layout in $(FIGURES_LAYOUT)
.PHONY: clock-gating clock-gating-bad layout-picture

clock-gating:
	mkdir -p $(FIGURES_OUT)
	python3 scripts/clock_gating.py $(FIGURES_LAYOUT)/5_final.v $(FIGURES_OUT)/clock_gating.txt

clock-gating-bad:
	tests/checks/make_bad_inputs.sh $(FIGURES_LAYOUT) $(FIGURES_OUT)/bad
	! python3 scripts/clock_gating.py $(FIGURES_OUT)/bad/clock_open.v $(FIGURES_OUT)/bad/clock_gating.txt \
	    > $(FIGURES_OUT)/bad/clock_gating.log 2>&1
	grep -E '^FAIL clock_gating: .* has no clock' $(FIGURES_OUT)/bad/clock_gating.log

layout-picture:
	python3 scripts/layout_picture.py $(FIGURES_LAYOUT)/5_final.def $(FIGURES_LAYOUT)/5_final.v \
	    doc/images/layout.png "$(FIGURES_CAPTION)"

# UNIT AND TESTBENCH RUNS
# Each script prints its own 'N passed, N failed' line and fails on any miss. The testbench
# runs once more with two fit lanes.
.PHONY: unit-tests

unit-tests:
	passed=0; failed=0; \
	for run in \
	    "tests/unit/run_fit_lane.sh" \
	    "tests/unit/run_front.sh" \
	    "tests/unit/run_back.sh" \
	    "tests/bench/run_bench.sh both" \
	    "env LANES=2 tests/bench/run_bench.sh verilator"; do \
	    if eval "$$run"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HOLDS SET
# holds-bad plants a fault in a copy of the segmenter (its scan-stage window ends load while
# the reads hold). It passes only when the segments run fails on a shot of the holds set.
# holds-vectors-bad gives the holds generator a noise of one code either way, whose MAD is
# below the floor of 0x0010, then a low clamped shot with a peak of 1280 and a wild head with
# a K of 64, whose threshold does not saturate.
HOLDS_BAD := build/holds-bad
.PHONY: holds-bad holds-vectors-bad

holds-bad:
	mkdir -p $(HOLDS_BAD)
	python3 tests/checks/plant_scan_hold.py $(HOLDS_BAD)
	if RTL_FILES=$(HOLDS_BAD)/files.f BUILD=$(HOLDS_BAD)/bench tests/bench/run_bench.sh verilator +test=segments \
	    > $(HOLDS_BAD)/bench.log 2>&1; then \
	    echo "holds-bad: the segments run passed on the planted fault"; exit 1; \
	fi
	grep -m 1 -E '^ERROR .*: shot [0-9]+ \(holds [0-9]+\) ' $(HOLDS_BAD)/bench/verilator_test_segments.log
	! grep -q -E '^ERROR .*\(segments [0-9]+\)' $(HOLDS_BAD)/bench/verilator_test_segments.log

holds-vectors-bad:
	mkdir -p $(HOLDS_BAD)
	! python3 model/gen_hold_vectors.py --noise 1 --dry-run > $(HOLDS_BAD)/vectors.log 2>&1
	grep -E '^gen_hold_vectors: shot [0-9]+: MAD 0x00[0-9a-f]{2} below 0x0010$$' $(HOLDS_BAD)/vectors.log
	! python3 -c 'import sys; sys.path.insert(0, "model"); import gen_hold_vectors as holds; \
	    samples, config = holds.low_clamped_shots(holds.random.Random(holds.LOW_SEED))[0]; \
	    samples[2005] = 1280; holds.check_low_clamped(0, samples, config)' > $(HOLDS_BAD)/clamped.log 2>&1
	grep -E '^gen_hold_vectors: shot 0: clamped peak 1280 not below 1024$$' $(HOLDS_BAD)/clamped.log
	! python3 -c 'import sys; sys.path.insert(0, "model"); import gen_hold_vectors as holds; \
	    samples, config = holds.saturated_threshold_shots(holds.random.Random(holds.LOW_SEED))[0]; \
	    holds.check_saturated_threshold(0, samples, dict(config, NOISE_K=0x40))' > $(HOLDS_BAD)/threshold.log 2>&1
	grep -E '^gen_hold_vectors: shot 0: threshold sum 0x[0-9a-f]+ outside 0x40000 to 0x4ffff$$' $(HOLDS_BAD)/threshold.log

# LOCKSTEP AGAINST RELEASE 2.2
# lockstep-bad plants a one-cycle late enable on one clock gate of the fit pipe. It passes
# only when the plant applied and every run stopped on a port difference.
LOCKSTEP_OUT := build/lockstep
.PHONY: lockstep lockstep-bad

lockstep:
	BUILD=$(LOCKSTEP_OUT)/good tests/lockstep/run_lockstep.sh

lockstep-bad:
	mkdir -p $(LOCKSTEP_OUT)/bad
	python3 tests/lockstep/plant_gate_delay.py $(LOCKSTEP_OUT)/bad
	if RTL_FILES=$(LOCKSTEP_OUT)/bad/files.f BUILD=$(LOCKSTEP_OUT)/bad/runs tests/lockstep/run_lockstep.sh \
	    > $(LOCKSTEP_OUT)/bad/lockstep.log 2>&1; then \
	    echo "lockstep-bad: the lockstep passed on the planted fault"; exit 1; \
	fi
	runs=$$(grep -c -E '^[a-z]+ +seed [0-9]+ +(PASS|FAIL) ' $(LOCKSTEP_OUT)/bad/lockstep.log || true); \
	ports=$$(grep -c -E '^[a-z]+ +seed [0-9]+ +FAIL .*LOCKSTEP FAIL: port ' $(LOCKSTEP_OUT)/bad/lockstep.log || true); \
	if [ "$$runs" -eq 0 ] || [ "$$ports" -ne "$$runs" ]; then \
	    echo "lockstep-bad: $$ports of $$runs runs stopped on a port difference, see $(LOCKSTEP_OUT)/bad/lockstep.log"; \
	    exit 1; \
	fi; \
	grep -m 1 'LOCKSTEP FAIL: port ' $(LOCKSTEP_OUT)/bad/lockstep.log; \
	echo "lockstep-bad: all $$runs runs stopped on a port difference"
