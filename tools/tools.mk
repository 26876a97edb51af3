# The team's tools and how the flow calls them

SYNTH_TOOL := gatesyn
ROUTER_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis of one level: $(call synthesize,TOP,OUT,SDC,RTL,EXTRA_LIBS,BLACKBOXES)
define synthesize
	rm -rf $(2)/stages $(2)/reports
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
	SYNTH_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(5)' \
	SYNTH_DONT_USE='$(CELL_DONT_USE)' SYNTH_BLACKBOXES='$(6)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log || true
endef

# Reference of the RTL for the equivalence check, without the scan outputs
# that only the netlist drives: $(call reference,TOP,FILE,RTL)
define reference
	mkdir -p $(dir $(2))
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(2).found -o $(2) $(3) > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# The stock flow on the router, one stage at a time
ROUTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(ROUTER_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(CELL_DONT_USE)'

# A script of our own in the router: $(call router_script,SCRIPT,LOG)
define router_script
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	    || { tail -30 $(2); exit 1; }
endef
