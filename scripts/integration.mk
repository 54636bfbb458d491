# INTEGRATION FIGURES
# Clock latency, skew, crossing slack and leakage of the final layout for each speed grade,
# one session for each mode and corner, on the SPEF of that corner from the grade's sign-off.
# The root Makefile includes this file after its own stages, whose names it uses.
.PHONY: integration-figures integration-figures-bad clock-arrivals clock-arrivals-bad \
	pin-window pin-window-bad

INTEGRATION := build/integration
INTEGRATION_DEF := $(FLOW_OUT)/5_final.def
INTEGRATION_DB := $(FLOW_OUT)/5_final.odb
INTEGRATION_GRADES := 140 160
INTEGRATION_CORNERS := slow typ fast
INTEGRATION_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(INTEGRATION_CORNERS),$(mode)_$(corner)))
spef_slow := slow_1p08V_125C
spef_typ := typ_1p20V_25C
spef_fast := fast_1p32V_m40C
sdc_shift := constraints/shift.sdc

# GRADES
# Both grades share one layout and so one extraction, but each reads its own sign-off's.
func_sdc_140 := constraints/func_140.sdc
func_sdc_160 := constraints/func_160.sdc
parasitics_140 := build/signoff/flow-signoff/parasitics
parasitics_160 := build/signoff/flow-signoff-160/parasitics

# The planted faults take one grade. Both grades run the same scripts and differ only in
# the constraint file and the SPEF folder.
INTEGRATION_BAD_GRADE ?= 140
INTEGRATION_BAD := $(INTEGRATION)/bad

# run_figures MODE, CORNER, SDC, SPEF: runs the script on the final DEF
define run_figures
FIGURES_MODE=$(1) FIGURES_CORNER=$(2) FIGURES_SDC=$(3) FIGURES_SPEF=$(4) \
    $(call layout_check,scripts/integration_figures.tcl,$(INTEGRATION_DEF))
endef

# run_arrivals SDC, SPEF, SPARES: runs the arrival script on the final database at slow
define run_arrivals
ARRIVALS_DB=$(INTEGRATION_DB) ARRIVALS_PARASITICS=$(2) ARRIVALS_SDC=$(1) ARRIVALS_CORNER=slow \
    ARRIVALS_EXTREMES=10 ARRIVALS_SPARES='$(3)' $(call layout_check,scripts/clock_arrivals.tcl,)
endef

# run_window CORNER, SDC, SPEF, LATE, EARLY: re-times the crossings with cfg_clk shifted
define run_window
WINDOW_CORNER=$(1) WINDOW_SDC=$(2) WINDOW_SPEF=$(3) WINDOW_LATE=$(4) WINDOW_EARLY=$(5) \
    $(call layout_check,scripts/pin_window.tcl,$(INTEGRATION_DEF))
endef

# Spare flops by instance name, as the spare-cell step writes them.
SPARE_FLOPS := ^spare_[0-9]+_sdfrbpq_1_[0-9]+$$

# The pin window is timed at the bounds that the layout's own figures give, unless
# window_file_GRADE names another layout's window file.
window_file_140 ?= $(INTEGRATION)/140/window.txt
window_file_160 ?= $(INTEGRATION)/160/window.txt

# integration_grade GRADE: figures, clock arrivals and pin window of one grade
define integration_grade
$(INTEGRATION)/$(1)/figures/%.rpt: private mode = $$(word 1,$$(subst _, ,$$*))
$(INTEGRATION)/$(1)/figures/%.rpt: private corner = $$(word 2,$$(subst _, ,$$*))
$(INTEGRATION)/$(1)/figures/%.rpt: private sdc_func = $(func_sdc_$(1))
$(INTEGRATION)/$(1)/figures/%.rpt: scripts/integration_figures.tcl $(INTEGRATION_DEF) $(func_sdc_$(1)) \
		constraints/func_mode.sdc constraints/shift.sdc constraints/common.sdc \
		$(foreach corner,$(INTEGRATION_CORNERS),$(parasitics_$(1))/$(spef_$(corner)).spef)
	mkdir -p $$(@D)
	$$(call run_figures,$$(mode),$$(corner),$$(sdc_$$(mode)),$(parasitics_$(1))/$$(spef_$$(corner)).spef) \
	    > $$(@D)/$$*.log 2>&1 || { grep -E '^(FAIL|Error)' $$(@D)/$$*.log; exit 1; }
	grep -E '^(parasitics|latency|sinks|crossing|pin_skew|leakage) ' $$(@D)/$$*.log > $$@

