SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco final check-floorplan check-floorplan-bad early equiv equiv-bad equiv-bad-read-enable equiv-bad-enable equiv-bad-gate equiv-open-bad power-sources \
	test fits-bad fits-corners-bad room-bad bench-bad signoff signoff-layout ci-flow clean-flow FORCE

BUILD := build/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json gives no RTL files)
endif
include tools/tools.mk

all: place

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is rewritten
# only when a hash changes, so a touched file with the same content redoes nothing. Each
# make writes its own temporary file, since CI runs two makes side by side.
define stamp
mkdir -p $(@D)
new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
SYNTH_NETLIST := $(BUILD)/synth/kampala_fwc.v

$(BUILD)/synth.stamp: $(RTL_FILES) tools/synth.tcl constraints/func_160.sdc constraints/func_mode.sdc constraints/common.sdc FORCE
	$(stamp)

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	$(call synthesize,$(BUILD)/synth)

synth: $(SYNTH_NETLIST)

# LAYOUT
FLOW_OUT := $(BUILD)/pnr
NETLIST := $(SYNTH_NETLIST)
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/queries.tcl constraints/layout.sdc constraints/common.sdc

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl \
		flow/scan_swap.tcl flow/pdn.tcl FORCE
	$(stamp)

$(FLOW_OUT)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,floorplan)

$(BUILD)/place.stamp: $(FLOW_OUT)/1_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/tie_cells.tcl flow/buffer_trees.tcl \
		flow/reports.tcl flow/report_stages.tcl tools/layout_hooks.tcl FORCE
	$(stamp)

$(FLOW_OUT)/2_place.odb: $(BUILD)/place.stamp
	$(call layout,place)
	cat $(FLOW_OUT)/2_place.rpt $(FLOW_OUT)/2_place.fit_stages.rpt

$(BUILD)/cts.stamp: $(FLOW_OUT)/2_place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/gate_clones.tcl flow/reports.tcl FORCE
	$(stamp)

$(FLOW_OUT)/3_cts.odb: $(BUILD)/cts.stamp
	$(call layout,cts)
	cat $(FLOW_OUT)/3_cts.rpt $(FLOW_OUT)/3_cts.crossings.rpt

$(BUILD)/route.stamp: $(FLOW_OUT)/3_cts.odb $(LAYOUT_COMMON) flow/route.tcl flow/reports.tcl FORCE
	$(stamp)

$(FLOW_OUT)/4_route.odb: $(BUILD)/route.stamp
	$(call layout,route)
	cat $(FLOW_OUT)/4_route.rpt

$(BUILD)/eco.stamp: $(FLOW_OUT)/4_route.odb $(LAYOUT_COMMON) flow/eco.tcl flow/reports.tcl tools/layout_hooks.tcl FORCE
	$(stamp)

$(FLOW_OUT)/4_eco.odb: $(BUILD)/eco.stamp
	$(call layout,eco)
	cat $(FLOW_OUT)/4_eco.violations.rpt

$(BUILD)/final.stamp: $(FLOW_OUT)/4_eco.odb $(LAYOUT_COMMON) flow/final.tcl flow/reports.tcl scripts/def2gds.py FORCE
	$(stamp)

$(FLOW_OUT)/5_final.gds: $(BUILD)/final.stamp
	$(call layout,final)
	cat $(FLOW_OUT)/5_final.rpt
	klayout -zz -r scripts/def2gds.py -rd def_file=$(FLOW_OUT)/5_final.def -rd gds_file=$@ > $(FLOW_OUT)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }

floorplan: $(FLOW_OUT)/1_floorplan.odb
place: $(FLOW_OUT)/2_place.odb
cts: $(FLOW_OUT)/3_cts.odb
route: $(FLOW_OUT)/4_route.odb
eco: $(FLOW_OUT)/4_eco.odb
final: $(FLOW_OUT)/5_final.gds

# CHECKS
# The floorplan check must pass on the placed design and fail on a known bad case.
check-floorplan: $(FLOW_OUT)/2_place.odb
	$(call layout_check,scripts/check_floorplan.tcl,$(FLOW_OUT)/2_place.def)

check-floorplan-bad:
	mkdir -p $(BUILD)
	! $(call layout_check,scripts/check_floorplan.tcl,tests/cases/floorplan_bad.def) > $(BUILD)/check_bad.log 2>&1
	grep '^FAIL outline: .*is 1.591:1' $(BUILD)/check_bad.log
	test "$$(grep -c '^FAIL' $(BUILD)/check_bad.log)" -eq 10

