# Own checks of release 1.3: its top with the 1.1 slice layout. The checks of 1.3's own (ties at 0x0103, spares,
# scan and the floorplan on the 1.3 layout, the clock-gate bench on the 1.3 sources) and every check of
# scripts/checks.mk on the 1.3 top: SLVT, reset, scan shift, power ratio, flat timing in both modes and memory
# BIST. Include this after scripts/checks_eco.mk.
R13_TOP_DEF ?= $(BUILD)/risnjak_agg_r1_3/final.def
R13_TOP_NETLIST ?= $(BUILD)/risnjak_agg_r1_3/6_final.v
R13_TOP_SPEF ?= $(BUILD)/risnjak_agg_r1_3/6_final.spef
R13_CHECKS := $(BUILD)/checks_r1_3

R13_OWN_CHECKS := check-slvt check-xreset check-scan-slice-eco check-power check-spares-slice \
    check-slvt-top check-flat-timing check-bist-top check-power-top \
    check-revision-ties-r1_3 check-spares-top-r1_3 check-scan-top-r1_3 \
    check-top-floorplan-r1_3 check-top-floorplan-fault-r1_3 check-gate-bench-r1_3 \
    check-reg-path-r1_3 check-reg-path-fault-r1_2

.PHONY: eco-checks-r1_3 check-revision-ties-r1_3 check-spares-top-r1_3 check-scan-top-r1_3 \
    check-top-floorplan-r1_3 check-top-floorplan-fault-r1_3 check-gate-bench-r1_3 \
    check-reg-path-r1_3 check-reg-path-fault-r1_2
eco-checks-r1_3: eco-sources-r1_3 $(R13_TOP_DEF)
	$(MAKE) -k $(R13_OWN_CHECKS) CHECKS=$(R13_CHECKS) SLICE_FINAL=$(SLICE_ECO) \
	    RTL_COMMON='$(R13_RTL_COMMON)' RTL_SLICE='$(R13_RTL_SLICE)' RTL_TOP='$(R13_RTL_TOP)' \
	    TOP_FINAL_NETLIST=$(R13_TOP_NETLIST) TOP_FINAL_DEF=$(R13_TOP_DEF) TOP_FINAL_SPEF=$(R13_TOP_SPEF) \
	    SLICE_FINAL_DEF=$(SLICE_ECO)/6_final.def SLICE_FINAL_SPEF=$(SLICE_R13_VIEWS)/agg_slice.spef \
	    FLAT_TOP_NETLIST=$(R13_TOP_NETLIST) FLAT_TOP_SPEF=$(R13_TOP_SPEF) \
	    FLAT_SLICE_NETLIST=$(SLICE_R13_VIEWS)/agg_slice.v FLAT_SLICE_SPEF=$(SLICE_R13_VIEWS)/agg_slice.spef \
	    FLAT_OUT=$(R13_CHECKS)/flat

check-revision-ties-r1_3:
	python3 scripts/check_revision_ties.py $(R13_TOP_NETLIST) --def $(R13_TOP_DEF) --expect $(R13_REVISION)

check-spares-top-r1_3:
	python3 scripts/check_spares.py $(R13_TOP_DEF) --limit $(SPARE_LIMIT_UM) --lefs $(SPARE_LEFS)

check-scan-top-r1_3:
	python3 scripts/scan_shift.py $(R13_TOP_NETLIST) $(ECO_SLICE_NETLIST) --chains 16 \
	    --simulate '$(CHECK_SIMULATE_GATES)' --out $(CHECKS)/scan_risnjak_agg_r1_3

# The top's floorplan, pins, layers and scan chains on the 1.3 layout, the spare flip-flops counted apart; and
# the same check on a copy of that DEF with one functional flip-flop taken off its chain, which must fail
TOP_FLOORPLAN_CHECK13 = python3 scripts/check_top_floorplan.py --floorplan $(TOP_R13_BASE)/floorplan.tcl \
    --floorplan-mk $(TOP_R13_BASE)/floorplan.mk --slice-lef $(SLICE_R13_VIEWS)/agg_slice.lef --flow $(TOP_FLOW_DIR)

check-top-floorplan-r1_3:
	$(TOP_FLOORPLAN_CHECK13) $(R13_TOP_DEF)

