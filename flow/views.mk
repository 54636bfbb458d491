.PHONY: views views-bad views-lef-compare views-lef-compare-bad views-lef-reference clone-report

# The root Makefile includes this file after its own stages, whose names it uses.
ifndef FLOW_OUT
$(error flow/views.mk needs FLOW_OUT of the root Makefile)
endif

# ONE PARAMETER COPY
# The RTL is built again with PARAM_COPIES = 1 and placed with the flow's own scripts, so
# that the slack of the copied parameter registers can be compared with the design's two.
CLONE := build/clone
CLONE_RTL := $(addprefix $(CLONE)/rtl/,$(notdir $(RTL_FILES)))
CLONE_NETLIST := $(CLONE)/synth/kampala_fwc.v
CLONE_OUT := $(CLONE)/pnr

$(CLONE)/rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

$(CLONE)/rtl/kampala_fwc.sv: rtl/kampala_fwc.sv
	mkdir -p $(@D)
	sed 's/^\( *parameter int PARAM_COPIES *= *\)2\b/\11/' $< > $@
	test "$$(grep -c 'parameter int PARAM_COPIES = 1' $@)" -eq 1

$(CLONE_NETLIST): private RTL_FILES := $(CLONE_RTL)
$(CLONE_NETLIST): $(CLONE_RTL) tools/synth.tcl constraints/func_160.sdc constraints/func_mode.sdc constraints/common.sdc
	$(call synthesize,$(@D))

CLONE_LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/queries.tcl constraints/layout.sdc \
    constraints/common.sdc tools/layout_hooks.tcl

$(CLONE_OUT)/1_floorplan.odb $(CLONE_OUT)/2_place.odb: private FLOW_OUT := $(CLONE_OUT)
$(CLONE_OUT)/1_floorplan.odb $(CLONE_OUT)/2_place.odb: private NETLIST := $(CLONE_NETLIST)

$(CLONE_OUT)/1_floorplan.odb: $(CLONE_NETLIST) $(CLONE_LAYOUT_COMMON) flow/floorplan.tcl \
		flow/scan_swap.tcl flow/pdn.tcl
	$(call layout,floorplan)

$(CLONE_OUT)/2_place.odb: $(CLONE_OUT)/1_floorplan.odb $(CLONE_LAYOUT_COMMON) flow/place.tcl \
		flow/scan_stitch.tcl flow/reports.tcl flow/report_stages.tcl
	$(call layout,place)
	cat $(CLONE_OUT)/2_place.rpt

# CLONE REPORT
# Each placed database, with one copy and with the design's two, gets a session of its own.
PLACED_TWO := $(FLOW_OUT)/2_place.odb

$(CLONE)/one/clones.rpt: private FLOW_OUT := $(CLONE)/one
$(CLONE)/one/clones.rpt: private export PLACED_DB := $(CLONE_OUT)/2_place.odb
$(CLONE)/one/clones.rpt: $(CLONE_OUT)/2_place.odb

$(CLONE)/two/clones.rpt: private FLOW_OUT := $(CLONE)/two
$(CLONE)/two/clones.rpt: private export PLACED_DB := $(PLACED_TWO)
$(CLONE)/two/clones.rpt: $(PLACED_TWO)

$(CLONE)/one/clones.rpt $(CLONE)/two/clones.rpt: flow/report_clones.tcl flow/report_stages.tcl
	$(call layout,report_clones)
	test "$$(grep -c '^s[0-9][0-9] ' $(@D)/fit_stages.rpt)" -ge 16

clone-report: $(CLONE)/one/clones.rpt $(CLONE)/two/clones.rpt
	for copies in one two; do echo "$$copies copies"; cat $(CLONE)/$$copies/clones.rpt; done
	paste $(CLONE)/one/fit_stages.rpt $(CLONE)/two/fit_stages.rpt
	paste $(CLONE)/one/valid.rpt $(CLONE)/two/valid.rpt

# HAND-OFF VIEWS
# Each corner's parasitics and timing model come from a session with that corner alone.
# A session's folder under sessions/ names its step for flow/views.tcl. The models are
# written at the grade the layout is built against, and the slow model is written again
# at the other grade for the check.
VIEWS := build/views
VIEW_CORNERS := slow typ fast
export VIEW_GRADES := 140 160
export VIEW_MODEL_GRADE := 160
export VIEW_MODEL_CHECKS := $(foreach grade,$(filter-out $(VIEW_MODEL_GRADE),$(VIEW_GRADES)),slow_$(grade))
FINAL_DB := $(FLOW_OUT)/5_final.odb
VIEW_GDS := $(FLOW_OUT)/5_final.gds
VIEW_INPUTS := $(VIEW_GDS) flow/views.tcl constraints/func_mode.sdc constraints/common.sdc

