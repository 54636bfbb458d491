# ECO 1
# The base's RTL, scripts and database stay as they are. The patches of eco/eco1 are applied
# in order to a copy of the sources under build/eco1/src, which the ECO's synthesis, its
# sign-off and its own checks read.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/spec.patch eco/eco1/rtl.patch eco/eco1/bench.patch)
ECO1_COPIED := design.json $(shell git ls-files rtl tb model tests doc 2>/dev/null)

.PHONY: eco1-src

$(ECO1)/src.stamp: $(ECO1_PATCHES) $(ECO1_COPIED) eco/rebase_design.py FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; \
	done
	python3 eco/rebase_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

eco1-src: $(ECO1)/design.json

# SYNTHESIS OF THE PATCHED RTL
# This netlist is the ECO level's synthesized design, which sign-off's equivalence check
# compares with the final netlist of the ECO. It is not laid out.
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')

$(ECO1)/synth.stamp: $(ECO1)/design.json tools/synth.tcl constraints/func.sdc constraints/common.sdc FORCE
	$(stamp)

$(ECO1)/synth/kampala_fwc.v: private RTL_FILES = $(ECO1_RTL)
$(ECO1)/synth/kampala_fwc.v: $(ECO1)/synth.stamp
	$(call synthesize,$(ECO1)/synth)

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth/kampala_fwc.v

# LAYOUT OF THE ECO
# The ECO script works on the base's final database, with spare cells only, and leaves its
# database, DEF, netlist, parasitics and GDS in build/eco1/pnr.
ECO1_OUT := $(ECO1)/pnr

$(ECO1)/eco.stamp: $(FLOW_OUT)/5_final.odb eco/eco1/eco1.tcl eco/eco_queries.tcl $(LAYOUT_COMMON) flow/reports.tcl \
		tools/layout_hooks.tcl scripts/def2gds.py FORCE
	$(stamp)

$(ECO1_OUT)/6_eco.gds: $(ECO1)/eco.stamp | $(FLOW_OUT)/5_final.gds
	$(call layout_eco,eco/eco1/eco1.tcl,$(ECO1_OUT),$(FLOW_OUT))
	cat $(ECO1_OUT)/6_eco.changes.rpt $(ECO1_OUT)/6_eco.rpt
	klayout -zz -r scripts/def2gds.py -rd def_file=$(ECO1_OUT)/6_eco.def -rd gds_file=$@ > $(ECO1_OUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO1_OUT)/gds.log; exit 1; }

.PHONY: eco1
eco1: $(ECO1_OUT)/6_eco.gds $(ECO1)/synth/kampala_fwc.v

# EQUIVALENCE OF THE ECO
# The ECO's final netlist against the patched RTL, and a copy in which the spare and2 that
# masks the ID's bit 0 is an or2, which must be found unequal.
.PHONY: eco1-equiv eco1-equiv-bad

eco1-equiv: private RTL_FILES = $(ECO1_RTL)
eco1-equiv: $(ECO1_OUT)/6_eco.gds $(ECO1)/synth/kampala_fwc.v
	$(call equivalence,$(ECO1_OUT)/6_eco.v,$(ECO1)/synth/stages,$(ECO1)/equiv)

eco1-equiv-bad: private RTL_FILES = $(ECO1_RTL)
eco1-equiv-bad: $(ECO1_OUT)/6_eco.gds $(ECO1)/synth/kampala_fwc.v
	mkdir -p $(ECO1)/equiv-bad
	perl -0pe 's/sg13g2_and2_1(\s+spare_\w+\s*\([^;]*\.X\(eco_read_data_0\))/sg13g2_or2_1$$1/' $(ECO1_OUT)/6_eco.v \
	    > $(ECO1)/equiv-bad/broken.v
	! cmp -s $(ECO1_OUT)/6_eco.v $(ECO1)/equiv-bad/broken.v
	status=0; $(call equivalence,$(ECO1)/equiv-bad/broken.v,$(ECO1)/synth/stages,$(ECO1)/equiv-bad/run) \
	    > $(ECO1)/equiv-bad/log 2>&1 || status=$$?; \
	    tail -1 $(ECO1)/equiv-bad/log; test $$status -eq 1

# OWN CHECKS, VIEWS AND MASKS OF THE ECO
# The base's checks and view rules run again on the ECO's layout. The chains are the
# base's, so the scan check compares them with the base's stitch report. The ECO keeps the
# base's pins and obstructions, so its LEF must equal the base's but for the antenna areas
# of pins whose nets were routed again.
ECO1_CHECKS := CHECKS_LAYOUT=$(ECO1_OUT) CHECKS_STAGE=6_eco CHECKS_OUT=$(ECO1)/checks \
    CHECKS_DESIGN=$(ECO1_SRC)/design.json CHECKS_PLACE_LOG=$(FLOW_OUT)/place.log