check-top-floorplan-fault-r1_3:
	mkdir -p $(CHECKS)/floorplan_fault
	python3 scripts/scan_fault_def.py $(R13_TOP_DEF) $(CHECKS)/floorplan_fault/off_chain.def
	if $(TOP_FLOORPLAN_CHECK13) $(CHECKS)/floorplan_fault/off_chain.def > $(CHECKS)/floorplan_fault/check.log 2>&1; then \
	    echo "top floorplan check passed a DEF with a functional flip-flop off the chains"; exit 1; fi
	grep "^FAIL functional flip-flop .* is in no chain" $(CHECKS)/floorplan_fault/check.log
	rm -f $(CHECKS)/floorplan_fault/off_chain.def
	@echo "top floorplan check fails, as it should, on a functional flip-flop off the chains"

# The bench with the clock-gate check on the 1.3 sources, on the bench's twelve runs
check-gate-bench-r1_3: $(R13_SRC)/design.json
	$(MAKE) --no-print-directory check-gate-bench R12_SRC=$(R13_SRC) R12_RTL='$(R13_RTL)' CHECKS=$(R13_CHECKS) \
	    -o $(R12_SRC)/design.json -o $(R13_SRC)/design.json

# The register path runs of the 1.3 bench (axil_fair, reset_edge), a bench of their own since reset_edge reaches
# into dut; and the same runs on the 1.2 front and register file, where both must fail
REG_PATH_RUNS := axil_fair reset_edge
REG_PATH_FILES13 = $(R13_RTL) $(sort $(wildcard $(R13_SRC)/rtl/models/*.sv)) tests/models/ICGx1_ASAP7_75t_R.sv \
    $(R13_SRC)/tb/gate_check_pkg.sv $(R13_SRC)/tb/risnjak_agg_tb.sv
REG_PATH_FILES12 = $(foreach file,$(REG_PATH_FILES13),$(if $(filter %/axil_front.sv %/ctrl_regs.sv,$(file)),\
    $(subst $(R13_SRC)/,$(R12_SRC)/,$(file)),$(file)))

.PHONY: check-reg-path-r1_3 check-reg-path-fault-r1_2
check-reg-path-r1_3: $(R13_SRC)/design.json
	mkdir -p $(CHECKS)/reg_path
	printf '%s\n' $(REG_PATH_FILES13) > $(CHECKS)/reg_path/files.f
	for test in $(REG_PATH_RUNS); do \
	    $(subst {top},risnjak_agg_tb,$(subst {files},$(CHECKS)/reg_path/files.f,$(CHECK_SIMULATE))) \
	        +define+REG_PATH_TESTS +test=$$test > $(CHECKS)/reg_path/$$test.log 2>&1 \
	        || { grep -m5 "ERROR\|Error" $(CHECKS)/reg_path/$$test.log || true; echo "reg path: $$test fails"; exit 1; }; \
	    grep "^axil_fair:\|^reset edge" $(CHECKS)/reg_path/$$test.log || true; \
	    grep -q "^BENCH PASS$$" $(CHECKS)/reg_path/$$test.log && ! grep -q "BENCH FAIL" $(CHECKS)/reg_path/$$test.log \
	        || { echo "reg path: $$test without BENCH PASS"; exit 1; }; \
	done

check-reg-path-fault-r1_2: $(R13_SRC)/design.json $(R12_SRC)/design.json
	mkdir -p $(CHECKS)/reg_path_r1_2
	printf '%s\n' $(REG_PATH_FILES12) > $(CHECKS)/reg_path_r1_2/files.f
	grep -c "$(R12_SRC)/rtl/top/\(axil_front\|ctrl_regs\).sv" $(CHECKS)/reg_path_r1_2/files.f | grep -qx 2
	for test in $(REG_PATH_RUNS); do \
	    if $(subst {top},risnjak_agg_tb,$(subst {files},$(CHECKS)/reg_path_r1_2/files.f,$(CHECK_SIMULATE))) \
	        +define+REG_PATH_TESTS +test=$$test > $(CHECKS)/reg_path_r1_2/$$test.log 2>&1; then \
	        echo "reg path: $$test passes on the 1.2 front and register file"; exit 1; fi; \
	    grep -m4 "^ERROR" $(CHECKS)/reg_path_r1_2/$$test.log; \
	    grep -q "BENCH PASS" $(CHECKS)/reg_path_r1_2/$$test.log && { echo "reg path: $$test printed BENCH PASS"; exit 1; }; \
	    echo "reg path: $$test fails on 1.2, as it should"; \
	done
