# Own checks of release 1.1: spare groups at both levels, the REVISION ties of the top and scan shift with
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

# Release 1.2: the top's ties at 0x0102, every cell of 1.1 kept, and spares and scan on the 1.2 layout
ECO12_TOP_DEF ?= $(BUILD)/risnjak_agg_r1_2/final.def
ECO12_TOP_NETLIST ?= $(BUILD)/risnjak_agg_r1_2/6_final.v
REVISION12 ?= 0x0102

.PHONY: eco-checks-r1_2 check-revision-ties-r1_2 check-frozen-cells-r1_2 check-spares-top-r1_2 check-scan-top-r1_2
eco-checks-r1_2: check-revision-ties-r1_2 check-frozen-cells-r1_2 check-spares-top-r1_2 check-scan-top-r1_2

check-revision-ties-r1_2:
	python3 scripts/check_revision_ties.py $(ECO12_TOP_NETLIST) --def $(ECO12_TOP_DEF) --expect $(REVISION12)

check-frozen-cells-r1_2:
	python3 scripts/check_frozen_cells.py $(ECO_TOP_DEF) $(ECO12_TOP_DEF)

check-spares-top-r1_2:
	python3 scripts/check_spares.py $(ECO12_TOP_DEF) --limit $(SPARE_LIMIT_UM) --lefs $(SPARE_LEFS)

check-scan-top-r1_2:
	python3 scripts/scan_shift.py $(ECO12_TOP_NETLIST) $(ECO_SLICE_NETLIST) --chains 16 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_risnjak_agg_r1_2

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
