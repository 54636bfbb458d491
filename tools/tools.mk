# TOOL COMMAND LINES
# Every call of the synthesis, layout, simulation and equivalence tools lives here, so a
# change of tools touches only this folder.
THREADS ?= 8

# synthesize OUT_DIR: netlist, stages for the equivalence check, size report
define synthesize
mkdir -p $(1)
gatesyn tools/synth.tcl $(1) $(RTL_FILES) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(1)/synth.log
cat $(1)/size.txt
endef

# layout STAGE: runs flow/STAGE.tcl with FLOW_OUT and NETLIST set
define layout
mkdir -p $(FLOW_OUT)
FLOW_OUT=$(FLOW_OUT) NETLIST=$(NETLIST) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit \
    -log $(FLOW_OUT)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
endef

# layout_check SCRIPT DEF: reads a DEF with the kit's views and runs a check script on it
define layout_check
CHECK_DEF=$(2) laypnr -threads $(THREADS) -no_splash -exit $(1)
endef

# equivalence NETLIST STAGES OUT_DIR: the netlist against the RTL, scan held off, guided by
# the inner stages of synthesis
define equivalence
tools/equiv.sh $(1) $(2) $(3) $(RTL_FILES)
endef

# crosstalk_flags LOG...: the nets that the router's crosstalk estimate (RSZ-9971, made in
# every repair_design) flags in the stage logs. Fails when it flags a net, or when a log is
# missing or shows no finished repair_design.
define crosstalk_flags
for log in $(1); do \
    grep -q 'LPN-0001\] repair_design: wall' $$log \
        || { echo "crosstalk flags: $$log missing or without a finished repair_design"; exit 1; }; \
done; \
if grep -H 'RSZ-9971' $(1); then echo "crosstalk flags: the estimate flags the nets above"; exit 1; fi; \
echo "crosstalk flags: none in $(words $(1)) stage logs"
endef

# A flag as the router writes it, for the planted fault of the check above.
CROSSTALK_FLAG_SAMPLE := [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins: reset1_tree_0 may move by 0.65 of the supply.
