# agg_slice: synthesis, layout stages, views and checks

SLICE := $(BUILD)/agg_slice
SLICE_SYNTH := $(BUILD)/synth/agg_slice
SLICE_RTL ?= $(RTL_COMMON) $(RTL_SLICE)
SLICE_SDC := constraints/agg_slice_func.sdc
SLICE_FLOW_SDC := constraints/agg_slice_flow.sdc
SLICE_FLOW_DIR := flow/agg_slice
SLICE_WORK := $(CURDIR)/$(SLICE)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/agg_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/agg_slice/base
SLICE_ORFS = $(ROUTER_FLOW) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW_DIR)/config.mk WORK_HOME=$(SLICE_WORK)

# The stage CI runs up to: floorplan, place, cts, grt or route
SLICE_CI_STAGE ?= route

.PHONY: synth-slice slice-floorplan slice-place slice-cts slice-grt slice-route slice-final
synth-slice: $(SLICE_SYNTH)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.def
slice-place: $(SLICE)/3_place.def
slice-cts: $(SLICE)/4_cts.def
slice-grt: $(SLICE)/5_1_grt.def
slice-route: $(SLICE)/5_route.def
slice-final: $(SLICE)/6_final.def

# Synthesis
$(eval $(call content_key,$(SLICE_SYNTH)/inputs.key,\
    $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk flow/common/platform.mk,\
    $(CELL_VT) $(CELL_DONT_USE)))

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.key
	$(call synthesize,agg_slice,$(SLICE_SYNTH),$(SLICE_SDC),$(SLICE_RTL))
	grep -A3 "^Cells\|^cells" $(SLICE_SYNTH)/reports/results.txt || cat $(SLICE_SYNTH)/reports/results.txt

# Layout stages: each key holds the netlist or the key before it and the
# settings and scripts of its own stage, so a run starts again where
# something changed
SLICE_COMMON := $(SLICE_FLOW_DIR)/config.mk flow/common/platform.mk flow/common/parasitics.tcl \
    flow/common/stage_report.tcl $(SLICE_SDC) $(SLICE_FLOW_SDC)
$(eval $(call content_key,$(SLICE)/floorplan.key,$(SLICE_SYNTH)/synth.v $(SLICE_COMMON) \
    $(SLICE_FLOW_DIR)/floorplan.mk $(SLICE_FLOW_DIR)/floorplan.tcl $(SLICE_FLOW_DIR)/pins.tcl \
    $(SLICE_FLOW_DIR)/pin_order.txt $(SLICE_FLOW_DIR)/macros.tcl $(SLICE_FLOW_DIR)/pdn.tcl \
    flow/common/scan_swap.tcl))
$(eval $(call content_key,$(SLICE)/place.key,$(SLICE)/floorplan.key \
    $(SLICE_FLOW_DIR)/place.mk flow/common/scan_stitch.tcl flow/common/place_repair.tcl))
$(eval $(call content_key,$(SLICE)/cts.key,$(SLICE)/place.key \
    $(SLICE_FLOW_DIR)/cts.mk flow/common/post_cts.tcl))
$(eval $(call content_key,$(SLICE)/grt.key,$(SLICE)/cts.key $(SLICE_FLOW_DIR)/route.mk))
$(eval $(call content_key,$(SLICE)/route.key,$(SLICE)/grt.key))
$(eval $(call content_key,$(SLICE)/final.key,$(SLICE)/route.key))

# $(call slice_stage,NAME,ORFS TARGETS,ODB,PARASITICS,CLOCKS) runs the stock
# flow's steps, then writes the DEF and the slow-corner timing of the stage.
# A stage holds a lock on the build folder, so that two calls of make in one
# checkout take turns instead of writing the same files.
SLICE_LOCK = mkdir -p $(SLICE)/reports && exec 9> $(SLICE)/flow.lock && flock 9
define slice_stage
	$(SLICE_ORFS) $(2) > $(SLICE)/$(1).log 2>&1 || { tail -40 $(SLICE)/$(1).log; exit 1; }; \
	STAGE_ODB=$(SLICE_RESULTS)/$(3).odb STAGE_DEF=$(CURDIR)/$(SLICE)/$(1).def.tmp \
	STAGE_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' STAGE_PARASITICS=$(4) STAGE_CLOCKS=$(5) \
	FLOW_SDC=$(SLICE_SDC) FLOW_PARASITICS=flow/common/parasitics.tcl \
	PLATFORM_DIR=$(ASAP7_DIR) \
	$(call router_script,flow/common/stage_report.tcl,$(SLICE)/reports/$(1).timing); \
	grep -E "^(wns|tns|worst slack)" $(SLICE)/reports/$(1).timing || true; \
	mv $(SLICE)/$(1).def.tmp $(SLICE)/$(1).def