# The sign-off drop check is fed on the TopMetal1 straps of the current outline.
power-sources: $(FLOW_OUT)/1_floorplan.odb
	python3 scripts/power_sources.py $(FLOW_OUT)/1_floorplan.def signoff/kampala_fwc.power.toml

# A netlist whose s_axil_rdata[0] port buffer is turned into an inverter must be found
# unequal (exit code 1).
equiv-bad: $(FLOW_OUT)/2_place.odb
	mkdir -p $(BUILD)/equiv-bad
	perl -0pe 's/sg13g2_buf_(\d+) (\w+) \(\.A\(([^)]*)\),\n(\s*)\.X\(s_axil_rdata\[0\]\)\);/sg13g2_inv_$$1 $$2 (.A($$3),\n$$4.Y(s_axil_rdata[0]));/' \
	    $(FLOW_OUT)/2_place.v > $(BUILD)/equiv-bad/broken.v
	! cmp -s $(FLOW_OUT)/2_place.v $(BUILD)/equiv-bad/broken.v
	status=0; $(call equivalence,$(BUILD)/equiv-bad/broken.v,$(BUILD)/synth/stages,$(BUILD)/equiv-bad/run) > $(BUILD)/equiv-bad/log 2>&1 || status=$$?; \
	    tail -1 $(BUILD)/equiv-bad/log; test $$status -eq 1

# An SRAM's read enable held high while the macro is idle, the state that release 2.1 left.
equiv-bad-read-enable: $(FLOW_OUT)/2_place.odb
	mkdir -p $(BUILD)/equiv-bad-read-enable
	python3 tests/checks/edit_netlist.py read-enable $(FLOW_OUT)/2_place.v $(BUILD)/equiv-bad-read-enable/broken.v
	status=0; $(call equivalence,$(BUILD)/equiv-bad-read-enable/broken.v,$(BUILD)/synth/stages,$(BUILD)/equiv-bad-read-enable/run) \
	    > $(BUILD)/equiv-bad-read-enable/log 2>&1 || status=$$?; \
	    tail -1 $(BUILD)/equiv-bad-read-enable/log; test $$status -eq 1

# A clock gate of the fit solver held open, so its registers load in every cycle. Only a
# trace from reset through a whole fit would show it at a port or a macro pin, and the
# check ends undecided within its budget: a listed miss.
equiv-bad-enable: $(FLOW_OUT)/2_place.odb
	mkdir -p $(BUILD)/equiv-bad-enable
	python3 tests/checks/edit_netlist.py gate-open $(FLOW_OUT)/2_place.v $(BUILD)/equiv-bad-enable/broken.v
	status=0; $(call equivalence,$(BUILD)/equiv-bad-enable/broken.v,$(BUILD)/synth/stages,$(BUILD)/equiv-bad-enable/run) \
	    > $(BUILD)/equiv-bad-enable/log 2>&1 || status=$$?; \
	    tail -1 $(BUILD)/equiv-bad-enable/log; \
	    case $$status in \
	        2) echo "equiv-bad-enable: listed miss, still undecided" ;; \
	        1) echo "equiv-bad-enable: the fault is now found, take it off the list of misses"; exit 1 ;; \
	        *) echo "equiv-bad-enable: the fault was not seen (exit $$status)"; exit 1 ;; \
	    esac

# The first NAND of the placed netlist turned into a NOR. Release 2.0's check ended
# undecided there (a listed miss). On the netlist of release 2.1 the check finds it
# (run 26), so the target passes only when it is found.
equiv-bad-gate: $(FLOW_OUT)/2_place.odb
	mkdir -p $(BUILD)/equiv-bad-gate
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(FLOW_OUT)/2_place.v > $(BUILD)/equiv-bad-gate/broken.v
	! cmp -s $(FLOW_OUT)/2_place.v $(BUILD)/equiv-bad-gate/broken.v
	status=0; $(call equivalence,$(BUILD)/equiv-bad-gate/broken.v,$(BUILD)/synth/stages,$(BUILD)/equiv-bad-gate/run) \
	    > $(BUILD)/equiv-bad-gate/log 2>&1 || status=$$?; \
	    tail -1 $(BUILD)/equiv-bad-gate/log; test $$status -eq 1

# An RTL with a new out-of-range read must stop the check before the proof (exit code 2).
EQUIV_OPEN_BAD := $(BUILD)/equiv-open-bad

