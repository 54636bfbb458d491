.PHONY: views clone-report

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
$(CLONE_NETLIST): $(CLONE_RTL) tools/synth.tcl constraints/func.sdc constraints/common.sdc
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
