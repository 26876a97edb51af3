# Own checks of releases 1.1 and 1.2. Release 1.1: spare groups at both levels, the REVISION ties of the top and scan shift with
# the spare flops. Include this after scripts/checks.mk, which sets CHECKS and the simulator command.

ECO_SLICE_DEF ?= $(BUILD)/agg_slice_r1_1/final.def
ECO_SLICE_NETLIST ?= $(BUILD)/agg_slice_r1_1/6_final.v
ECO_TOP_DEF ?= $(BUILD)/risnjak_agg_r1_1/final.def
ECO_TOP_NETLIST ?= $(BUILD)/risnjak_agg_r1_1/6_final.v
REVISION ?= 0x0101
SPARE_LIMIT_UM ?= 30
SPARE_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: eco-checks check-spares-slice check-spares-top check-revision-ties check-scan-slice-eco check-scan-top-eco
eco-checks: check-spares-slice check-spares-top check-revision-ties check-scan-slice-eco check-scan-top-eco

# Spare groups within reach of every register
check-spares-slice:
	python3 scripts/check_spares.py $(ECO_SLICE_DEF) --limit $(SPARE_LIMIT_UM) --lefs $(SPARE_LEFS)

check-spares-top:
	python3 scripts/check_spares.py $(ECO_TOP_DEF) --limit $(SPARE_LIMIT_UM) --lefs $(SPARE_LEFS)

# REVISION bits, each from a tie of its own with one of the other value beside it
check-revision-ties:
	python3 scripts/check_revision_ties.py $(ECO_TOP_NETLIST) --def $(ECO_TOP_DEF) --expect $(REVISION)

# Scan shift through every chain, the spare flops off them
check-scan-slice-eco:
	python3 scripts/scan_shift.py $(ECO_SLICE_NETLIST) --chains 2 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_agg_slice_r1_1

check-scan-top-eco:
	python3 scripts/scan_shift.py $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST) --chains 16 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_risnjak_agg_r1_1

