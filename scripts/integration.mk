# INTEGRATION FIGURES
# Clock latency, skew, crossing slack and leakage of the final layout, one session for each
# mode and corner, on the SPEF of that corner from the whole sign-off. The root Makefile
# includes this file after its own stages, whose names it uses.
.PHONY: integration-figures integration-figures-bad clock-arrivals clock-arrivals-bad

INTEGRATION := build/integration
INTEGRATION_DEF := $(FLOW_OUT)/5_final.def
INTEGRATION_PARASITICS := build/signoff/flow-signoff/parasitics
INTEGRATION_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
spef_slow := slow_1p08V_125C
spef_typ := typ_1p20V_25C
spef_fast := fast_1p32V_m40C
sdc_func := constraints/func_140.sdc
sdc_shift := constraints/shift.sdc

# run_figures MODE, CORNER, SDC, SPEF: runs the script on the final DEF
define run_figures
FIGURES_MODE=$(1) FIGURES_CORNER=$(2) FIGURES_SDC=$(3) FIGURES_SPEF=$(4) \
    $(call layout_check,scripts/integration_figures.tcl,$(INTEGRATION_DEF))
endef

$(INTEGRATION)/figures/%.rpt: private mode = $(word 1,$(subst _, ,$*))
$(INTEGRATION)/figures/%.rpt: private corner = $(word 2,$(subst _, ,$*))
$(INTEGRATION)/figures/%.rpt: scripts/integration_figures.tcl $(INTEGRATION_DEF) constraints/func_140.sdc \
		constraints/shift.sdc constraints/common.sdc \
		$(foreach corner,slow typ fast,$(INTEGRATION_PARASITICS)/$(spef_$(corner)).spef)
	mkdir -p $(@D)
	$(call run_figures,$(mode),$(corner),$(sdc_$(mode)),$(INTEGRATION_PARASITICS)/$(spef_$(corner)).spef) \
	    > $(@D)/$*.log 2>&1 || { grep -E '^(FAIL|Error)' $(@D)/$*.log; exit 1; }
	grep -E '^(parasitics|latency|sinks|crossing|pin_skew|leakage) ' $(@D)/$*.log > $@

# The chip may skew the two clock pins by as much as the worst crossing slack allows.
integration-figures: $(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION)/figures/$(session).rpt) \
		$(INTEGRATION)/arrivals_clk_slow.txt
	cat $(filter %.rpt,$^) > $(INTEGRATION)/figures.txt
	grep -E '^(latency|leakage) ' $(INTEGRATION)/figures.txt
	awk '$$1 == "pin_skew" { if (!seen || $$5 + 0 < late) late = $$5 + 0; if (!seen || $$7 + 0 < early) early = $$7 + 0; seen = 1 } \
	    END { if (!seen) exit 1; printf "pin_skew cfg_clk_late %.3f cfg_clk_early %.3f\n", late, early }' \
	    $(INTEGRATION)/figures.txt | tee -a $(INTEGRATION)/figures.txt

# Clock arrival at every clk sink at the slow corner, by class: free and gated registers,
# each through-bus window, clock gates and SRAMs, with the earliest and latest registers.
$(INTEGRATION)/arrivals_clk_slow.txt: scripts/clock_arrivals.tcl flow/queries.tcl $(FLOW_OUT)/5_final.odb \
		constraints/func_140.sdc $(INTEGRATION_PARASITICS)/$(spef_slow).spef
	mkdir -p $(@D)
	ARRIVALS_DB=$(FLOW_OUT)/5_final.odb ARRIVALS_PARASITICS=$(INTEGRATION_PARASITICS)/$(spef_slow).spef \
	    ARRIVALS_SDC=constraints/func_140.sdc ARRIVALS_CORNER=slow ARRIVALS_EXTREMES=10 \
	    $(call layout_check,scripts/clock_arrivals.tcl,) > $(@D)/arrivals_clk_slow.log 2>&1 \
	    || { grep -E '^Error' $(@D)/arrivals_clk_slow.log; exit 1; }
	grep -E '^(arrivals|class|bin|[0-9]|earliest|latest) ' $(@D)/arrivals_clk_slow.log > $@
	grep -E '^class ' $@