$(VIEWS)/%: export VIEWS_OUT := $(VIEWS)
$(VIEWS)/%: export FINAL_DB := $(FINAL_DB)

$(VIEWS)/kampala_fwc_%.lib $(VIEWS)/kampala_fwc_%.spef: private FLOW_OUT = $(VIEWS)/sessions/$*
$(VIEWS)/kampala_fwc_%.lib $(VIEWS)/kampala_fwc_%.spef: $(VIEW_INPUTS) constraints/views.sdc \
		constraints/func_$(VIEW_MODEL_GRADE).sdc
	$(call layout,views)

$(VIEWS)/sessions/slow_%/kampala_fwc_slow.lib: private FLOW_OUT = $(@D)
$(VIEWS)/sessions/slow_%/kampala_fwc_slow.lib: $(VIEW_INPUTS) constraints/views.sdc constraints/func_%.sdc
	$(call layout,views)

$(VIEWS)/kampala_fwc.lef $(VIEWS)/kampala_fwc.v: private FLOW_OUT := $(VIEWS)/sessions/block
$(VIEWS)/kampala_fwc.lef $(VIEWS)/kampala_fwc.v &: $(VIEW_INPUTS)
	$(call layout,views)

$(VIEWS)/kampala_fwc_func_%.sdc: private FLOW_OUT = $(VIEWS)/sessions/func_$*
$(VIEWS)/kampala_fwc_func_%.sdc: $(VIEW_INPUTS) constraints/func_%.sdc
	$(call layout,views)

$(VIEWS)/kampala_fwc_shift.sdc: private FLOW_OUT := $(VIEWS)/sessions/shift
$(VIEWS)/kampala_fwc_shift.sdc: $(VIEW_INPUTS) constraints/shift.sdc
	$(call layout,views)

$(VIEWS)/kampala_fwc.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

# CHECKS
FUNC_SDC := $(foreach grade,$(VIEW_GRADES),$(VIEWS)/kampala_fwc_func_$(grade).sdc)
COMPARED_MODELS := $(foreach step,$(VIEW_MODEL_CHECKS),$(VIEWS)/sessions/$(step)/kampala_fwc_$(firstword $(subst _, ,$(step))).lib)

$(VIEWS)/sessions/check_%/pass: private FLOW_OUT = $(VIEWS)/sessions/check_$*
$(VIEWS)/sessions/check_%/pass: $(VIEWS)/kampala_fwc_%.lib $(VIEWS)/kampala_fwc_%.spef $(VIEWS)/kampala_fwc.v \
		$(VIEWS)/kampala_fwc.lef $(FUNC_SDC) $(VIEWS)/kampala_fwc_shift.sdc $(COMPARED_MODELS)
	$(call layout,views)
	grep '^check:' $(@D)/views.log
	touch $@

VIEW_FILES := $(addprefix $(VIEWS)/kampala_fwc,.gds .lef .v _shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)) $(FUNC_SDC)

views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sessions/check_$(corner)/pass)
	ls -l $(VIEWS)

# A LEF without one pin, a SPEF without one net, a model with one pin renamed, a 140 MHz
# SDC with the 160 MHz clock period and one input delay changed, and a 140 MHz model that
# differs from the renamed one in one value must give eight failures: three from the
# renamed pin, two from the SDC and one each from the others. The session's errors are
# ignored here and its log is counted instead.
BAD_VIEWS := $(VIEWS)/bad

$(BAD_VIEWS)/check_slow/views.log: private FLOW_OUT := $(BAD_VIEWS)/check_slow
$(BAD_VIEWS)/check_slow/views.log: private export VIEWS_OUT := $(BAD_VIEWS)
$(BAD_VIEWS)/check_slow/views.log: $(VIEW_FILES) $(COMPARED_MODELS) flow/views.tcl FORCE
	mkdir -p $(BAD_VIEWS)/sessions/slow_140
	ln -sf ../kampala_fwc.v ../kampala_fwc_func_160.sdc ../kampala_fwc_shift.sdc $(BAD_VIEWS)/
	sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' $(VIEWS)/kampala_fwc.lef > $(BAD_VIEWS)/kampala_fwc.lef
	awk '/^\*D_NET \*1 /{skip = 1} !skip{print} skip && /^\*END/{skip = 0}' $(VIEWS)/kampala_fwc_slow.spef \
	    > $(BAD_VIEWS)/kampala_fwc_slow.spef
	sed 's/pin("adc_valid")/pin("adc_valid_renamed")/' $(VIEWS)/kampala_fwc_slow.lib > $(BAD_VIEWS)/kampala_fwc_slow.lib
	sed -e 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period 6.2500 /' \
	    -e '0,/^\(set_input_delay\) 2\.9000 /s//\1 3.9000 /' \
	    $(VIEWS)/kampala_fwc_func_140.sdc > $(BAD_VIEWS)/kampala_fwc_func_140.sdc
	test "$$(diff $(VIEWS)/kampala_fwc_func_140.sdc $(BAD_VIEWS)/kampala_fwc_func_140.sdc | grep -c '^>')" -eq 2
	sed '0,/values("[-0-9.]*,/s//values("9.99999,/' $(BAD_VIEWS)/kampala_fwc_slow.lib \
	    > $(BAD_VIEWS)/sessions/slow_140/kampala_fwc_slow.lib
	test "$$(diff $(BAD_VIEWS)/kampala_fwc_slow.lib $(BAD_VIEWS)/sessions/slow_140/kampala_fwc_slow.lib | grep -c '^>')" -eq 1
	$(call layout,views)

