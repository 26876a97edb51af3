# Release 2.0 trial, before any new layout: setup of the released databases (slice 1.1, top 1.2) at SS with
# the clocks of the 1.5 GHz grade, 0.666 ns and 1.332 ns, on their extracted parasitics. The trial SDC is each
# level's functional SDC with the periods and the period-bound delays of 0.709 ns replaced.

TRIAL20 := $(BUILD)/trial_r2_0
TRIAL20_CLOCKS := s/\b1418\b/1332/g; s/\b709\b/666/g

.PHONY: trial-r2_0-timing
trial-r2_0-timing: $(SLICE_ECO)/final.def $(TOP_R12)/final.def
	mkdir -p $(TRIAL20)
	sed -E '$(TRIAL20_CLOCKS)' constraints/agg_slice_func.sdc > $(TRIAL20)/agg_slice_func.sdc
	sed -E '$(TRIAL20_CLOCKS)' constraints/risnjak_agg_func.sdc > $(TRIAL20)/risnjak_agg_func.sdc
	TRIAL_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' TRIAL_ODB=$(SLICE_ECO_RESULTS)/6_final.odb \
	TRIAL_SPEF=$(SLICE_ECO_VIEWS)/agg_slice.spef TRIAL_SDC=$(TRIAL20)/agg_slice_func.sdc \
	TRIAL_RC=flow/common/parasitics.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS) flow/common/period_trial.tcl \
	    > $(TRIAL20)/agg_slice_slow.txt 2>&1 || { tail -20 $(TRIAL20)/agg_slice_slow.txt; exit 1; }
	TRIAL_LIBS='$(SLOW_CELL_LIBS) $(abspath $(SLICE_ECO_VIEWS))/agg_slice_slow.lib' \
	TRIAL_ODB=$(TOP_R12_RESULTS)/6_final.odb TRIAL_SPEF=$(TOP_R12)/6_final.spef \
	TRIAL_SDC=$(TRIAL20)/risnjak_agg_func.sdc TRIAL_RC=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS) flow/common/period_trial.tcl \
	    > $(TRIAL20)/risnjak_agg_slow.txt 2>&1 || { tail -20 $(TRIAL20)/risnjak_agg_slow.txt; exit 1; }
	grep -h "^TRIAL\|^wns\|^tns\|^worst slack" $(TRIAL20)/agg_slice_slow.txt $(TRIAL20)/risnjak_agg_slow.txt
