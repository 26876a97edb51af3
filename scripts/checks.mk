# The project's own checks of what the sign-off command does not measure

include tools/checks.mk

CHECKS ?= $(BUILD)/checks
SLICE_FINAL := $(BUILD)/agg_slice
TOP_FINAL_NETLIST ?= $(BUILD)/risnjak_agg/6_final.v
TOP_FINAL_DEF ?= $(BUILD)/risnjak_agg/final.def
TOP_FINAL_SPEF ?= $(BUILD)/risnjak_agg/6_final.spef
SLICE_FINAL_NETLIST ?= $(SLICE_FINAL)/6_final.v
SLICE_FINAL_DEF ?= $(SLICE_FINAL)/6_final.def
SLICE_FINAL_SPEF ?= $(SLICE_FINAL)/views/agg_slice.spef

.PHONY: own-checks own-checks-top check-slvt check-slvt-top check-xreset check-scan-slice check-scan-top check-power \
    check-bist-top check-power-top
own-checks: check-slvt check-xreset check-scan-slice check-power
own-checks-top: check-slvt-top check-scan-top check-flat-timing check-bist-top check-power-top

# SLVT share
check-slvt:
	python3 scripts/check_slvt.py $(SLICE_FINAL)/6_final.v

check-slvt-top:
	python3 scripts/check_slvt.py $(TOP_FINAL_NETLIST) $(SLICE_FINAL)/6_final.v

# Control outputs after reset from an unknown start
XCHECK_FILES := $(RTL_COMMON) $(sort $(wildcard rtl/models/*.sv)) tests/models/ICGx1_ASAP7_75t_R.sv \
    $(RTL_SLICE) $(RTL_TOP) tests/xcheck/xcheck_tb.sv

check-xreset:
	mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(XCHECK_FILES) > $(CHECKS)/xcheck/files.f
	$(subst {top},xcheck_tb,$(subst {files},$(CHECKS)/xcheck/files.f,$(CHECK_SIMULATE))) \
	    > $(CHECKS)/xcheck/sim.log 2>&1 || { tail -20 $(CHECKS)/xcheck/sim.log; exit 1; }
	grep "^xcheck" $(CHECKS)/xcheck/sim.log
	grep -q "^XCHECK PASS$$" $(CHECKS)/xcheck/sim.log

# Scan shift through every chain
check-scan-slice:
	python3 scripts/scan_shift.py $(SLICE_FINAL)/6_final.v --chains 2 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_agg_slice

check-scan-top:
	python3 scripts/scan_shift.py $(TOP_FINAL_NETLIST) $(SLICE_FINAL)/6_final.v --chains 16 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_risnjak_agg

# Virus to sustained power of the routed slice
POWER_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(SRAM_LEFS)

check-power:
	python3 scripts/power_ratio.py --def $(SLICE_FINAL)/6_final.def --spef $(SLICE_FINAL)/views/agg_slice.spef \
	    --sdc constraints/agg_slice_func.sdc --lefs $(POWER_LEFS) --libs $(SLOW_CELL_LIBS) $(SRAM_LIBS) \
	    --simulate '$(CHECK_SIMULATE)' --simulate-dump '$(CHECK_SIMULATE_DUMP)' --router '$(CHECK_ROUTER)' \
	    --out $(CHECKS)/power

# Virus to sustained power of the routed top, flat with its eight slices
# The virus workload's activity on the final netlists of the top and its slices, for the integrator's
# power and IR tools: the SAIF of the power run's window
.PHONY: virus-activity
virus-activity: check-power-top
	test -s $(CHECKS)/power_risnjak_agg/virus.saif
	grep "^FIGURE virus_window" $(CHECKS)/power_risnjak_agg/virus_bench.log
	@echo "virus activity: $(CHECKS)/power_risnjak_agg/virus.saif"

check-power-top:
	python3 scripts/power_ratio.py --level top --def $(TOP_FINAL_DEF) --spef $(TOP_FINAL_SPEF) \
	    --netlists $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --slice-def $(SLICE_FINAL_DEF) \
	    --slice-spef $(SLICE_FINAL_SPEF) --sdc constraints/risnjak_agg_func.sdc --lefs $(POWER_LEFS) \
	    --libs $(SLOW_CELL_LIBS) $(SRAM_LIBS) \
	    --simulate '$(CHECK_SIMULATE)' --simulate-dump '$(CHECK_SIMULATE_DUMP)' --router '$(CHECK_ROUTER)' \
	    --out $(CHECKS)/power_risnjak_agg

# Memory BIST of the top's bench on the final netlists of both levels
check-bist-top:
	python3 scripts/bist_gates.py $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/bist_risnjak_agg

# The sign-off configuration's IR feed points against the ones the top's floorplan wrote
.PHONY: check-ir-sources
check-ir-sources:
	python3 scripts/check_sources.py signoff/risnjak_agg.toml $(BUILD)/risnjak_agg/power_sources.toml

# Maps of the sign-off IR runs for each rail: the slice alone, and the top with the slice's map laid into
# every slice over the top's drop at that slice's entry. IR_STAGE=before or after names them for a run record.
IR_RUNS ?= $(BUILD)/signoff
IR_STAGE ?=
IR_MAP = python3 scripts/ir_map.py --runs $(IR_RUNS) --slice-lef $(SLICE_FINAL)/views/agg_slice.lef \
    --out $(CHECKS)/ir $(if $(IR_STAGE),--$(IR_STAGE))

.PHONY: ir-maps
ir-maps:
	for net in VDD VSS; do \
	    $(IR_MAP) agg_slice $$net --pixel 0.54 --limits signoff/agg_slice.limits.toml; \
	    $(IR_MAP) risnjak_agg $$net --pixel 1.08 --floorplan $(BUILD)/risnjak_agg/floorplan.tcl \
	        --limits signoff/agg_slice.limits.toml signoff/risnjak_agg.limits.toml; \
	done
