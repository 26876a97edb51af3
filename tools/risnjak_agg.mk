# risnjak_agg layout stages and early sign-off, on the netlist of the Makefile's synth-top

TOP := $(BUILD)/risnjak_agg
TOP_SYNTH ?= $(BUILD)/synth/risnjak_agg
TOP_SDC := constraints/risnjak_agg_func.sdc
TOP_FLOW_DIR := flow/risnjak_agg
TOP_WORK = $(CURDIR)/$(TOP)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/risnjak_agg/base
TOP_THREADS ?= 8

# Slice views from the slice's flow
TOP_SLICE_VIEWS ?= $(BUILD)/agg_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/agg_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/agg_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/agg_slice_fast.lib
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/agg_slice.gds

TOP_ORFS = $(ROUTER_FLOW) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW_DIR)/config.mk \
    WORK_HOME=$(TOP_WORK) PROJECT_ROOT=$(CURDIR) TOP_BUILD_DIR=$(CURDIR)/$(TOP) \
    SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB_SLOW)) \
    SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) SKIP_REPORT_METRICS=1

.PHONY: top-floorplan top-place top-cts top-grt top-route top-eco top-final top-early top-signoff
top-floorplan: $(TOP)/2_floorplan.def
top-place: $(TOP)/3_place.def
top-cts: $(TOP)/4_cts.def
top-grt: $(TOP)/5_1_grt.def
top-route: $(TOP)/5_route.def
top-eco: $(TOP)/5_eco.def
top-final: $(TOP)/final.def

# Layout stages
TOP_COMMON := $(TOP_SDC) $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/set_rc.tcl flow/common/platform.mk \
    tools/tools.mk tools/risnjak_agg.mk
$(eval $(call content_key,$(TOP)/floorplan.key,$(TOP_SYNTH)/synth.v $(TOP_COMMON) \
    $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) \
    $(TOP_FLOW_DIR)/floorplan.py $(TOP_FLOW_DIR)/pins.tcl $(TOP_FLOW_DIR)/slices.tcl \
    $(TOP_FLOW_DIR)/channel_rows.tcl $(TOP_FLOW_DIR)/pdn.tcl \
    $(TOP_FLOW_DIR)/scan_swap.tcl))
TOP_CTS_SCRIPTS := $(TOP_FLOW_DIR)/post_cts.tcl $(TOP_FLOW_DIR)/balance_lite_clock.tcl $(TOP_FLOW_DIR)/clock_report.tcl \
    $(TOP_FLOW_DIR)/hold_report.tcl $(TOP_FLOW_DIR)/scan_leaf_order.tcl \
    $(TOP_FLOW_DIR)/slice_clock_pins.tcl
$(eval $(call content_key,$(TOP)/place.key,$(TOP)/floorplan.key $(TOP_FLOW_DIR)/scan_stitch.tcl \
    $(TOP_FLOW_DIR)/place_repair.tcl $(TOP_FLOW_DIR)/planned_latency.tcl $(TOP_FLOW_DIR)/report_timing.tcl \
    $(TOP_FLOW_DIR)/spine_columns.tcl $(TOP_FLOW_DIR)/picture.tcl))
$(eval $(call content_key,$(TOP)/cts.key,$(TOP)/place.key $(TOP_CTS_SCRIPTS)))
$(eval $(call content_key,$(TOP)/grt.key,$(TOP)/cts.key))
$(eval $(call content_key,$(TOP)/route.key,$(TOP)/grt.key $(TOP_FLOW_DIR)/extract.tcl))
$(eval $(call content_key,$(TOP)/eco.key,$(TOP)/route.key $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_repair.tcl \
    $(TOP_FLOW_DIR)/eco_trim.tcl $(TOP_FLOW_DIR)/port_clock_balance.tcl))
$(eval $(call content_key,$(TOP)/final.key,$(TOP)/eco.key $(TOP_SLICE_GDS)))

