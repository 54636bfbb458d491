.PHONY: views views-bad clone-report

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
# A session's folder under sessions/ names its step for flow/views.tcl.
# The ECO level makes its views with these three set on make's line.
VIEWS := build/views
VIEW_CORNERS := slow typ fast
FINAL_DB := $(FLOW_OUT)/5_final.odb
VIEW_GDS := $(FLOW_OUT)/5_final.gds
VIEW_INPUTS := $(VIEW_GDS) flow/views.tcl constraints/func_160.sdc constraints/func_mode.sdc \
    constraints/common.sdc

$(VIEWS)/%: export VIEWS_OUT := $(VIEWS)
$(VIEWS)/%: export FINAL_DB := $(FINAL_DB)

$(VIEWS)/kampala_fwc_%.lib $(VIEWS)/kampala_fwc_%.spef: private FLOW_OUT = $(VIEWS)/sessions/$*
$(VIEWS)/kampala_fwc_%.lib $(VIEWS)/kampala_fwc_%.spef: $(VIEW_INPUTS) constraints/views.sdc
	$(call layout,views)

$(VIEWS)/kampala_fwc.lef $(VIEWS)/kampala_fwc.v $(VIEWS)/kampala_fwc_func.sdc: private FLOW_OUT := $(VIEWS)/sessions/block
$(VIEWS)/kampala_fwc.lef $(VIEWS)/kampala_fwc.v $(VIEWS)/kampala_fwc_func.sdc &: $(VIEW_INPUTS)
	$(call layout,views)

$(VIEWS)/kampala_fwc_shift.sdc: private FLOW_OUT := $(VIEWS)/sessions/shift
$(VIEWS)/kampala_fwc_shift.sdc: $(VIEW_INPUTS) constraints/shift.sdc
	$(call layout,views)

$(VIEWS)/kampala_fwc.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

# CHECKS
$(VIEWS)/sessions/check_%/pass: private FLOW_OUT = $(VIEWS)/sessions/check_$*
$(VIEWS)/sessions/check_%/pass: $(VIEWS)/kampala_fwc_%.lib $(VIEWS)/kampala_fwc_%.spef $(VIEWS)/kampala_fwc.v \
		$(VIEWS)/kampala_fwc.lef $(VIEWS)/kampala_fwc_func.sdc $(VIEWS)/kampala_fwc_shift.sdc
	$(call layout,views)
	grep '^check:' $(@D)/views.log
	touch $@

VIEW_FILES := $(addprefix $(VIEWS)/kampala_fwc,.gds .lef .v _func.sdc _shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sessions/check_$(corner)/pass)
	ls -l $(VIEWS)

# A LEF without one pin, a SPEF without one net and a model with one pin renamed must give
# five failures, three of them from the model. The session's errors are ignored here and
# its log is counted instead.
BAD_VIEWS := $(VIEWS)/bad

$(BAD_VIEWS)/check_slow/views.log: private FLOW_OUT := $(BAD_VIEWS)/check_slow
$(BAD_VIEWS)/check_slow/views.log: private export VIEWS_OUT := $(BAD_VIEWS)
$(BAD_VIEWS)/check_slow/views.log: $(VIEW_FILES) flow/views.tcl FORCE
	mkdir -p $(BAD_VIEWS)
	ln -sf ../kampala_fwc.v ../kampala_fwc_func.sdc ../kampala_fwc_shift.sdc $(BAD_VIEWS)/
	sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' $(VIEWS)/kampala_fwc.lef > $(BAD_VIEWS)/kampala_fwc.lef
	awk '/^\*D_NET \*1 /{skip = 1} !skip{print} skip && /^\*END/{skip = 0}' $(VIEWS)/kampala_fwc_slow.spef \
	    > $(BAD_VIEWS)/kampala_fwc_slow.spef
	sed 's/pin("adc_valid")/pin("adc_valid_renamed")/' $(VIEWS)/kampala_fwc_slow.lib > $(BAD_VIEWS)/kampala_fwc_slow.lib
	$(call layout,views)

.IGNORE: $(BAD_VIEWS)/check_slow/views.log

views-bad: $(BAD_VIEWS)/check_slow/views.log
	grep '^FAIL' $<
	test "$$(grep -c '^FAIL' $<)" -eq 5
	grep -q 'views: 5 checks failed' $<
