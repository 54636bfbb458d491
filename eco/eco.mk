# ECO 2
# Release 2.1's RTL, scripts and database stay as they are. The patches of eco/eco2 are
# applied in order to a copy of the sources under build/eco2/src, which the ECO's
# synthesis, its sign-off and its own checks read. The ECO script works on the base's
# final database with spare cells only.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_OUT := $(ECO2)/pnr
ECO2_PATCHES := eco/eco2/spec.patch eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_COPIED := design.json $(shell git ls-files rtl tb model tests doc 2>/dev/null)
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')

.PHONY: eco2-src eco2-synth eco2 eco2-test eco2-masks eco2-masks-bad \
	eco2-own-checks eco2-views eco2-signoff eco2-signoff-140 eco2-signoff-160 eco2-paths \
	eco2-integration eco2-picture

# PATCHED SOURCES
$(ECO2)/src.stamp: $(ECO2_PATCHES) $(ECO2_COPIED) eco/rebase_design.py scripts/grade_design.py FORCE
	$(stamp)

$(ECO2)/design.json $(ECO2)/design_160.json &: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	tar -cf - $(ECO2_COPIED) | tar -xf - -C $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; \
	done
	python3 scripts/grade_design.py --period 6.25 --sdc constraints/func_160.sdc $(ECO2_SRC)/design.json \
	    $(ECO2_SRC)/design_160.json
	python3 eco/rebase_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $(ECO2)/design.json
	python3 eco/rebase_design.py $(ECO2_SRC)/design_160.json $(ECO2_SRC) $(ECO2)/design_160.json

eco2-src: $(ECO2)/design.json

# SYNTHESIS OF THE PATCHED RTL
# This netlist is the ECO levels' synthesized design, which sign-off's equivalence check
# compares with the ECO's final netlist. It is not laid out.
$(ECO2)/synth.stamp: $(ECO2)/design.json $(ECO2)/src.stamp tools/synth.tcl constraints/func_160.sdc constraints/func_mode.sdc \
		constraints/common.sdc FORCE
	$(stamp)

$(ECO2)/synth/kampala_fwc.v: private RTL_FILES = $(ECO2_RTL)
$(ECO2)/synth/kampala_fwc.v: $(ECO2)/synth.stamp
	$(call synthesize,$(ECO2)/synth)

eco2-synth: $(ECO2)/synth/kampala_fwc.v

# LAYOUT OF THE ECO
$(ECO2)/eco.stamp: $(FLOW_OUT)/5_final.odb eco/eco2/eco2.tcl eco/eco_queries.tcl $(LAYOUT_COMMON) flow/reports.tcl \
		tools/layout_hooks.tcl scripts/def2gds.py FORCE
	$(stamp)

$(ECO2_OUT)/6_eco.gds: $(ECO2)/eco.stamp | $(FLOW_OUT)/5_final.gds
	$(call layout_eco,eco/eco2/eco2.tcl,$(ECO2_OUT),$(FLOW_OUT))
	cat $(ECO2_OUT)/6_eco.changes.rpt $(ECO2_OUT)/6_eco.rpt
	klayout -zz -r scripts/def2gds.py -rd def_file=$(ECO2_OUT)/6_eco.def -rd gds_file=$@ > $(ECO2_OUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO2_OUT)/gds.log; exit 1; }

eco2: $(ECO2_OUT)/6_eco.gds $(ECO2)/synth/kampala_fwc.v

# TESTS OF THE PATCHED SOURCES
# The testbench checks of sign-off on the patched RTL at both grades, with coverage and
# mutants of the patched sources at 140 MHz as make test has them for the base, and the
# model's own tests in the patched copy. Every run goes ahead when one fails, and the
# target fails if any did.
eco2-test: $(ECO2)/design.json
	status=0; \
	signoff run signoff/kampala_fwc_eco2.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco2-test -j 8 || status=1; \
	signoff run signoff/kampala_fwc_160_eco2.toml --only lock,design,bench \
	    --out build/signoff/eco2-test-160 -j 8 || status=1; \
	(cd $(ECO2_SRC) && python3 tests/model/test_model.py) || status=1; \
	exit $$status

# EQUIVALENCE OF THE ECO
# Sign-off's equiv and rtl checks of both ECO levels compare the ECO's final netlist with
# the patched RTL and its synthesis, and their planted fault swaps one spare gate of the
# floor. The equivalence tool on its own did not decide the final netlist within its
# budget (49 points open after 600 s), so it is not run here.

# MASKS
# Only Metal1 to Metal5 and Via1 to Via4 may differ from the base's GDS. A copy of the
# ECO's GDS with one cell moved by a site, and one with a shape added to the Activ layer
# of one kit cell, must each fail the comparison.
eco2-masks: $(ECO2_OUT)/6_eco.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(FLOW_OUT)/5_final.gds $(ECO2_OUT)/6_eco.gds | tee $(ECO2)/masks.txt

eco2-masks-bad: $(ECO2_OUT)/6_eco.gds
	mkdir -p $(ECO2)/bad
	$(PYTHON_EXE) tests/checks/move_cell.py $(ECO2_OUT)/6_eco.gds $(ECO2)/bad/moved.gds
	! $(PYTHON_EXE) scripts/mask_diff.py $(FLOW_OUT)/5_final.gds $(ECO2)/bad/moved.gds > $(ECO2)/bad/moved.log 2>&1
	grep '^FAIL mask_diff: .*placed cells differ' $(ECO2)/bad/moved.log
	$(PYTHON_EXE) tests/checks/plant_base_layer.py $(ECO2_OUT)/6_eco.gds $(ECO2)/bad/activ.gds
	! $(PYTHON_EXE) scripts/mask_diff.py $(FLOW_OUT)/5_final.gds $(ECO2)/bad/activ.gds > $(ECO2)/bad/activ.log 2>&1
	grep '^FAIL mask_diff: .*Activ' $(ECO2)/bad/activ.log
	echo "eco2-masks-bad: the moved cell and the changed Activ shape were found"