endef

$(SLICE)/2_floorplan.def: $(SLICE)/floorplan.key
	$(SLICE_LOCK); \
	rm -rf $(SLICE_WORK) && mkdir -p $(SLICE_RESULTS); \
	cp $(SLICE_SYNTH)/synth.v $(SLICE_RESULTS)/1_2_yosys.v; \
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; \
	$(call slice_stage,2_floorplan,do-1_synth do-floorplan,2_floorplan,placement,ideal); \
	grep -h "^slice \|^scan swap" $(SLICE)/2_floorplan.log

$(SLICE)/3_place.def: $(SLICE)/place.key | $(SLICE)/2_floorplan.def
	$(SLICE_LOCK); \
	$(call slice_stage,3_place,do-place,3_place,placement,ideal); \
	grep -h "^scan stitch" $(SLICE)/3_place.log

$(SLICE)/4_cts.def: $(SLICE)/cts.key | $(SLICE)/3_place.def
	$(SLICE_LOCK); \
	$(call slice_stage,4_cts,do-cts,4_cts,placement,propagated)

$(SLICE)/5_1_grt.def: $(SLICE)/grt.key | $(SLICE)/4_cts.def
	$(SLICE_LOCK); \
	$(call slice_stage,5_1_grt,do-5_1_grt,5_1_grt,global_routing,propagated)

$(SLICE)/5_route.def: $(SLICE)/route.key | $(SLICE)/5_1_grt.def
	$(SLICE_LOCK); \
	$(call slice_stage,5_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route,global_routing,propagated)

$(SLICE)/6_final.def: $(SLICE)/final.key | $(SLICE)/5_route.def
	$(SLICE_LOCK); \
	$(call slice_stage,6_final,do-finish do-gds,6_final,global_routing,propagated); \
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/6_final.gds; \
	cp $(SLICE_RESULTS)/6_final.v $(SLICE)/6_final.v

# Hand-off views of the routed slice: GDS, LEF, Liberty per corner, netlist,
# SPEF and SDC
SLICE_VIEWS := $(SLICE)/views
.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/agg_slice.lef

$(eval $(call content_key,$(SLICE)/views.key,$(SLICE)/final.key $(SLICE_SDC) constraints/agg_slice_shift.sdc \
    flow/common/write_views.tcl))