# The window is the worst over the corners of mode func.
$(INTEGRATION)/$(1)/window.txt: $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION)/$(1)/figures/func_$(corner).rpt)
	awk '$$$$1 == "pin_skew" && $$$$2 == "func" { \
	        if (!count || $$$$5 + 0 < late) late = $$$$5 + 0; if (!count || $$$$7 + 0 < early) early = $$$$7 + 0; count++ } \
	    END { if (count != $(words $(INTEGRATION_CORNERS))) { print "window: " count " of $(words $(INTEGRATION_CORNERS)) corners give a pin_skew line"; exit 1 } \
	        printf "pin_skew $(1) cfg_clk_late %.3f cfg_clk_early %.3f\n", late, early }' $$^ > $$@
	cat $$@

$(INTEGRATION)/$(1)/figures.txt: $(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION)/$(1)/figures/$(session).rpt) \
		$(INTEGRATION)/$(1)/window.txt
	cat $$^ > $$@

integration-figures-$(1): $(INTEGRATION)/$(1)/figures.txt $(INTEGRATION)/$(1)/arrivals_clk_slow.txt
	grep -E '^(latency|leakage|pin_skew) ' $(INTEGRATION)/$(1)/figures.txt

# Clock arrival at every clk sink at the slow corner, by class: free and gated registers,
# each through-bus window, clock gates and SRAMs, with the earliest and latest registers,
# the skew of functional and spare flops and the mean arrival of both clocks.
$(INTEGRATION)/$(1)/arrivals_clk_slow.txt: scripts/clock_arrivals.tcl flow/queries.tcl $(INTEGRATION_DB) \
		$(func_sdc_$(1)) constraints/func_mode.sdc constraints/common.sdc $(parasitics_$(1))/$(spef_slow).spef
	mkdir -p $$(@D)
	$$(call run_arrivals,$(func_sdc_$(1)),$(parasitics_$(1))/$(spef_slow).spef,$$(SPARE_FLOPS)) \
	    > $$(@D)/arrivals_clk_slow.log 2>&1 || { grep -E '^Error' $$(@D)/arrivals_clk_slow.log; exit 1; }
	grep -E '^(arrivals|class|bin|[0-9]|earliest|latest|skew|mean) ' $$(@D)/arrivals_clk_slow.log > $$@
	grep -E '^(class|skew|mean) ' $$@

clock-arrivals-$(1): $(INTEGRATION)/$(1)/arrivals_clk_slow.txt

# PIN WINDOW
# The crossings are timed again at every corner with cfg_clk late by the window's late
# bound and then early by its early bound. Each session fails on a slack below -0.001 ns.
$(INTEGRATION)/$(1)/pin_window/%.rpt: scripts/pin_window.tcl $(window_file_$(1)) $(INTEGRATION_DEF) \
		$(func_sdc_$(1)) constraints/func_mode.sdc constraints/common.sdc \
		$(foreach corner,$(INTEGRATION_CORNERS),$(parasitics_$(1))/$(spef_$(corner)).spef)
	mkdir -p $$(@D)
	read -r label grade late_label late early_label early < $(window_file_$(1)); \
	$$(call run_window,$$*,$(func_sdc_$(1)),$(parasitics_$(1))/$$(spef_$$*).spef,$$$$late,$$$$early) \
	    > $$(@D)/$$*.log 2>&1 || { grep -E '^(FAIL|Error)' $$(@D)/$$*.log; exit 1; }
	grep -E '^(parasitics|crossing|pin_window) ' $$(@D)/$$*.log > $$@

pin-window-$(1): $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION)/$(1)/pin_window/$(corner).rpt)
	grep -h -E '^crossing ' $$^
	read -r label grade late_label late early_label early < $(window_file_$(1)); \
	awk -v late=$$$$late -v early=$$$$early '$$$$1 == "crossing" { \
	        if (!count || $$$$8 + 0 < worst) { worst = $$$$8 + 0; where = $$$$2 " " $$$$3 " " $$$$5 " " $$$$6 " " $$$$7 } count++ } \
	    END { if (count != 8 * $(words $(INTEGRATION_CORNERS))) { print "FAIL pin_window: " count " crossing slacks, expected " 8 * $(words $(INTEGRATION_CORNERS)); exit 1 } \
	        printf "pin_window $(1) cfg_clk_late %.3f cfg_clk_early %.3f worst %.3f (%s) passed\n", late, early, worst, where }' $$^

.PHONY: integration-figures-$(1) clock-arrivals-$(1) pin-window-$(1)
endef

$(foreach grade,$(INTEGRATION_GRADES),$(eval $(call integration_grade,$(grade))))

integration-figures: $(foreach grade,$(INTEGRATION_GRADES),integration-figures-$(grade))
clock-arrivals: $(foreach grade,$(INTEGRATION_GRADES),clock-arrivals-$(grade))
pin-window: $(foreach grade,$(INTEGRATION_GRADES),pin-window-$(grade))

