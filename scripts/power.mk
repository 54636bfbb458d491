# POWER BREAKDOWN
# The sign-off power table of each grade, grouped by cell class and by unit, with the
# share of workload cycles for which each clock gate is open, the load share of every
# register on the free-running clock and the SRAM accesses. The router's own power
# report on the same activity and extraction is written beside it for comparison.
.PHONY: power-breakdown

POWER := build/power
POWER_GRADES := 140 160
power_signoff_140 := build/signoff/flow-signoff
power_signoff_160 := build/signoff/flow-signoff-160

define power_grade
$(POWER)/$(1)/layout_power.json: scripts/power_report.tcl flow/queries.tcl $(FLOW_OUT)/5_final.odb $(func_sdc_$(1)) \
		constraints/func_mode.sdc constraints/common.sdc $(power_signoff_$(1))/report.json
	mkdir -p $$(@D)
	POWER_DB=$(FLOW_OUT)/5_final.odb POWER_SPEF=$(power_signoff_$(1))/parasitics/typ_1p20V_25C.spef \
	    POWER_SDC=$(func_sdc_$(1)) POWER_ACTIVITY=$(power_signoff_$(1))/activity/activity.tcl POWER_TABLE=$$@ \
	    $$(call layout_check,scripts/power_report.tcl,) > $$(@D)/layout_power.log 2>&1 \
	    || { grep -E '^Error' $$(@D)/layout_power.log; exit 1; }
	grep -A9 '^Group' $$(@D)/layout_power.log > $$(@D)/layout_groups.txt

$(POWER)/$(1)/breakdown.txt: scripts/power_breakdown.py $(POWER)/$(1)/layout_power.json
	python3 scripts/power_breakdown.py $(power_signoff_$(1)) $(power_signoff_$(1))/layout/final.v $$@ $(POWER)/$(1)/layout_power.json
	sed -n '1,/^## Clock gates/p' $$@

power-breakdown-$(1): $(POWER)/$(1)/breakdown.txt
.PHONY: power-breakdown-$(1)
endef

$(foreach grade,$(POWER_GRADES),$(eval $(call power_grade,$(grade))))

power-breakdown: $(foreach grade,$(POWER_GRADES),power-breakdown-$(grade))
