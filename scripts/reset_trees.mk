# RESET TREES
# reset-trace lists every net of both reset trees at each stage, with the farthest load
# straight and around the SRAMs, the coupling of the routed nets on the router's
# extraction and on sign-off's, and the worst transition by driver cell at slow. crosstalk-flags fails when the router's crosstalk estimate
# flags a net at any stage that repairs; crosstalk-flags-bad must see it fail on a planted
# flag.
RESET_TRACE := build/reset-trace
RESET_STAGES := 2_place 3_cts 4_route 4_eco 5_final
CROSSTALK_LOGS := $(foreach stage,place cts route eco,$(FLOW_OUT)/$(stage).log)
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
TYP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: reset-trace crosstalk-flags crosstalk-flags-bad

reset-trace: $(FLOW_OUT)/5_final.gds
	mkdir -p $(RESET_TRACE)
	for stage in $(RESET_STAGES); do \
	    $(call layout_check,scripts/reset_trace.tcl,$(FLOW_OUT)/$$stage.odb) \
	        > $(RESET_TRACE)/$$stage.log 2>&1 || { tail -5 $(RESET_TRACE)/$$stage.log; exit 1; }; \
	    grep -E '^(net |reset)' $(RESET_TRACE)/$$stage.log > $(RESET_TRACE)/$$stage.txt; \
	    echo "$$stage: $$(tail -1 $(RESET_TRACE)/$$stage.txt), farthest load around the SRAMs" \
	        "$$(awk '$$1 ~ /_tree_/ { if ($$7 > max) max = $$7 } END { print max }' $(RESET_TRACE)/$$stage.txt) um"; \
	done
	TRACE_SPEF=$(RESET_TRACE)/4_eco.spef $(call layout_check,scripts/reset_trace.tcl,$(FLOW_OUT)/4_eco.odb) \
	    > $(RESET_TRACE)/4_eco_spef.log 2>&1 || { tail -5 $(RESET_TRACE)/4_eco_spef.log; exit 1; }
	python3 scripts/net_coupling.py $(RESET_TRACE)/4_eco.spef 'reset*_tree_*' --liberty $(TYP_LIBERTY) --top 3 | tee $(RESET_TRACE)/coupling_4_eco.txt
	test -s $(SIGNOFF_SPEF) || { echo "reset-trace: no sign-off extraction at $(SIGNOFF_SPEF)"; exit 1; }
	SLEW_SDC=constraints/func_160.sdc SLEW_SPEF=$(SIGNOFF_OUT_160)/parasitics/slow_1p08V_125C.spef \
	    $(call layout_check,scripts/reset_slew.tcl,$(FLOW_OUT)/5_final.odb) > $(RESET_TRACE)/slew.log 2>&1 \
	    || { tail -5 $(RESET_TRACE)/slew.log; exit 1; }
	grep -E '^(slew|reset slew)' $(RESET_TRACE)/slew.log | tee $(RESET_TRACE)/slew.txt
	python3 scripts/net_coupling.py $(SIGNOFF_SPEF) 'reset*_tree_*' --liberty $(TYP_LIBERTY) --top 3 | tee $(RESET_TRACE)/coupling_signoff.txt

crosstalk-flags: $(FLOW_OUT)/5_final.gds
	$(call crosstalk_flags,$(CROSSTALK_LOGS))

crosstalk-flags-bad: $(FLOW_OUT)/5_final.gds
	mkdir -p $(RESET_TRACE)/bad
	cp $(FLOW_OUT)/route.log $(RESET_TRACE)/bad/route.log
	echo '$(CROSSTALK_FLAG_SAMPLE)' >> $(RESET_TRACE)/bad/route.log
	! ( $(call crosstalk_flags,$(filter-out $(FLOW_OUT)/route.log,$(CROSSTALK_LOGS)) $(RESET_TRACE)/bad/route.log) ) \
	    > $(RESET_TRACE)/bad/flags.log 2>&1
	grep 'reset1_tree_0' $(RESET_TRACE)/bad/flags.log
	grep 'crosstalk flags: the estimate flags' $(RESET_TRACE)/bad/flags.log
	: > $(RESET_TRACE)/bad/empty.log
	! ( $(call crosstalk_flags,$(RESET_TRACE)/bad/empty.log) ) > $(RESET_TRACE)/bad/empty_flags.log 2>&1
	grep 'without a finished repair_design' $(RESET_TRACE)/bad/empty_flags.log
	echo "crosstalk-flags-bad: a planted flag and a log without repair both fail"