# $(call top_stage,NAME,ORFS TARGETS,ODB,CLOCKS,PARASITICS) runs the stock flow's steps, then writes the DEF
# and the slow-corner timing of the stage, with ideal or propagated clocks and parasitics estimated from the
# placement or the global route, or extracted
define top_stage
	mkdir -p $(TOP)/reports
	$(TOP_ORFS) $(2) > $(TOP)/$(1).log 2>&1 || { tail -40 $(TOP)/$(1).log; exit 1; }
	LAYOUT_ODB=$(TOP_RESULTS)/$(3).odb LAYOUT_DEF=$(CURDIR)/$(TOP)/$(1).def.tmp \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/write_def.tcl \
	    > $(TOP)/reports/$(1).def.log 2>&1 || { tail -20 $(TOP)/reports/$(1).def.log; exit 1; }
	$(if $(filter extraction,$(5)),$(call top_extract,$(1)))
	LAYOUT_ODB=$(TOP_RESULTS)/$(3).odb REPORT_LIBS='$(SLOW_CELL_LIBS) $(abspath $(TOP_SLICE_LIB_SLOW))' \
	TOP_SDC_FILE=$(TOP_SDC) SET_RC_TCL=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) REPORT_CLOCKS=$(4) \
	REPORT_PARASITICS=$(5) REPORT_SPEF=$(CURDIR)/$(TOP)/$(1).spef \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/report_timing.tcl \
	    > $(TOP)/reports/$(1).timing 2>&1 || { tail -20 $(TOP)/reports/$(1).timing; exit 1; }
	grep -E "^(top cells|worst slack|tns)" $(TOP)/reports/$(1).timing
	mv $(TOP)/$(1).def.tmp $(TOP)/$(1).def
endef

# Parasitics of a stage's DEF by the open extractor that sign-off runs, in its version: the router's own
# extraction found about half the coupling capacitance on the stream port wires and read a port path 15 ps
# better than sign-off. $(call top_extract,NAME)
TOP_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(CELL_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(abspath $(TOP_SLICE_LEF))
define top_extract
	LAYOUT_DEF=$(CURDIR)/$(TOP)/$(1).def.tmp LAYOUT_SPEF=$(CURDIR)/$(TOP)/$(1).spef EXTRACT_LEFS='$(TOP_LEFS)' \
	PLATFORM_DIR=$(ASAP7_DIR) openroad -exit -no_init -no_splash -threads 1 $(TOP_FLOW_DIR)/extract.tcl \
	    > $(TOP)/reports/$(1).spef.log 2>&1 || { tail -20 $(TOP)/reports/$(1).spef.log; exit 1; }
endef

# A picture without the supply mesh: $(call top_picture,NAME)
define top_picture
	LAYOUT_DEF=$(CURDIR)/$(TOP)/$(1).def PICTURE_PNG=$(CURDIR)/$(TOP)/$(1).png \
	PICTURE_LEFS='$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(CELL_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	    $(abspath $(TOP_SLICE_LEF))' QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash $(TOP_FLOW_DIR)/picture.tcl > $(TOP)/reports/$(1).png.log 2>&1 \
	    || { tail -20 $(TOP)/reports/$(1).png.log; exit 1; }
endef

$(TOP)/2_floorplan.def: $(TOP)/floorplan.key
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	python3 $(TOP_FLOW_DIR)/floorplan.py --slice-lef $(TOP_SLICE_LEF) --netlist $(TOP_SYNTH)/synth.v \
	    --tcl $(TOP)/floorplan.tcl --make $(TOP)/floorplan.mk --sources $(TOP)/power_sources.toml
	cp $(TOP_SYNTH)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_stage,2_floorplan,do-1_synth do-floorplan,2_floorplan,ideal,placement)
	grep -h "^channel rows\|^scan swap" $(TOP)/2_floorplan.log