equiv-open-bad: private RTL_FILES := $(subst rtl/fwc_context.sv,$(EQUIV_OPEN_BAD)/fwc_context.sv,$(RTL_FILES))
equiv-open-bad: $(FLOW_OUT)/2_place.odb
	mkdir -p $(EQUIV_OPEN_BAD)
	sed 's/table_start\[older\]\[slot\]/table_start[older][win_index]/' rtl/fwc_context.sv \
	    > $(EQUIV_OPEN_BAD)/fwc_context.sv
	! cmp -s rtl/fwc_context.sv $(EQUIV_OPEN_BAD)/fwc_context.sv
	status=0; $(call equivalence,$(FLOW_OUT)/2_place.v,$(BUILD)/synth/stages,$(EQUIV_OPEN_BAD)/run) \
	    > $(EQUIV_OPEN_BAD)/log 2>&1 || status=$$?; \
	    grep 'open value not on the list' $(EQUIV_OPEN_BAD)/log; test $$status -eq 2

equiv: $(FLOW_OUT)/2_place.odb
	$(call equivalence,$(FLOW_OUT)/2_place.v,$(BUILD)/synth/stages,$(BUILD)/equiv)

# HAND-OFF VIEWS AND OWN CHECKS
include flow/views.mk
include scripts/checks.mk
include scripts/integration.mk
include scripts/classes.mk
include scripts/power.mk
include scripts/reset_trees.mk

# EARLY SIGN-OFF
# The sign-off command's early run holds the constraints of both levels to their limits on
# the placed DEF of this flow. The two runs go side by side, each with its own folder and
# log. Each run goes ahead when the other fails, and the target fails if either did, a run
# that could not start included.
EARLY_OUT ?= build/signoff/early
EARLY_INPUT ?= $(FLOW_OUT)/2_place.def
EARLY_LEVELS := kampala_fwc_160 kampala_fwc