ECO1_VIEWS := VIEWS=$(ECO1)/views FINAL_DB=$(ECO1_OUT)/6_eco.odb VIEW_GDS=$(ECO1_OUT)/6_eco.gds

.PHONY: eco1-own-checks eco1-views eco1-masks

eco1-own-checks: $(ECO1_OUT)/6_eco.gds
	$(MAKE) own-checks own-checks-bad $(ECO1_CHECKS)

eco1-views: $(ECO1_OUT)/6_eco.gds
	$(MAKE) views views-bad $(ECO1_VIEWS)
	$(MAKE) build/views/kampala_fwc.lef
	diff <(grep -v ANTENNA build/views/kampala_fwc.lef) <(grep -v ANTENNA $(ECO1)/views/kampala_fwc.lef)
	echo "eco1-views: the LEF has the base's pins and obstructions;" \
	    "$$(diff <(grep ANTENNA build/views/kampala_fwc.lef) <(grep ANTENNA $(ECO1)/views/kampala_fwc.lef) | grep -c '^>') antenna lines differ"

eco1-masks: $(ECO1_OUT)/6_eco.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(FLOW_OUT)/5_final.gds $(ECO1_OUT)/6_eco.gds | tee $(ECO1)/masks.txt

# A copy of the ECO's GDS with one cell moved by a site must fail the mask comparison, and a
# LEF without one pin must differ from the base's.
.PHONY: eco1-checks-bad
eco1-checks-bad: $(ECO1_OUT)/6_eco.gds
	mkdir -p $(ECO1)/bad
	$(PYTHON_EXE) tests/checks/move_cell.py $(ECO1_OUT)/6_eco.gds $(ECO1)/bad/moved.gds
	! $(PYTHON_EXE) scripts/mask_diff.py $(FLOW_OUT)/5_final.gds $(ECO1)/bad/moved.gds > $(ECO1)/bad/masks.log 2>&1
	grep '^FAIL mask_diff: the placed cells differ' $(ECO1)/bad/masks.log
	$(MAKE) build/views/kampala_fwc.lef
	sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' build/views/kampala_fwc.lef > $(ECO1)/bad/pin_missing.lef
	! diff <(grep -v ANTENNA build/views/kampala_fwc.lef) <(grep -v ANTENNA $(ECO1)/bad/pin_missing.lef) > /dev/null
	echo "eco1-checks-bad: the moved cell and the missing pin were found"

# SIGN-OFF OF THE ECO
# The ECO's sign-off runs after the base's, with the same flags. Its test target checks
# the patched sources alone, as make test does for the base.
.PHONY: eco1-signoff eco1-test

eco1-signoff: $(ECO1_OUT)/6_eco.gds $(ECO1)/synth/kampala_fwc.v $(FLOW_OUT)/5_final.gds
	signoff run signoff/kampala_fwc_eco1.toml -j 8 --out build/signoff/eco1-signoff $(SIGNOFF_FLAGS)

eco1-test: $(ECO1)/design.json
	signoff run signoff/kampala_fwc_eco1.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco1-test -j 8

# PATHS THROUGH THE CHANGE
# Worst setup and hold through the spare cells of ECO 1, on sign-off's extraction of the
# ECO's layout, one corner a session.
ECO1_SIGNOFF := build/signoff/eco1-signoff
.PHONY: eco1-paths

eco1-paths: $(ECO1_OUT)/6_eco.gds
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -f $(ECO1_SIGNOFF)/parasitics/$$corner.spef || { echo "eco1-paths: no $$corner.spef, run make eco1-signoff"; exit 1; }; \
	    ECO_DEF=$(ECO1_OUT)/6_eco.def ECO_SPEF=$(ECO1_SIGNOFF)/parasitics/$$corner.spef ECO_CORNER=$${corner%%_*} \
	        ECO_CHANGES=$(ECO1_OUT)/6_eco.changes.rpt openroad -exit -no_splash scripts/eco_paths.tcl \
	        > $(ECO1)/paths_$${corner%%_*}.rpt 2>&1 || { tail -5 $(ECO1)/paths_$${corner%%_*}.rpt; exit 1; }; \
	    sed -n '/^eco paths:/,/^Startpoint/p' $(ECO1)/paths_$${corner%%_*}.rpt | head -n -1; \
	done

# LAYOUT PICTURE
# The picture of the README is drawn from the ECO's final layout, with the spare clusters
# framed and the spare cells in use marked.
.PHONY: eco1-picture
ECO1_CAPTION ?= ECO 1 layout in $(ECO1_OUT)

eco1-picture: $(ECO1_OUT)/6_eco.gds
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(ECO1_OUT)/6_eco.def $(ECO1_OUT)/6_eco.v \
	    doc/images/layout.png "$(ECO1_CAPTION)"