$(TOP)/3_place.def: $(TOP)/place.key | $(TOP)/2_floorplan.def
	$(call top_stage,3_place,do-place,3_place,ideal,placement)
	grep -h "^scan stitch\|^spine columns" $(TOP)/3_place.log
	$(call top_picture,3_place)

$(TOP)/4_cts.def: $(TOP)/cts.key | $(TOP)/3_place.def
	$(call top_stage,4_cts,do-cts,4_cts,propagated,placement)
	grep -h "^clock tree\|^lite clock" $(TOP)/4_cts.log

$(TOP)/5_1_grt.def: $(TOP)/grt.key | $(TOP)/4_cts.def
	$(call top_stage,5_1_grt,do-5_1_grt,5_1_grt,propagated,global_routing)
	grep -h "GRT-9038\|GRT-9014\|GRT-9011" $(TOP)/5_1_grt.log | tail -3

$(TOP)/5_route.def: $(TOP)/route.key | $(TOP)/5_1_grt.def
	$(call top_stage,5_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route,propagated,extraction)
	grep -h "DRT-0199\|Number of violations" $(TOP)/5_route.log | tail -2
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb

# Timing repair on the routed database in two passes, each on the extraction of the wires before it;
# the final stage then reads the result as 5_route.odb
$(TOP)/5_eco.def: $(TOP)/eco.key | $(TOP)/5_route.def
	cp $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/5_route.odb
	$(call top_stage,5_eco1,run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_PASS=1 ECO_SPEF=$(CURDIR)/$(TOP)/5_route.spef,5_route,propagated,extraction)
	grep -h "^eco\|^port clocks: [0-9]\|DRT-0199" $(TOP)/5_eco1.log | tail -6
	grep -q "^eco: pass 1 done" $(TOP)/5_eco1.log
	$(call top_stage,5_eco,run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	    ECO_PASS=2 ECO_SPEF=$(CURDIR)/$(TOP)/5_eco1.spef,5_route,propagated,extraction)
	grep -h "^eco\|^port clocks: [0-9]\|DRT-0199" $(TOP)/5_eco.log | tail -6
	grep -q "^eco: pass 2 done" $(TOP)/5_eco.log

# The final DEF, GDS and netlist under the names that the sign-off configuration reads; 6_final.spef is the
# stage's extraction as sign-off makes it, not the router's
$(TOP)/final.def: $(TOP)/final.key | $(TOP)/5_eco.def
	$(call top_stage,6_final,do-finish do-gds,6_final,propagated,extraction)
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP)/6_final.v
	cp $(TOP)/6_final.def $@

# The routed top's picture for the README (doc/images/risnjak_agg_final.png is a copy of it)
.PHONY: top-picture
top-picture: $(TOP)/final.def
	$(call top_picture,6_final)
	@echo "wrote $(TOP)/6_final.png"

# Hand-off views of the routed top: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
TOP_VIEWS := $(TOP)/views
.PHONY: top-views
top-views: $(TOP_VIEWS)/risnjak_agg.lef

$(eval $(call content_key,$(TOP)/views.key,$(TOP)/final.key $(TOP_SDC) constraints/risnjak_agg_shift.sdc \
    flow/common/write_views.tcl))

