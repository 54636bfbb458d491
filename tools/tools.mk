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