# Release 1.2: the 1.2 top with the 1.1 slice. The checks of 1.2's own (ties at 0x0102, every cell of 1.1
# kept, spares with the one in use, scan and the floorplan on the 1.2 layout) and every check of scripts/checks.mk
# on the 1.2 top and the 1.1 slice: SLVT, reset, scan shift, power ratio, flat timing and memory BIST, with the
# bench's clock-gate check of 1.2
ECO12_TOP_DEF ?= $(BUILD)/risnjak_agg_r1_2/final.def
ECO12_TOP_NETLIST ?= $(BUILD)/risnjak_agg_r1_2/6_final.v
ECO12_TOP_SPEF ?= $(BUILD)/risnjak_agg_r1_2/6_final.spef
REVISION12 ?= 0x0102
# The spare cells that release 1.2 uses: the buffer of its timing fix
SPARES_IN_USE12 := spare_g013_buf_b
ECO12_CHECKS := $(BUILD)/checks_r1_2
R12_RTL_COMMON = $(R12_SRC)/rtl/common/agg_pkg.sv $(filter-out %/agg_pkg.sv,$(sort $(wildcard $(R12_SRC)/rtl/common/*.sv)))
R12_RTL_SLICE = $(sort $(wildcard $(R12_SRC)/rtl/slice/*.sv))
R12_RTL_TOP = $(sort $(wildcard $(R12_SRC)/rtl/top/*.sv))

R12_OWN_CHECKS := check-slvt check-xreset check-scan-slice-eco check-power check-spares-slice \
    check-slvt-top check-flat-timing check-bist-top check-power-top \
    check-revision-ties-r1_2 check-frozen-cells-r1_2 check-spares-top-r1_2 check-scan-top-r1_2 \
    check-top-floorplan-r1_2 check-top-floorplan-fault-r1_2 check-gate-bench

.PHONY: eco-checks-r1_2 check-revision-ties-r1_2 check-frozen-cells-r1_2 check-spares-top-r1_2 check-scan-top-r1_2 \
    check-top-floorplan-r1_2 check-top-floorplan-fault-r1_2
eco-checks-r1_2: eco-sources-r1_2 $(ECO12_TOP_DEF)
	$(MAKE) -k $(R12_OWN_CHECKS) CHECKS=$(ECO12_CHECKS) SLICE_FINAL=$(SLICE_ECO) \
	    RTL_COMMON='$(R12_RTL_COMMON)' RTL_SLICE='$(R12_RTL_SLICE)' RTL_TOP='$(R12_RTL_TOP)' \
	    TOP_FINAL_NETLIST=$(ECO12_TOP_NETLIST) TOP_FINAL_DEF=$(ECO12_TOP_DEF) TOP_FINAL_SPEF=$(ECO12_TOP_SPEF) \
	    SLICE_FINAL_DEF=$(SLICE_ECO)/6_final.def SLICE_FINAL_SPEF=$(SLICE_ECO_VIEWS)/agg_slice.spef \
	    FLAT_TOP_NETLIST=$(ECO12_TOP_NETLIST) FLAT_TOP_SPEF=$(ECO12_TOP_SPEF) \
	    FLAT_SLICE_NETLIST=$(SLICE_ECO_VIEWS)/agg_slice.v FLAT_SLICE_SPEF=$(SLICE_ECO_VIEWS)/agg_slice.spef \
	    FLAT_OUT=$(ECO12_CHECKS)/flat

check-revision-ties-r1_2:
	python3 scripts/check_revision_ties.py $(ECO12_TOP_NETLIST) --def $(ECO12_TOP_DEF) --expect $(REVISION12)

check-frozen-cells-r1_2:
	python3 scripts/check_frozen_cells.py $(ECO_TOP_DEF) $(ECO12_TOP_DEF)

check-spares-top-r1_2:
	python3 scripts/check_spares.py $(ECO12_TOP_DEF) --limit $(SPARE_LIMIT_UM) --lefs $(SPARE_LEFS) \
	    --in-use $(SPARES_IN_USE12)

check-scan-top-r1_2:
	python3 scripts/scan_shift.py $(ECO12_TOP_NETLIST) $(ECO_SLICE_NETLIST) --chains 16 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_risnjak_agg_r1_2

# The top's floorplan, pins, layers and scan chains on the 1.2 layout, the spare flip-flops counted apart; and
# the same check on a copy of that DEF with one functional flip-flop taken off its chain, which must fail
TOP_FLOORPLAN_CHECK12 = python3 scripts/check_top_floorplan.py --floorplan $(TOP)/floorplan.tcl \
    --floorplan-mk $(TOP)/floorplan.mk --slice-lef $(SLICE_ECO_VIEWS)/agg_slice.lef --flow $(TOP_FLOW_DIR)

check-top-floorplan-r1_2:
	$(TOP_FLOORPLAN_CHECK12) $(ECO12_TOP_DEF)

check-top-floorplan-fault-r1_2:
	mkdir -p $(CHECKS)/floorplan_fault
	python3 scripts/scan_fault_def.py $(ECO12_TOP_DEF) $(CHECKS)/floorplan_fault/off_chain.def
	if $(TOP_FLOORPLAN_CHECK12) $(CHECKS)/floorplan_fault/off_chain.def > $(CHECKS)/floorplan_fault/check.log 2>&1; then \
	    echo "top floorplan check passed a DEF with a functional flip-flop off the chains"; exit 1; fi
	grep "^FAIL functional flip-flop .* is in no chain" $(CHECKS)/floorplan_fault/check.log
	rm -f $(CHECKS)/floorplan_fault/off_chain.def
	@echo "top floorplan check fails, as it should, on a functional flip-flop off the chains"

# The bench with the clock-gate check of release 1.2 in our simulator, on the bench's twelve runs: a gate
# that passes a rising edge while the engine is idle fails it
GATE_BENCH_RUNS := sustained virus degrees spacing stall tracker bist core_reset lite_reset wb_full load_order spread
GATE_BENCH_FILES = $(R12_RTL) $(sort $(wildcard $(R12_SRC)/rtl/models/*.sv)) tests/models/ICGx1_ASAP7_75t_R.sv \
    $(R12_SRC)/tb/gate_check_pkg.sv $(R12_SRC)/tb/gate_check.sv $(R12_SRC)/tb/risnjak_agg_tb.sv

.PHONY: check-gate-bench
check-gate-bench: $(R12_SRC)/design.json
	mkdir -p $(CHECKS)/gate_bench
	printf '%s\n' $(GATE_BENCH_FILES) > $(CHECKS)/gate_bench/files.f
	for test in $(GATE_BENCH_RUNS); do \
	    $(subst {top},risnjak_agg_tb,$(subst {files},$(CHECKS)/gate_bench/files.f,$(CHECK_SIMULATE))) \
	        +define+GATE_CHECK +test=$$test > $(CHECKS)/gate_bench/$$test.log 2>&1 \
	        || { grep -m3 -i "error:" $(CHECKS)/gate_bench/$$test.log || true; echo "gate bench: $$test fails"; exit 1; }; \
	    grep "^gate check" $(CHECKS)/gate_bench/$$test.log; \
	    grep -q "^BENCH PASS$$" $(CHECKS)/gate_bench/$$test.log && ! grep -q "BENCH FAIL" $(CHECKS)/gate_bench/$$test.log \
	        || { echo "gate bench: $$test without BENCH PASS"; exit 1; }; \
	done
