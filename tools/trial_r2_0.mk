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

# In-place SLVT swaps on the paths that miss at 0.666 ns (G4), metal unchanged: a swap stands only where every
# pin of its cell keeps 15 ps of hold at FF in the functional mode and then in the shift mode; the standing
# swaps are timed again in the functional mode.
TRIAL20_SLVT_LIBS = $(foreach group,AO_SLVT_$(1)_nldm_211120.lib.gz INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
    OA_SLVT_$(1)_nldm_211120.lib.gz SEQ_SLVT_$(1)_nldm_220123.lib SIMPLE_SLVT_$(1)_nldm_211120.lib.gz,\
    $(ASAP7_LIB)/asap7sc7p5t_$(group))
TRIAL20_SLVT = TRIAL_SLVT_LEFS=$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef TRIAL_HOLD_PS=15 TRIAL_ROUNDS=4 \
    PLATFORM_DIR=$(ASAP7_DIR) $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS) flow/common/slvt_trial.tcl

.PHONY: trial-r2_0-slvt
trial-r2_0-slvt: trial-r2_0-timing
	for level in agg_slice risnjak_agg; do \
	    if [ $$level = agg_slice ]; then \
	        export TRIAL_SLOW_LIBS='$(SLOW_CELL_LIBS) $(call TRIAL20_SLVT_LIBS,SS) $(SRAM_LIBS)' \
	            TRIAL_FAST_LIBS='$(FAST_CELL_LIBS) $(call TRIAL20_SLVT_LIBS,FF) $(SRAM_LIBS)' \
	            TRIAL_ODB=$(SLICE_ECO_RESULTS)/6_final.odb TRIAL_SPEF=$(SLICE_ECO_VIEWS)/agg_slice.spef \
	            TRIAL_RC=flow/common/parasitics.tcl; \
	    else \
	        export TRIAL_SLOW_LIBS='$(SLOW_CELL_LIBS) $(call TRIAL20_SLVT_LIBS,SS) $(abspath $(SLICE_ECO_VIEWS))/agg_slice_slow.lib' \
	            TRIAL_FAST_LIBS='$(FAST_CELL_LIBS) $(call TRIAL20_SLVT_LIBS,FF) $(abspath $(SLICE_ECO_VIEWS))/agg_slice_fast.lib' \
	            TRIAL_ODB=$(TOP_R12_RESULTS)/6_final.odb TRIAL_SPEF=$(TOP_R12)/6_final.spef TRIAL_RC=$(TOP_FLOW_DIR)/set_rc.tcl; \
	    fi; \
	    TRIAL_PHASE=swap TRIAL_SDC=$(TRIAL20)/$${level}_func.sdc TRIAL_SWAPS=$(TRIAL20)/$${level}_swaps_func.txt \
	        $(TRIAL20_SLVT) > $(TRIAL20)/$${level}_slvt_func.txt 2>&1 || { tail -20 $(TRIAL20)/$${level}_slvt_func.txt; exit 1; }; \
	    TRIAL_PHASE=check TRIAL_SDC=constraints/$${level}_shift.sdc TRIAL_SWAPS=$(TRIAL20)/$${level}_swaps_func.txt \
	        TRIAL_SWAPS_OUT=$(TRIAL20)/$${level}_swaps.txt \
	        $(TRIAL20_SLVT) > $(TRIAL20)/$${level}_slvt_shift.txt 2>&1 || { tail -20 $(TRIAL20)/$${level}_slvt_shift.txt; exit 1; }; \
	    TRIAL_PHASE=check TRIAL_SDC=$(TRIAL20)/$${level}_func.sdc TRIAL_SWAPS=$(TRIAL20)/$${level}_swaps.txt \
	        TRIAL_SWAPS_OUT=$(TRIAL20)/$${level}_swaps_final.txt \
	        $(TRIAL20_SLVT) > $(TRIAL20)/$${level}_slvt_final.txt 2>&1 || { tail -20 $(TRIAL20)/$${level}_slvt_final.txt; exit 1; }; \
	    grep -H "^TRIAL" $(TRIAL20)/$${level}_slvt_func.txt $(TRIAL20)/$${level}_slvt_shift.txt $(TRIAL20)/$${level}_slvt_final.txt; \
	done