.PHONY: early-bad
early: $(FLOW_OUT)/2_place.odb
	mkdir -p $(EARLY_OUT)
	pids=(); \
	for level in $(EARLY_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(EARLY_INPUT) --out $(EARLY_OUT)/$$level -j 2 \
	        > $(EARLY_OUT)/$$level.log 2>&1 & pids+=($$!); \
	done; \
	status=0; index=0; \
	for level in $(EARLY_LEVELS); do \
	    if wait $${pids[$$index]}; then verdict=passed; else verdict=FAILED; status=1; fi; \
	    cat $(EARLY_OUT)/$$level.log; \
	    echo "early: $$level $$verdict"; \
	    index=$$((index + 1)); \
	done; \
	exit $$status

# Both levels get a copy of the synthesized netlist in which m_axis_tready, a port that the
# constraints name, is renamed. Each must fail, and each on that port.
EARLY_BAD := build/early-bad
early-bad: $(FLOW_OUT)/2_place.odb
	rm -rf $(EARLY_BAD)
	mkdir -p $(EARLY_BAD)
	sed 's/\bm_axis_tready\b/m_axis_tready_lost/g' $(SYNTH_NETLIST) > $(EARLY_BAD)/kampala_fwc.v
	grep -q m_axis_tready_lost $(EARLY_BAD)/kampala_fwc.v
	! grep -q '\bm_axis_tready\b' $(EARLY_BAD)/kampala_fwc.v
	! $(MAKE) --no-print-directory early EARLY_INPUT=$(EARLY_BAD)/kampala_fwc.v EARLY_OUT=$(EARLY_BAD)/signoff \
	    > $(EARLY_BAD)/log 2>&1
	for level in $(EARLY_LEVELS); do \
	    grep -x "early: $$level FAILED" $(EARLY_BAD)/log; \
	    grep -m 1 "port 'm_axis_tready' not found" $(EARLY_BAD)/signoff/$$level.log; \
	done
	echo "early-bad: both levels failed on the netlist without m_axis_tready"

# SPEED GRADES
# The 160 MHz grade's design description is written from design.json. The check compares
# the committed file and must fail on a copy with another period.
GRADE_160 := --period 6.25 --sdc constraints/func_160.sdc design.json

.PHONY: grade-designs grade-designs-check
grade-designs:
	python3 scripts/grade_design.py $(GRADE_160) design_160.json

grade-designs-check:
	mkdir -p build
	python3 scripts/grade_design.py --check $(GRADE_160) design_160.json
	sed 's/"period_ns": 6.25,/"period_ns": 6.5,/' design_160.json > build/design_160_bad.json
	! python3 scripts/grade_design.py --check $(GRADE_160) build/design_160_bad.json

# TESTS
# Every run goes ahead when one fails, and the target fails if any did.
test:
	status=0; \
	$(MAKE) grade-designs-check || status=1; \
	signoff run signoff/kampala_fwc.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/test -j 8 || status=1; \
	signoff run signoff/kampala_fwc_160.toml --only lock,design,bench \
	    --out build/signoff/test-160 -j 8 || status=1; \
	python3 tests/model/test_model.py || status=1; \
	exit $$status

# The fits set must catch a skipped update that still moves the width, and its generator
# must refuse a shot whose MAD is below the floor.
FITS_BAD := build/fits-bad
fits-bad:
	rm -rf $(FITS_BAD)
	mkdir -p $(FITS_BAD)/rtl
	for source in $$(grep -v '^\s*\(#\|//\|$$\)' rtl/files.f); do \
	    cp $$source $(FITS_BAD)/rtl/; echo $(FITS_BAD)/rtl/$$(basename $$source); done > $(FITS_BAD)/files.f
	sed -i 's/^    if (skip_q)$$/    if (skip_q \&\& !skip_q)/' $(FITS_BAD)/rtl/fwc_fit_solver.sv
	test "$$(grep -c 'if (skip_q && !skip_q)' $(FITS_BAD)/rtl/fwc_fit_solver.sv)" -eq 1
	! BUILD=$(FITS_BAD)/bench RTL_FILES=$(FITS_BAD)/files.f tests/bench/run_bench.sh verilator +test=config \
	    > $(FITS_BAD)/bench.log 2>&1
	grep 'test=config .*FAIL.*(fits 5) word 12: got' $(FITS_BAD)/bench.log
	! python3 -c 'import sys; sys.path.insert(0, "model"); import gen_fit_shots as fits; \
	    fits.check([([100] * 2048, fits.gen_vectors.configuration())])' > $(FITS_BAD)/generator.log 2>&1
	grep 'MAD 0x0000 below 0x0010' $(FITS_BAD)/generator.log

# The stall run must see a shot without a window keep its bank when its header waits with 4
# FIFO places free, and a record start with no place free.
ROOM_BAD := build/room-bad
room-bad:
	rm -rf $(ROOM_BAD)
	for fault in header record; do \
	    mkdir -p $(ROOM_BAD)/$$fault/rtl; \
	    for source in $$(grep -v '^\s*\(#\|//\|$$\)' rtl/files.f); do \
	        cp $$source $(ROOM_BAD)/$$fault/rtl/; echo $(ROOM_BAD)/$$fault/rtl/$$(basename $$source); \
	    done > $(ROOM_BAD)/$$fault/files.f; \
	done
	sed -i "s/header_room     = words_used <= 10'd510;/header_room     = words_used <= 10'd502;/" \
	    $(ROOM_BAD)/header/rtl/fwc_out_fifo.sv
	test "$$(grep -c "words_used <= 10'd502;" $(ROOM_BAD)/header/rtl/fwc_out_fifo.sv)" -eq 1
	sed -i "s/record_room     = words_used <= 10'd500;/record_room     = 1'b1;/" $(ROOM_BAD)/record/rtl/fwc_out_fifo.sv
	test "$$(grep -c "record_room     = 1'b1;" $(ROOM_BAD)/record/rtl/fwc_out_fifo.sv)" -eq 1
	! BUILD=$(ROOM_BAD)/header/bench RTL_FILES=$(ROOM_BAD)/header/files.f tests/bench/run_bench.sh verilator \
	    +test=stall > $(ROOM_BAD)/header.log 2>&1
	grep 'test=stall .*FAIL.*has no window and finds 4 FIFO places free' $(ROOM_BAD)/header.log
	! BUILD=$(ROOM_BAD)/record/bench RTL_FILES=$(ROOM_BAD)/record/files.f tests/bench/run_bench.sh verilator \
	    +test=stall > $(ROOM_BAD)/record.log 2>&1
	grep 'test=stall .*FAIL.*ended with no FIFO place free' $(ROOM_BAD)/record.log

# The fits set's divider shots must catch a digit-1 compare that also takes a shifted
# remainder one or two below the divisor, and its generator must refuse the set without them
# and without the narrow shots that reach 28- and 29-bit amplitude sums.
FITS_CORNERS_BAD := build/fits-corners-bad
fits-corners-bad:
	rm -rf $(FITS_CORNERS_BAD)
	mkdir -p $(FITS_CORNERS_BAD)/rtl
	for source in $$(grep -v '^\s*\(#\|//\|$$\)' rtl/files.f); do \
	    cp $$source $(FITS_CORNERS_BAD)/rtl/; echo $(FITS_CORNERS_BAD)/rtl/$$(basename $$source); done > $(FITS_CORNERS_BAD)/files.f
	sed -i "s/^  assign take_1    = shifted >= divisor_1;$$/  assign take_1    = (shifted | 26'd2) >= divisor_1;/" \
	    $(FITS_CORNERS_BAD)/rtl/fwc_fit_divider.sv
	test "$$(grep -c '(shifted | 26.d2) >= divisor_1' $(FITS_CORNERS_BAD)/rtl/fwc_fit_divider.sv)" -eq 1
	! BUILD=$(FITS_CORNERS_BAD)/bench RTL_FILES=$(FITS_CORNERS_BAD)/files.f tests/bench/run_bench.sh verilator +test=config \
	    > $(FITS_CORNERS_BAD)/bench.log 2>&1
	grep 'test=config .*FAIL.*(fits 12) word 12: got' $(FITS_CORNERS_BAD)/bench.log
	! python3 -c 'import sys; sys.path.insert(0, "model"); import gen_fit_shots as fits; \
	    fits.check(fits.shots()[:12])' > $(FITS_CORNERS_BAD)/generator.log 2>&1
	grep '0 windows divide by a width that leaves a remainder just below it' $(FITS_CORNERS_BAD)/generator.log
	! python3 -c 'import sys; sys.path.insert(0, "model"); import gen_fit_shots as fits; \
	    fits.check(fits.shots()[:14])' > $(FITS_CORNERS_BAD)/lengths.log 2>&1
	grep 'no pass with an amplitude sum of \[28, 29\] bits' $(FITS_CORNERS_BAD)/lengths.log

# The planted faults of the new case sets and scenarios, which CI runs. Each builds its own
# copy of the bench, so they run side by side.
bench-bad:
	$(MAKE) --no-print-directory -j 5 fits-bad fits-corners-bad holds-bad holds-vectors-bad room-bad

# SIGN-OFF
# The whole sign-off of the final layout, then the project's own checks and their planted
# faults. An open verdict, with every miss listed in tb/pending, exits 0 and passes.
# With make -k the own checks run even when sign-off fails.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command. The integration
# figures read the sign-off command's extraction, so they come after it, then the hand-off
# views with their checks, and the crosstalk flags and reset-tree trace close the run.
# Both grades are judged on the one final layout.
SIGNOFF_OUT := build/signoff/flow-signoff
SIGNOFF_OUT_160 := build/signoff/flow-signoff-160
SIGNOFF_FLAGS ?=

.PHONY: signoff-140 signoff-160
signoff-160: $(FLOW_OUT)/5_final.gds
	signoff run signoff/kampala_fwc_160.toml -j 8 --out $(SIGNOFF_OUT_160) $(SIGNOFF_FLAGS)

signoff-140: $(FLOW_OUT)/5_final.gds
	signoff run signoff/kampala_fwc.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Both grades side by side, each with its own folder and log, since most of each run is the
# single-threaded part of DRC. Each goes ahead when the other fails, and the target fails if
# either did.
SIGNOFF_LEVELS := kampala_fwc_160:$(SIGNOFF_OUT_160) kampala_fwc:$(SIGNOFF_OUT)

signoff-layout: $(FLOW_OUT)/5_final.gds
	mkdir -p build/signoff
	pids=(); \
	for entry in $(SIGNOFF_LEVELS); do \
	    level=$${entry%%:*}; out=$${entry#*:}; \
	    signoff run signoff/$$level.toml -j 6 --out $$out $(SIGNOFF_FLAGS) > build/signoff/$$level.log 2>&1 & \
	    pids+=($$!); \
	done; \
	status=0; index=0; \
	for entry in $(SIGNOFF_LEVELS); do \
	    level=$${entry%%:*}; \
	    if wait $${pids[$$index]}; then verdict=passed; else verdict=FAILED; status=1; fi; \
	    cat build/signoff/$$level.log; \
	    echo "signoff: $$level $$verdict"; \
	    index=$$((index + 1)); \
	done; \
	exit $$status

own-checks own-checks-bad: | $(FLOW_OUT)/5_final.gds
ifeq ($(CLASSES_FLOW),$(BUILD))
$(foreach stage,2_place 3_cts 4_route 4_eco 5_final,$(FLOW_OUT)/$(stage).def): | $(FLOW_OUT)/5_final.gds
endif

signoff: signoff-layout own-checks own-checks-bad integration-figures clock-arrivals-bad integration-figures-bad \
	equiv-bad-enable equiv-bad-gate pin-window pin-window-bad skew-paths skew-paths-bad views views-bad views-lef-compare views-lef-compare-bad cell-classes power-breakdown \
	crosstalk-flags crosstalk-flags-bad reset-trace

# CI
ci-flow: place equiv equiv-bad equiv-open-bad early early-bad check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(BUILD)