$(TOP_VIEWS)/risnjak_agg.lef: $(TOP)/views.key | $(TOP)/final.def
	mkdir -p $(TOP_VIEWS)
	grep -v "set_driving_cell" $(TOP_SDC) > $(TOP_VIEWS)/risnjak_agg_views.sdc
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs='$(SLOW_CELL_LIBS)'; lef=$(TOP_VIEWS)/risnjak_agg.lef.tmp;; \
	        typical) libs='$(TYPICAL_CELL_LIBS)'; lef=;; \
	        fast) libs='$(FAST_CELL_LIBS)'; lef=;; \
	    esac; \
	    VIEW_LIBS="$$libs $(abspath $(TOP_SLICE_VIEWS))/agg_slice_$$corner.lib" VIEW_LEF=$$lef \
	    VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_VIEWS)/risnjak_agg_views.sdc \
	    VIEW_SPEF=$(TOP)/6_final.spef VIEW_LIB=$(TOP_VIEWS)/risnjak_agg_$$corner.lib \
	    FLOW_PARASITICS=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) flow/common/write_views.tcl \
	        > $(TOP_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(TOP)/final.gds $(TOP_VIEWS)/risnjak_agg.gds
	cp $(TOP)/6_final.v $(TOP_VIEWS)/risnjak_agg.v
	cp $(TOP)/6_final.spef $(TOP_VIEWS)/risnjak_agg.spef
	cp constraints/risnjak_agg_func.sdc constraints/risnjak_agg_shift.sdc $(TOP_VIEWS)/
	mv $(TOP_VIEWS)/risnjak_agg.lef.tmp $@

# Early sign-off on the placed DEF, and the placed slack, which fails unless signoff/pending lists it
TOP_EARLY_OUT ?= $(BUILD)/signoff/risnjak_agg.early
TOP_PENDING ?= signoff/pending
.PHONY: top-slack
top-early: $(TOP)/3_place.def top-slack
	$(SIGNOFF) run signoff/risnjak_agg.toml --early $(TOP)/3_place.def -j $(TOP_THREADS) --out $(TOP_EARLY_OUT)

top-slack: $(TOP)/3_place.def
	wns=$$(awk '$$1 == "worst" && $$2 == "slack" && $$3 == "max" {print $$4}' $(TOP)/reports/3_place.timing); \
	echo "risnjak_agg 3_place: wns $$wns ps"; \
	[ -n "$$wns" ] || { echo "no worst slack in $(TOP)/reports/3_place.timing"; exit 1; }; \
	if awk -v w="$$wns" 'BEGIN {exit !(w < 0)}'; then \
	    grep -q "^risnjak_agg_flow_slack " $(TOP_PENDING) \
	        || { echo "negative slack that $(TOP_PENDING) does not list"; exit 1; }; \
	fi

# CI on the routed top after its timing ECO: early sign-off of the placement, the floorplan and scan check,
# slack, router violations, unrouted nets, supply connections and equivalence. Slack and router violations
# fail unless signoff/pending lists them. The ECO writes its database back as 5_route.odb.
TOP_CI_DEF := $(TOP)/5_eco.def
TOP_CI_ODB = $(TOP_RESULTS)/5_route.odb
TOP_LOGS = $(TOP_WORK)/logs/asap7/risnjak_agg/base
TOP_CI_CHECKS := top-early top-floorplan-check top-eco-slack top-drc top-routed-nets top-supply top-equivalence
.PHONY: top-ci $(TOP_CI_CHECKS)
top-ci: $(TOP_CI_CHECKS)

top-floorplan-check: $(TOP_CI_DEF)
	python3 scripts/check_top_floorplan.py $(TOP_CI_DEF) --floorplan $(TOP)/floorplan.tcl \
	    --floorplan-mk $(TOP)/floorplan.mk --slice-lef $(TOP_SLICE_LEF) --flow $(TOP_FLOW_DIR)

# Negative setup or hold slack of the ECO stage fails unless signoff/pending lists it
top-eco-slack: $(TOP_CI_DEF)
	status=0; \
	for item in "max setup risnjak_agg_flow_slack" "min hold risnjak_agg_flow_hold"; do \
	    set -- $$item; \
	    slack=$$(awk -v kind=$$1 '$$1 == "worst" && $$2 == "slack" && $$3 == kind {print $$4}' $(TOP)/reports/5_eco.timing); \
	    echo "risnjak_agg 5_eco: worst $$2 slack $${slack:-missing} ps"; \
	    if [ -z "$$slack" ]; then \
	        echo "no worst slack $$1 in $(TOP)/reports/5_eco.timing"; status=1; \
	    elif awk -v s="$$slack" 'BEGIN {exit !(s < 0)}' && ! grep -q "^$$3 " $(TOP_PENDING); then \
	        echo "negative $$2 slack that $(TOP_PENDING) does not list"; status=1; \
	    fi; \
	done; \
	exit $$status

# Violations left by detailed routing and by the ECO's route, the last count of each log. A log without a
# count fails.
top-drc: $(TOP_CI_DEF)
	status=0; \
	for log in $(TOP_LOGS)/5_2_route.log $(TOP)/5_eco.log; do \
	    count=$$(grep -o "Number of violations = [0-9]*" $$log | tail -1 | grep -o "[0-9]*$$" || true); \
	    echo "risnjak_agg router violations in $$log: $${count:-none reported}"; \
	    if [ -z "$$count" ]; then \
	        status=1; \
	    elif [ "$$count" != 0 ] && ! grep -q "^risnjak_agg_router_drc " $(TOP_PENDING); then \
	        echo "router violations that $(TOP_PENDING) does not list"; status=1; \
	    fi; \
	done; \
	exit $$status

top-routed-nets: $(TOP_CI_DEF)
	python3 scripts/check_routed_nets.py $(TOP_CI_DEF)

top-supply: $(TOP_CI_DEF)
	LAYOUT_ODB=$(TOP_CI_ODB) $(call router_script,scripts/check_supply.tcl,$(TOP)/reports/supply.log)
	grep "^supply\|^FAIL" $(TOP)/reports/supply.log

# Equivalence of the routed netlist with the RTL. As in synthesis the slices come from their timing view,
# so the eight of them are compared at their pins alone. Given as black boxes instead, they hid the synthesis
# stages from the check, which then found no proof within its budget.
# The slices' scan_in pins stay on the scan_in ports, as the RTL wires them, behind the port buffers. A copy
# of the netlist puts them on the ports themselves and drops the scan_out ports, which the reference lacks
# too, so the stitched scan connections after each slice are not proved here. The floorplan check and the
# scan shift simulation trace them instead. With two clocks the control rule is off, which leaves glitches
# and clock crossings unchecked.
TOP_EQUIV_LIBS = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(abspath $(TOP_SLICE_LIB_SLOW))

top-equivalence: $(TOP_CI_DEF)
	real=$$(realpath $(TOP))/eqcheck; rm -rf $$real; mkdir -p $$real/in; \
	STAGE_ODB=$(TOP_CI_ODB) STAGE_NETLIST=$$real/layout.v \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) flow/common/write_netlist.tcl \
	    > $$real/netlist.log 2>&1 || { tail -20 $$real/netlist.log; exit 1; }; \
	python3 scripts/slice_scan_pins.py $$real/layout.v $$real/scan_ports.v; \
	python3 tools/eqcheck_netlist.py $$real/scan_ports.v $$real/in/net.v scan_out; \
	$(SYNTH_TOOL) ref --top risnjak_agg $(foreach lib,$(TOP_EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $$real/in/ref.v $(RTL_COMMON) $(RTL_TOP) > $$real/ref.log 2>&1 \
	    || { tail -20 $$real/ref.log; exit 1; }; \
	cp -r $(TOP_SYNTH)/stages $$real/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: risnjak_agg"; \
	  echo "verilog_design2_top: risnjak_agg"; \
	  echo "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(strip $(foreach lib,$(TOP_EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, s_axil_aclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOP_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$real/job.yaml; \
	cd $$real && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }; \
	grep "Verdict" $$real/eqcheck.out

# The check 'record' compares the run's figures with runs/signoff.csv. After a layout change,
# TOP_SIGNOFF_ARGS=--record writes them there instead, and that check is then not judged.
TOP_SIGNOFF_ARGS ?=
top-signoff: $(TOP)/final.def
	$(SIGNOFF) run signoff/risnjak_agg.toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS)