clock-arrivals: $(INTEGRATION)/arrivals_clk_slow.txt

# A missing SPEF and a SPEF without its first net must each stop the script.
clock-arrivals-bad: | $(FLOW_OUT)/5_final.gds
	mkdir -p $(INTEGRATION)/bad
	awk '/^\*D_NET / && !done {skip = 1; done = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	    $(INTEGRATION_PARASITICS)/$(spef_slow).spef > $(INTEGRATION)/bad/arrivals_net_missing.spef
	for case in "none.spef|missing input" "arrivals_net_missing.spef|loaded drivers without parasitics"; do \
	    IFS='|' read -r spef pattern <<< "$$case"; \
	    log=$(INTEGRATION)/bad/arrivals_$$spef.log; \
	    if ARRIVALS_DB=$(FLOW_OUT)/5_final.odb ARRIVALS_PARASITICS=$(INTEGRATION)/bad/$$spef \
	        ARRIVALS_SDC=constraints/func_140.sdc ARRIVALS_CORNER=slow \
	        $(call layout_check,scripts/clock_arrivals.tcl,) > $$log 2>&1; then \
	        echo "$$spef: passed on its bad input"; exit 1; \
	    fi; \
	    grep -E "$$pattern" $$log || { echo "$$spef: failed without the expected reason"; exit 1; }; \
	done

# A missing SPEF, a SPEF without its first net and a cfg_clk that reaches no register must
# each stop the script with the expected reason.
INTEGRATION_BAD := $(INTEGRATION)/bad

integration-figures-bad: $(INTEGRATION_DEF)
	mkdir -p $(INTEGRATION_BAD)
	awk '/^\*D_NET / && !done {skip = 1; done = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	    $(INTEGRATION_PARASITICS)/$(spef_slow).spef > $(INTEGRATION_BAD)/net_missing.spef
	sed 's/-name cfg_clk \(.*\) \[get_ports cfg_clk\]/-name cfg_clk \1 [get_ports adc_valid]/' \
	    constraints/func_mode.sdc > $(INTEGRATION_BAD)/no_sinks_mode.sdc
	! grep -q 'cfg_clk .*\[get_ports cfg_clk\]' $(INTEGRATION_BAD)/no_sinks_mode.sdc
	printf 'set clk_period 7.143\nsource $(INTEGRATION_BAD)/no_sinks_mode.sdc\n' > $(INTEGRATION_BAD)/no_sinks.sdc
	passed=0; failed=0; \
	for case in \
	    "missing_spef|figures: missing input .*none.spef|$(INTEGRATION_BAD)/none.spef|constraints/func_140.sdc" \
	    "net_missing|^FAIL SPEF: 0 drivers annotated in part and 1 loaded drivers|$(INTEGRATION_BAD)/net_missing.spef|constraints/func_140.sdc" \
	    "no_sinks|^FAIL cfg_clk: no register or SRAM clock pin|$(INTEGRATION_PARASITICS)/$(spef_slow).spef|$(INTEGRATION_BAD)/no_sinks.sdc"; do \
	    IFS='|' read -r name pattern spef sdc <<< "$$case"; \
	    log=$(INTEGRATION_BAD)/$$name.log; \
	    if $(call run_figures,func,slow,$$sdc,$$spef) > $$log 2>&1; then \
	        echo "$$name: passed on its bad input"; failed=$$((failed + 1)); \
	    elif grep -q -E "$$pattern" $$log; then \
	        grep -E "$$pattern" $$log | head -1; passed=$$((passed + 1)); \
	    else \
	        echo "$$name: failed without the expected reason, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "integration-figures-bad: $$passed failed as they should, $$failed did not"; \
	test $$failed -eq 0