.IGNORE: $(BAD_VIEWS)/check_slow/views.log

views-bad: $(BAD_VIEWS)/check_slow/views.log
	grep '^FAIL' $<
	grep -q '^FAIL func SDC 140: clk has a period of 6.250000 ns, expected 7.143 ns' $<
	grep -q '^FAIL model slow: the model written at grade 140 differs' $<
	test "$$(grep -c '^FAIL' $<)" -eq 8
	grep -q 'views: 8 checks failed' $<

# ABSTRACT AGAINST RELEASE 1.2
# The chip's floorplan is fixed by release 1.2, so the abstract must keep its outline, its
# pins in their order and their shapes. Obstructions are only reported. COMPARE_LEF can
# name another abstract, such as release 1.2's own.
# Release 2.2's abstract, which a chip built for it holds, is compared as well.
LEF_REFERENCE := flow/release12_abstract.txt
LEF_REFERENCE_22 := flow/release22_abstract.txt
COMPARE_LEF ?= $(VIEWS)/kampala_fwc.lef

views-lef-compare: $(COMPARE_LEF) $(LEF_REFERENCE) $(LEF_REFERENCE_22)
	python3 scripts/lef_compare.py compare $(LEF_REFERENCE) $(COMPARE_LEF)
	python3 scripts/lef_compare.py compare $(LEF_REFERENCE_22) $(COMPARE_LEF)

# RELEASE_LEF names the abstract that make views writes at commit 4290f26.
views-lef-reference:
	test -f "$(RELEASE_LEF)" || { echo "views-lef-reference: set RELEASE_LEF to the abstract of release 1.2"; exit 1; }
	python3 scripts/lef_compare.py extract --source "the abstract of release 1.2 (make views at commit 4290f26)" \
	    $(RELEASE_LEF) $(LEF_REFERENCE)

# Each fault is planted in a copy of the views' abstract and compared with a reference
# written from the unchanged file, which must pass first. The comparison must exit with 1
# (differences, not a file it cannot read) and give exactly the expected reasons.
LEF_BAD := $(VIEWS)/lef-bad

# lef_bad NAME, COUNT, PATTERN: the comparison of NAME.lef gives COUNT failures, one of them PATTERN
define lef_bad
status=0; python3 scripts/lef_compare.py compare $(LEF_BAD)/reference.txt $(LEF_BAD)/$(1).lef \
    > $(LEF_BAD)/$(1).log || status=$$?; \
test $$status -eq 1 || { echo "$(1): exit code $$status, expected 1"; exit 1; }; \
grep -E '$(3)' $(LEF_BAD)/$(1).log; \
test "$$(grep -c '^FAIL' $(LEF_BAD)/$(1).log)" -eq $(2) || { cat $(LEF_BAD)/$(1).log; exit 1; }
endef

views-lef-compare-bad: $(VIEWS)/kampala_fwc.lef
	mkdir -p $(LEF_BAD)
	python3 scripts/lef_compare.py extract --source "the views' own abstract" $< $(LEF_BAD)/reference.txt
	python3 scripts/lef_compare.py compare $(LEF_BAD)/reference.txt $< > $(LEF_BAD)/unchanged.log
	python3 tests/checks/plant_lef.py move adc_valid --lef $< --out $(LEF_BAD)/moved.lef
	$(call lef_bad,moved,1,^FAIL shape adc_valid: .* is moved by \((0, -?0.42|-?0.48, 0)\) um)
	python3 tests/checks/plant_lef.py swap clk cfg_clk --lef $< --out $(LEF_BAD)/swapped.lef
	$(call lef_bad,swapped,3,^FAIL edge top: 2 of [0-9]+ pins stand in other places)
	grep -q '^FAIL shape clk: ' $(LEF_BAD)/swapped.log
	grep -q '^FAIL shape cfg_clk: ' $(LEF_BAD)/swapped.log
	python3 tests/checks/plant_lef.py relist clk cfg_clk --lef $< --out $(LEF_BAD)/relisted.lef
	$(call lef_bad,relisted,1,^FAIL order: 2 pins are listed in other places)
	echo "views-lef-compare-bad: the moved, swapped and relisted pins were found"