# OWN CHECKS AND VIEWS
# The base's checks and view rules run again on the ECO's layout. The chains are the
# base's, so the scan check reads the base's stitch report.
ECO2_CHECKS := CHECKS_LAYOUT=$(ECO2_OUT) CHECKS_STAGE=6_eco CHECKS_OUT=$(ECO2)/checks \
    CHECKS_DESIGN=$(ECO2_SRC)/design.json CHECKS_PLACE_LOG=$(FLOW_OUT)/place.log
ECO2_VIEWS := VIEWS=$(ECO2)/views FINAL_DB=$(ECO2_OUT)/6_eco.odb VIEW_GDS=$(ECO2_OUT)/6_eco.gds

eco2-own-checks: $(ECO2_OUT)/6_eco.gds $(ECO2)/design.json
	$(MAKE) own-checks own-checks-bad $(ECO2_CHECKS)

eco2-views: $(ECO2_OUT)/6_eco.gds
	$(MAKE) views views-bad $(ECO2_VIEWS)
	$(MAKE) views-lef-compare COMPARE_LEF=$(ECO2)/views/kampala_fwc.lef

# SIGN-OFF OF THE ECO
# Both grades on the one ECO database, after the base's, with the same flags.
ECO2_SIGNOFF_140 := build/signoff/eco2-signoff
ECO2_SIGNOFF_160 := build/signoff/eco2-signoff-160

eco2-signoff-160: $(ECO2_OUT)/6_eco.gds $(ECO2)/synth/kampala_fwc.v $(FLOW_OUT)/5_final.gds
	signoff run signoff/kampala_fwc_160_eco2.toml -j 8 --out $(ECO2_SIGNOFF_160) $(SIGNOFF_FLAGS)

eco2-signoff-140: $(ECO2_OUT)/6_eco.gds $(ECO2)/synth/kampala_fwc.v $(FLOW_OUT)/5_final.gds
	signoff run signoff/kampala_fwc_eco2.toml -j 8 --out $(ECO2_SIGNOFF_140) $(SIGNOFF_FLAGS)

eco2-signoff: eco2-signoff-160 eco2-signoff-140

# NETS OF THE CHANGE
# Length, slew and slack at every pin of each net that the ECO touched, on sign-off's
# extraction of the ECO's layout, one corner and grade a session.
ECO2_PATH_CASES := 160_slow 160_fast 140_slow 140_fast
eco2_spef_slow := slow_1p08V_125C
eco2_spef_fast := fast_1p32V_m40C

eco2-paths: $(ECO2_OUT)/6_eco.gds
	for case in $(ECO2_PATH_CASES); do \
	    grade=$${case%%_*}; corner=$${case##*_}; \
	    if [ $$grade = 160 ]; then parasitics=$(ECO2_SIGNOFF_160)/parasitics; else parasitics=$(ECO2_SIGNOFF_140)/parasitics; fi; \
	    if [ $$corner = slow ]; then spef=$$parasitics/$(eco2_spef_slow).spef; else spef=$$parasitics/$(eco2_spef_fast).spef; fi; \
	    ECO_DEF=$(ECO2_OUT)/6_eco.def ECO_SPEF=$$spef ECO_CORNER=$$corner ECO_SDC=constraints/func_$$grade.sdc \
	        ECO_CHANGES=$(ECO2_OUT)/6_eco.changes.rpt ECO_REACH_NS=0.3125 \
	        $(call layout_check,scripts/eco_paths.tcl,) > $(ECO2)/paths_$$case.rpt 2>&1 \
	        || { grep -E '^(FAIL|Error)' $(ECO2)/paths_$$case.rpt; tail -3 $(ECO2)/paths_$$case.rpt; exit 1; }; \
	    sed -n '/^eco paths:/,/^eco reach:/p' $(ECO2)/paths_$$case.rpt; \
	done

# INTEGRATION FIGURES OF THE ECO
# Clock figures and the pin window of both grades on the ECO's layout and extraction. The
# crossings are timed with release 2.1's window, which a chip built for it keeps.
eco2-integration: $(ECO2_OUT)/6_eco.gds $(INTEGRATION)/140/window.txt $(INTEGRATION)/160/window.txt
	$(MAKE) integration-figures pin-window INTEGRATION=$(ECO2)/integration INTEGRATION_DEF=$(ECO2_OUT)/6_eco.def \
	    INTEGRATION_DB=$(ECO2_OUT)/6_eco.odb parasitics_140=$(ECO2_SIGNOFF_140)/parasitics \
	    parasitics_160=$(ECO2_SIGNOFF_160)/parasitics \
	    window_file_140=$(INTEGRATION)/140/window.txt window_file_160=$(INTEGRATION)/160/window.txt

# LAYOUT PICTURE
# Drawn from the ECO's final layout, with the spare clusters framed and the spare cells in
# use marked.
ECO2_CAPTION ?= ECO 2 layout in $(ECO2_OUT)

eco2-picture: $(ECO2_OUT)/6_eco.gds
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(ECO2_OUT)/6_eco.def $(ECO2_OUT)/6_eco.v \
	    doc/images/layout.png "$(ECO2_CAPTION)"