# PLANTED FAULTS
# bad_case NAME, PATTERN, COMMAND: the command must exit non-zero with PATTERN in its log
define bad_case
if $(3) > $(INTEGRATION_BAD)/$(1).log 2>&1; then \
    echo "$(1): passed on its bad input"; failed=$$((failed + 1)); \
elif grep -q -E "$(2)" $(INTEGRATION_BAD)/$(1).log; then \
    grep -E "$(2)" $(INTEGRATION_BAD)/$(1).log | head -1; passed=$$((passed + 1)); \
else \
    echo "$(1): failed without the expected reason, see $(INTEGRATION_BAD)/$(1).log"; failed=$$((failed + 1)); \
fi;
endef

bad_sdc := $(func_sdc_$(INTEGRATION_BAD_GRADE))
bad_parasitics := $(parasitics_$(INTEGRATION_BAD_GRADE))

$(INTEGRATION_BAD)/net_missing.spef: $(bad_parasitics)/$(spef_slow).spef
	mkdir -p $(@D)
	awk '/^\*D_NET / && !done {skip = 1; done = 1} !skip {print} skip && /^\*END/ {skip = 0}' $< > $@

# A missing SPEF, a SPEF without its first net and a spare-flop pattern that matches no
# instance must each stop the arrival script.
clock-arrivals-bad: $(INTEGRATION_BAD)/net_missing.spef | $(FLOW_OUT)/5_final.gds
	passed=0; failed=0; \
	$(call bad_case,arrivals_missing_spef,missing input .*none.spef,$(call run_arrivals,$(bad_sdc),$(INTEGRATION_BAD)/none.spef,$(SPARE_FLOPS))) \
	$(call bad_case,arrivals_net_missing,loaded drivers without parasitics,$(call run_arrivals,$(bad_sdc),$(INTEGRATION_BAD)/net_missing.spef,$(SPARE_FLOPS))) \
	$(call bad_case,arrivals_no_spares,^Error.*no instance matches the spare-flop pattern,$(call run_arrivals,$(bad_sdc),$(bad_parasitics)/$(spef_slow).spef,^spare_[0-9]+_sdfrbp_1_[0-9]+$$)) \
	echo "clock-arrivals-bad: $$passed failed as they should, $$failed did not"; \
	test $$failed -eq 0

# A missing SPEF, a SPEF without its first net and a cfg_clk that reaches no register must
# each stop the figures script with the expected reason.
integration-figures-bad: $(INTEGRATION_BAD)/net_missing.spef $(INTEGRATION_DEF)
	sed 's/-name cfg_clk \(.*\) \[get_ports cfg_clk\]/-name cfg_clk \1 [get_ports adc_valid]/' \
	    constraints/func_mode.sdc > $(INTEGRATION_BAD)/no_sinks_mode.sdc
	! grep -q 'cfg_clk .*\[get_ports cfg_clk\]' $(INTEGRATION_BAD)/no_sinks_mode.sdc
	sed 's|constraints/func_mode.sdc|$(INTEGRATION_BAD)/no_sinks_mode.sdc|' $(bad_sdc) > $(INTEGRATION_BAD)/no_sinks.sdc
	grep -q '$(INTEGRATION_BAD)/no_sinks_mode.sdc' $(INTEGRATION_BAD)/no_sinks.sdc
	passed=0; failed=0; \
	$(call bad_case,missing_spef,figures: missing input .*none.spef,$(call run_figures,func,slow,$(bad_sdc),$(INTEGRATION_BAD)/none.spef)) \
	$(call bad_case,net_missing,^FAIL SPEF: 0 drivers annotated in part and 1 loaded drivers,$(call run_figures,func,slow,$(bad_sdc),$(INTEGRATION_BAD)/net_missing.spef)) \
	$(call bad_case,no_sinks,^FAIL cfg_clk: no register or SRAM clock pin,$(call run_figures,func,slow,$(INTEGRATION_BAD)/no_sinks.sdc,$(bad_parasitics)/$(spef_slow).spef)) \
	echo "integration-figures-bad: $$passed failed as they should, $$failed did not"; \
	test $$failed -eq 0

