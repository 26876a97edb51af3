# Flat timing of the top with its eight slices, one router session per mode and corner; negative slack fails

FLAT_TOP_NETLIST ?= $(BUILD)/risnjak_agg/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/risnjak_agg/6_final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/agg_slice/views/agg_slice.v
FLAT_SLICE_SPEF ?= $(BUILD)/agg_slice/views/agg_slice.spef
FLAT_SDC_func ?= constraints/risnjak_agg_func.sdc
FLAT_SDC_shift ?= constraints/risnjak_agg_shift.sdc
FLAT_OUT ?= $(BUILD)/checks/flat
FLAT_THREADS ?= 4

# The specification's limits from the clk pin to every core-clock sink
FLAT_MAX_INSERTION_PS ?= 640
FLAT_MAX_SKEW_PS ?= 120

# $(call flat_corner,MODE,CORNER,CELL LIBS) prints the figures and fails as the script does
define flat_corner
{ FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CELL_LIBS='$(3)' FLAT_SRAM_LIBS='$(SRAM_LIBS)' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_MAX_INSERTION_PS=$(FLAT_MAX_INSERTION_PS) FLAT_MAX_SKEW_PS=$(FLAT_MAX_SKEW_PS) FLAT_THREADS=$(FLAT_THREADS) \
  $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
      > $(FLAT_OUT)/$(1)_$(2).rpt 2>&1 && grep "^FLAT" $(FLAT_OUT)/$(1)_$(2).rpt; } \
  || { grep "^FLAT" $(FLAT_OUT)/$(1)_$(2).rpt || tail -20 $(FLAT_OUT)/$(1)_$(2).rpt; false; }
endef

.PHONY: check-flat-timing
check-flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	$(call flat_corner,func,slow,$(SLOW_CELL_LIBS)) || status=1; \
	$(call flat_corner,func,fast,$(FAST_CELL_LIBS)) || status=1; \
	$(call flat_corner,shift,slow,$(SLOW_CELL_LIBS)) || status=1; \
	$(call flat_corner,shift,fast,$(FAST_CELL_LIBS)) || status=1; \
	exit $$status