$(SLICE_VIEWS)/agg_slice.lef: $(SLICE)/views.key | $(SLICE)/6_final.def
	mkdir -p $(SLICE_VIEWS)
	grep -v "set_driving_cell" $(SLICE_SDC) > $(SLICE_VIEWS)/agg_slice_views.sdc
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs='$(SLOW_CELL_LIBS)'; lef=$(SLICE_VIEWS)/agg_slice.lef.tmp;; \
	        typical) libs='$(TYPICAL_CELL_LIBS)'; lef=;; \
	        fast) libs='$(FAST_CELL_LIBS)'; lef=;; \
	    esac; \
	    VIEW_LIBS="$$libs $(SRAM_LIBS)" VIEW_LEF=$$lef VIEW_ODB=$(SLICE_RESULTS)/6_final.odb \
	    VIEW_SDC=$(SLICE_VIEWS)/agg_slice_views.sdc VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    VIEW_LIB=$(SLICE_VIEWS)/agg_slice_$$corner.lib FLOW_PARASITICS=flow/common/parasitics.tcl \
	    PLATFORM_DIR=$(ASAP7_DIR) \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/common/write_views.tcl \
	        > $(SLICE_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(SLICE)/6_final.gds $(SLICE_VIEWS)/agg_slice.gds
	cp $(SLICE)/6_final.v $(SLICE_VIEWS)/agg_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/agg_slice.spef
	cp constraints/agg_slice_func.sdc constraints/agg_slice_shift.sdc $(SLICE_VIEWS)/
	mv $(SLICE_VIEWS)/agg_slice.lef.tmp $@

# CI: the flow up to SLICE_CI_STAGE, then the checks on that stage's DEF
SLICE_STAGE_DEF_floorplan := 2_floorplan
SLICE_STAGE_DEF_place := 3_place
SLICE_STAGE_DEF_cts := 4_cts
SLICE_STAGE_DEF_grt := 5_1_grt
SLICE_STAGE_DEF_route := 5_route
SLICE_STAGE_DEF_final := 6_final
SLICE_CI_NAME := $(SLICE_STAGE_DEF_$(SLICE_CI_STAGE))
SLICE_CI_DEF := $(SLICE)/$(SLICE_CI_NAME).def

.PHONY: slice-ci slice-early slice-floorplan-check slice-slack slice-drc slice-equivalence
slice-ci: slice-early slice-floorplan-check slice-slack slice-drc slice-equivalence

slice-early: $(SLICE_CI_DEF)
	$(SLICE_LOCK); $(SIGNOFF) run signoff/agg_slice.toml --early $(SLICE_CI_DEF) --out $(BUILD)/signoff/agg_slice.early

slice-floorplan-check: $(SLICE_CI_DEF)
	$(SLICE_LOCK); python3 scripts/check_floorplan.py $(SLICE_CI_DEF)

# Negative setup or hold slack of the stage fails unless signoff/pending lists it, as does a report without
# either figure
slice-slack: $(SLICE_CI_DEF)
	$(SLICE_LOCK); \
	report=$(SLICE)/reports/$(SLICE_CI_NAME).timing; status=0; \
	for item in "setup wns max agg_slice_flow_slack" "hold worst slack min agg_slice_flow_hold"; do \
	    set -- $$item; side=$$1; shift; key=$$(eval echo \$${$$#}); \
	    if [ $$side = setup ]; then \
	        slack=$$(awk '$$1 == "wns" && $$2 == "max" {print $$3}' $$report); \
	    else \
	        slack=$$(awk '$$1 == "worst" && $$2 == "slack" && $$3 == "min" {print $$4}' $$report); \
	    fi; \
	    echo "agg_slice $(SLICE_CI_NAME): worst $$side slack $${slack:-missing} ps"; \
	    if [ -z "$$slack" ]; then \
	        echo "no $$side slack in $$report"; status=1; \
	    elif awk -v s="$$slack" 'BEGIN {exit !(s < 0)}' && ! grep -q "^$$key " signoff/pending; then \
	        echo "negative $$side slack that signoff/pending does not list"; status=1; \
	    fi; \
	done; \
	exit $$status

# Router violations after detailed routing fail unless signoff/pending lists
# them, as does a route that never reported its count
slice-drc: $(SLICE_CI_DEF)
ifneq ($(filter route final,$(SLICE_CI_STAGE)),)
	$(SLICE_LOCK); \
	count=$$(grep -o "Number of violations = [0-9]*" $(SLICE_LOGS)/5_2_route.log | tail -1 | grep -o "[0-9]*$$"); \
	echo "agg_slice router violations: $${count:-none reported}"; \
	[ -n "$$count" ] || exit 1; \
	[ "$$count" = 0 ] || grep -q "^agg_slice_router_drc " signoff/pending \
	    || { echo "router violations that signoff/pending does not list"; exit 1; }
endif

# Equivalence of the stage's netlist with the RTL. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below.
slice-equivalence: $(SLICE_CI_DEF)
	$(SLICE_LOCK); \
	real=$$(realpath $(SLICE))/eqcheck; rm -rf $$real; mkdir -p $$real/in; \
	STAGE_ODB=$(SLICE_RESULTS)/$(SLICE_CI_NAME).odb STAGE_NETLIST=$$real/in/layout.v \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/common/write_netlist.tcl \
	    > $$real/netlist.log 2>&1 || { tail -20 $$real/netlist.log; exit 1; }; \
	python3 tools/eqcheck_netlist.py $$real/in/layout.v $$real/in/net.v scan_out; \
	$(SYNTH_TOOL) ref --top agg_slice $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $$real/in/ref.v $(SLICE_RTL) > $$real/ref.log 2>&1 \
	    || { tail -20 $$real/ref.log; exit 1; }; \
	cp -r $(SLICE_SYNTH)/stages $$real/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: agg_slice"; \
	  echo "verilog_design2_top: agg_slice"; \
	  echo "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(strip $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$real/job.yaml; \
	cd $$real && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }; \
	grep "Verdict" $$real/eqcheck.out