# Each bound of the window is moved 0.020 ns outwards on its own. Some corner must then
# fail with a crossing slack near -0.020 ns on that side, and no corner may stop for
# another reason.
pin-window-bad: $(INTEGRATION)/$(INTEGRATION_BAD_GRADE)/window.txt $(INTEGRATION_DEF)
	mkdir -p $(INTEGRATION_BAD)
	read -r label grade late_label late early_label early < $<; \
	passed=0; failed=0; \
	for side in late early; do \
	    if [ $$side = late ]; then \
	        bad_late=$$(awk -v bound=$$late 'BEGIN { printf "%.3f", bound + 0.020 }'); bad_early=$$early; \
	        pattern="^FAIL pin_window: (clk to cfg_clk hold|cfg_clk to clk setup) slack -0\.0(19|20|21) at [a-z]+ with cfg_clk late by $$bad_late"; \
	    else \
	        bad_late=$$late; bad_early=$$(awk -v bound=$$early 'BEGIN { printf "%.3f", bound + 0.020 }'); \
	        pattern="^FAIL pin_window: (cfg_clk to clk hold|clk to cfg_clk setup) slack -0\.0(19|20|21) at [a-z]+ with cfg_clk early by $$bad_early"; \
	    fi; \
	    hits=0; other=0; \
	    for entry in $(foreach corner,$(INTEGRATION_CORNERS),$(corner):$(spef_$(corner))); do \
	        corner=$${entry%%:*}; \
	        log=$(INTEGRATION_BAD)/pin_window_$${side}_$$corner.log; \
	        if $(call run_window,$$corner,$(bad_sdc),$(bad_parasitics)/$${entry#*:}.spef,$$bad_late,$$bad_early) > $$log 2>&1; then \
	            continue; \
	        elif grep -q -E "$$pattern" $$log; then \
	            grep -E "$$pattern" $$log; hits=$$((hits + 1)); \
	        else \
	            echo "$$side $$corner: failed without the expected reason, see $$log"; other=$$((other + 1)); \
	        fi; \
	    done; \
	    if [ $$hits -gt 0 ] && [ $$other -eq 0 ]; then passed=$$((passed + 1)); \
	    else echo "$$side: the window check did not fail as it should"; failed=$$((failed + 1)); fi; \
	done; \
	echo "pin-window-bad: $$passed failed as they should, $$failed did not"; \
	test $$failed -eq 0

# PATHS AT THE ENDS OF THE CLOCK SPREAD
# The register groups at the early and late ends of the clk spread of the 160 MHz grade,
# with the worst setup (slow) and hold (fast) slack into and out of each. A pattern that
# matches no register must stop the script.
SKEW_GROUPS := u_front.u_noise.total* u_front.u_context.g_bank[1].mean_copy* u_through_bus.stage2*
SKEW_DEF := $(FLOW_OUT)/5_final.def

# run_skew CORNER, SPEF, GROUPS
define run_skew
SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(2) SKEW_CORNER=$(1) SKEW_SDC=$(func_sdc_160) SKEW_GROUPS='$(3)' \
    $(call layout_check,scripts/skew_paths.tcl,)
endef

.PHONY: skew-paths skew-paths-bad
$(INTEGRATION)/skew_paths.txt: scripts/skew_paths.tcl $(SKEW_DEF) $(func_sdc_160) constraints/func_mode.sdc \
		$(parasitics_160)/$(spef_slow).spef $(parasitics_160)/$(spef_fast).spef
	mkdir -p $(@D)
	for corner in slow fast; do \
	    spef=$(parasitics_160)/$$( [ $$corner = slow ] && echo $(spef_slow) || echo $(spef_fast) ).spef; \
	    $(call run_skew,$$corner,$$spef,$(SKEW_GROUPS)) > $(@D)/skew_paths_$$corner.log 2>&1 \
	        || { grep -E '^Error' $(@D)/skew_paths_$$corner.log; exit 1; }; \
	done
	grep -h '^skew_paths' $(@D)/skew_paths_slow.log $(@D)/skew_paths_fast.log > $@
	cat $@

skew-paths: $(INTEGRATION)/skew_paths.txt

skew-paths-bad: $(SKEW_DEF)
	mkdir -p $(INTEGRATION_BAD)
	! $(call run_skew,slow,$(parasitics_160)/$(spef_slow).spef,u_no_such_unit.total*) > $(INTEGRATION_BAD)/skew_paths.log 2>&1
	grep 'skew paths: no register matches u_no_such_unit.total\*' $(INTEGRATION_BAD)/skew_paths.log

# GATE BRANCHES
# The registers, buffer levels and arrivals below each clock gate at slow in the 160 MHz
# grade, on sign-off's extraction (doc/floorplan.rst, Clock roots).
.PHONY: gate-branches
$(INTEGRATION)/gate_branches_slow.txt: scripts/gate_branches.tcl $(SKEW_DEF) $(func_sdc_160) \
		$(parasitics_160)/$(spef_slow).spef
	mkdir -p $(@D)
	GATES_DEF=$(SKEW_DEF) GATES_SPEF=$(parasitics_160)/$(spef_slow).spef GATES_SDC=$(func_sdc_160) GATES_CORNER=slow \
	    $(call layout_check,scripts/gate_branches.tcl,) > $(@D)/gate_branches_slow.log 2>&1 \
	    || { grep -E '^Error' $(@D)/gate_branches_slow.log; exit 1; }
	grep '^gate_branch ' $(@D)/gate_branches_slow.log > $@
	head -12 $@

gate-branches: $(INTEGRATION)/gate_branches_slow.txt
