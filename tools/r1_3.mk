# Release 1.3: a new layout of the top from the patched RTL (the AXI4-Lite order and the core reset's edge in the
# register handshake), on the 1.1 slice, whose layout does not change. Both levels' views carry scan_en's arcs.
# Include this after tools/eco_r1_2.mk.

R13 := r1_3
R13_PATCHES := $(R12_PATCHES) eco/r1_3.patch
R13_SRC := $(BUILD)/eco/$(R13)
R13_REVISION := 0x0103

# Patched sources, the three releases' patches in order
.PHONY: eco-sources-r1_3
eco-sources-r1_3: $(R13_SRC)/design.json

$(eval $(call content_key,$(BUILD)/eco/$(R13).key,$(R13_PATCHES) scripts/eco_sources.py \
    $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)))

$(R13_SRC)/design.json: $(BUILD)/eco/$(R13).key
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(ECO_COPIED) $(R13_SRC)/
	for patch in $(R13_PATCHES); do \
	    patch -d $(R13_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_sources.py $(R13_SRC) $(ECO_COPIED)

R13_RTL_COMMON = $(R13_SRC)/rtl/common/agg_pkg.sv $(filter-out %/agg_pkg.sv,$(sort $(wildcard $(R13_SRC)/rtl/common/*.sv)))
R13_RTL_SLICE = $(sort $(wildcard $(R13_SRC)/rtl/slice/*.sv))
R13_RTL_TOP = $(sort $(wildcard $(R13_SRC)/rtl/top/*.sv))
R13_RTL = $(R13_RTL_COMMON) $(R13_RTL_SLICE) $(R13_RTL_TOP)

# The slice: its 1.1 layout, with views written from the functional constraints less scan_en's case analysis, so
# that they time scan_en and the scan links between slices in the top's shift mode
SLICE_R13 := $(BUILD)/agg_slice_$(R13)
SLICE_R13_VIEWS := $(SLICE_R13)/views
.PHONY: slice-r1_3-views
slice-r1_3-views: $(SLICE_R13_VIEWS)/agg_slice.lef

$(eval $(call content_key,$(SLICE_R13)/views.key,$(SLICE_ECO)/eco.key $(SLICE_SDC) constraints/agg_slice_shift.sdc \
    flow/common/write_views.tcl))

# $(call views_sdc,SDC,OUT): the SDC without the drivers at the ports (each view's arcs would count them) and with
# scan_en free
define views_sdc
	{ grep -v "set_driving_cell" $(1); \
	  echo "# Views: scan_en free, so that its arcs and those of the scan links are in the model"; \
	  echo "unset_case_analysis [get_ports scan_en]"; } > $(2)
endef

$(SLICE_R13_VIEWS)/agg_slice.lef: $(SLICE_R13)/views.key | $(SLICE_ECO)/final.def
	rm -rf $(SLICE_R13_VIEWS)
	mkdir -p $(SLICE_R13_VIEWS)
	$(call views_sdc,$(SLICE_SDC),$(SLICE_R13_VIEWS)/agg_slice_views.sdc)
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs='$(SLOW_CELL_LIBS)'; lef=$(SLICE_R13_VIEWS)/agg_slice.lef.tmp;; \
	        typical) libs='$(TYPICAL_CELL_LIBS)'; lef=;; \
	        fast) libs='$(FAST_CELL_LIBS)'; lef=;; \
	    esac; \
	    VIEW_LIBS="$$libs $(SRAM_LIBS)" VIEW_LEF=$$lef VIEW_ODB=$(SLICE_ECO_RESULTS)/6_final.odb \
	    VIEW_SDC=$(SLICE_R13_VIEWS)/agg_slice_views.sdc VIEW_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef \
	    VIEW_LIB=$(SLICE_R13_VIEWS)/agg_slice_$$corner.lib FLOW_PARASITICS=flow/common/parasitics.tcl \
	    PLATFORM_DIR=$(ASAP7_DIR) \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/common/write_views.tcl \
	        > $(SLICE_R13_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(SLICE_R13_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(SLICE_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_R13)/
	cp $(SLICE_ECO)/final.gds $(SLICE_R13_VIEWS)/agg_slice.gds
	cp $(SLICE_ECO)/6_final.v $(SLICE_R13_VIEWS)/agg_slice.v
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_R13_VIEWS)/agg_slice.spef
	cp constraints/agg_slice_func.sdc constraints/agg_slice_shift.sdc $(SLICE_R13_VIEWS)/
	$(call view_headers,$(SLICE_R13_VIEWS),agg_slice,slice-r1_3-views,$(SLICE_R13)/final.def)
	mv $(SLICE_R13_VIEWS)/agg_slice.lef.tmp $@

# The top's synthesis, as for 1.1 and 1.2, with the slice's 1.3 timing view
TOP_R13_SYNTH := $(BUILD)/synth/risnjak_agg_$(R13)
TOP_R13_SLICE_LIB := $(SLICE_R13_VIEWS)/agg_slice_slow.lib
$(TOP_R13_SLICE_LIB): $(SLICE_R13_VIEWS)/agg_slice.lef ;

.PHONY: synth-top-r1_3
synth-top-r1_3: $(TOP_R13_SYNTH)/synth.v

$(eval $(call content_key,$(TOP_R13_SYNTH)/r1_3.key,$(BUILD)/eco/$(R13).key $(TOP_SYNTH_SDC) $(TOP_R13_SLICE_LIB) \
    tools/synth_eco.tcl tools/tools.mk flow/common/platform.mk,$(CELL_VT) $(CELL_DONT_USE)))

$(TOP_R13_SYNTH)/synth.v: $(TOP_R13_SYNTH)/r1_3.key | $(R13_SRC)/design.json
	rm -rf $(TOP_R13_SYNTH)/stages $(TOP_R13_SYNTH)/reports
	mkdir -p $(TOP_R13_SYNTH)
	SYNTH_TOP=risnjak_agg SYNTH_OUT='$(TOP_R13_SYNTH)' SYNTH_SDC='$(TOP_SYNTH_SDC)' SYNTH_FILES='$(R13_RTL)' \
	SYNTH_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP_R13_SLICE_LIB)' \
	SYNTH_DONT_USE='$(CELL_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth_eco.tcl > $(TOP_R13_SYNTH)/synth.log 2>&1 || { tail -30 $(TOP_R13_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(TOP_R13_SYNTH)/synth.log || true

# The top's layout from that netlist by the 1.0 stages, in the 1.3 base folder. The sub-make reads a copy of the
# netlist that it must not remake (-o), since its own rule for the top's netlist is the 1.0 synthesis.
TOP_R13 := $(BUILD)/risnjak_agg_$(R13)
TOP_R13_BASE := $(BUILD)/risnjak_agg_$(R13)_base
TOP_R13_NETLIST := $(TOP_R13_BASE)/netlist
TOP_R13_BASE_ARGS = TOP=$(TOP_R13_BASE) TOP_SYNTH=$(TOP_R13_NETLIST) TOP_SLICE_VIEWS=$(SLICE_R13_VIEWS) \
    -o $(TOP_R13_NETLIST)/synth.v
TOP_R13_BASE_RESULTS = $(CURDIR)/$(TOP_R13_BASE)/orfs/results/asap7/risnjak_agg/base

ifneq ($(TOP),$(TOP_R13_BASE))
$(eval $(call content_key,$(TOP_R13_NETLIST)/copy.key,$(TOP_R13_SYNTH)/synth.v))
$(TOP_R13_NETLIST)/synth.v: $(TOP_R13_NETLIST)/copy.key
	cp $(TOP_R13_SYNTH)/synth.v $@
endif

# The base layout through the 1.0 stages (make top-r1_3-base-place and so on for one stage); base.key follows
# the content of its final stage's key
.PHONY: top-r1_3-base top-r1_3-base-%
top-r1_3-base: $(TOP_R13)/base.key

top-r1_3-base-%: $(TOP_R13_NETLIST)/synth.v $(SLICE_R13_VIEWS)/agg_slice.lef
	$(MAKE) --no-print-directory top-$* $(TOP_R13_BASE_ARGS)

$(TOP_R13)/base.key: FORCE $(TOP_R13_NETLIST)/synth.v $(SLICE_R13_VIEWS)/agg_slice.lef
	$(MAKE) --no-print-directory top-final $(TOP_R13_BASE_ARGS)
	mkdir -p $(@D)
	if ! cmp -s $(TOP_R13_BASE)/final.key $@; then cp $(TOP_R13_BASE)/final.key $@; fi

# Each REVISION bit's tie cell in the base layout, as calls for the finishing stage, and the pins on each bit's
# net in the synthesized netlist
$(TOP_R13)/revision_ties.tcl: $(TOP_R13)/base.key $(TOP_FLOW_DIR)/revision_tie_list.py
	python3 $(TOP_FLOW_DIR)/revision_tie_list.py $(TOP_R13_SYNTH)/synth.v --value $(R13_REVISION) \
	    --out $(TOP_R13)/revision_ties_synth.tcl --loads $(TOP_R13)/revision_loads.txt
	python3 $(TOP_FLOW_DIR)/revision_tie_list.py $(TOP_R13_BASE)/6_final.v --value $(R13_REVISION) --out $@

# Finishing stages on the routed base: scan_en rebuilt as a balanced tree and sized in shift mode, with delay
# cells on the scan outputs short of hold in that mode; each REVISION bit back on one tie; then a tie of
# the other value beside each REVISION bit's tie, spare groups in free sites, delay-cell swaps and a repair
# round, by the 1.1 stage's script with no cones to copy; then delay cells on the port paths short of hold on
# that stage's extraction; then the flow's finish with the slice's GDS
TOP_R13_WORK = $(CURDIR)/$(TOP_R13)/orfs
TOP_R13_RESULTS = $(TOP_R13_WORK)/results/asap7/risnjak_agg/base
TOP_R13_ORFS = $(TOP_ORFS) WORK_HOME=$(TOP_R13_WORK) TOP_BUILD_DIR=$(CURDIR)/$(TOP_R13_BASE) \
    SLICE_LEF=$(abspath $(SLICE_R13_VIEWS))/agg_slice.lef SLICE_LIB_SLOW=$(abspath $(SLICE_R13_VIEWS))/agg_slice_slow.lib \
    SLICE_LIB_FAST=$(abspath $(SLICE_R13_VIEWS))/agg_slice_fast.lib SLICE_GDS=$(abspath $(SLICE_R13_VIEWS))/agg_slice.gds \
    ECO_FLOW_DIR=$(CURDIR)/flow/common SPARE_PITCH_UM=$(SPARE_PITCH_UM) SPARE_REACH_UM=$(SPARE_REACH_UM) \
    ECO_SPEF=$(CURDIR)/$(TOP_R13_BASE)/6_final.spef ECO_EDITS=$(CURDIR)/$(TOP_R13)/revision_ties.tcl \
    ECO_REPORT=$(CURDIR)/$(TOP_R13)/reports/swept_gates.txt ECO_SETUP_WATCH=$(ECO_SETUP_WATCH) \
    ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_CONE_MARGIN=$(ECO_CONE_MARGIN) TOP_SDC_FILE=$(CURDIR)/$(TOP_SDC) \
    SCAN_EN_LEAF_FANOUT=$(SCAN_EN_LEAF_FANOUT) SCAN_EN_BRANCH_FANOUT=$(SCAN_EN_BRANCH_FANOUT) \
    SCAN_EN_HOLD_MARGIN=$(SCAN_EN_HOLD_MARGIN) PORT_HOLD_TARGET=$(PORT_HOLD_TARGET)
SCAN_EN_LEAF_FANOUT := 24
SCAN_EN_BRANCH_FANOUT := 12
SCAN_EN_HOLD_MARGIN := 15
PORT_HOLD_TARGET := 20
PORT_SETUP_WATCH := 5
TOP_R13_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(abspath $(SLICE_R13_VIEWS))/agg_slice.lef

.PHONY: top-r1_3
top-r1_3: $(TOP_R13)/final.def

$(eval $(call content_key,$(TOP_R13)/finish.key,$(TOP_R13)/base.key $(TOP_R13)/revision_ties.tcl \
    flow/common/eco_spares.tcl $(TOP_FLOW_DIR)/eco_r1_1.tcl $(TOP_FLOW_DIR)/scan_en_tree.tcl \
    $(TOP_FLOW_DIR)/revision_join.tcl \
    $(TOP_FLOW_DIR)/port_hold.tcl constraints/risnjak_agg_shift.sdc,$(SPARE_PITCH_UM) $(SPARE_REACH_UM) \
    $(ECO_SETUP_WATCH) $(ECO_HOLD_FLOOR) $(ECO_CONE_MARGIN) $(SCAN_EN_LEAF_FANOUT) $(SCAN_EN_BRANCH_FANOUT) \
    $(SCAN_EN_HOLD_MARGIN) $(PORT_HOLD_TARGET) $(PORT_SETUP_WATCH)))

$(TOP_R13)/final.def: $(TOP_R13)/finish.key
	rm -rf $(TOP_R13_WORK)
	mkdir -p $(TOP_R13_RESULTS) $(TOP_R13)/reports
	cp $(TOP_R13_BASE_RESULTS)/6_final.odb $(TOP_R13_RESULTS)/5_route.odb
	cp $(TOP_R13_BASE_RESULTS)/6_final.sdc $(TOP_R13_RESULTS)/5_route.sdc
	cp constraints/risnjak_agg_shift.sdc $(TOP_R13_RESULTS)/5_route_shift.sdc
	$(TOP_R13_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/scan_en_tree.tcl RUN_LOG_NAME_STEM=5_3_scan_en_tree \
	    > $(TOP_R13)/5_scan_en_tree.log 2>&1 || { tail -40 $(TOP_R13)/5_scan_en_tree.log; exit 1; }
	grep -h "^scan_en tree\|DRT-0199" $(TOP_R13)/5_scan_en_tree.log | tail -12
	grep -q "^scan_en tree: done" $(TOP_R13)/5_scan_en_tree.log
	$(TOP_R13_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/revision_join.tcl RUN_LOG_NAME_STEM=5_3_revision_join \
	    REVISION_LOADS=$(CURDIR)/$(TOP_R13)/revision_loads.txt > $(TOP_R13)/5_revision_join.log 2>&1 \
	    || { tail -40 $(TOP_R13)/5_revision_join.log; exit 1; }
	grep -h "^revision join: [0-9]\|DRT-0199" $(TOP_R13)/5_revision_join.log | tail -3
	grep -q "^revision join: done" $(TOP_R13)/5_revision_join.log
	$(TOP_R13_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/eco_r1_1.tcl RUN_LOG_NAME_STEM=5_4_finish \
	    > $(TOP_R13)/5_finish.log 2>&1 || { tail -40 $(TOP_R13)/5_finish.log; exit 1; }
	grep -h "^eco r1_1\|^eco cones\|^spares\|DRT-0199" $(TOP_R13)/5_finish.log | tail -12
	grep -q "^eco r1_1: done" $(TOP_R13)/5_finish.log
	LAYOUT_ODB=$(TOP_R13_RESULTS)/5_route.odb LAYOUT_DEF=$(CURDIR)/$(TOP_R13)/5_finish.def \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/write_def.tcl \
	    > $(TOP_R13)/reports/5_finish.def.log 2>&1 || { tail -20 $(TOP_R13)/reports/5_finish.def.log; exit 1; }
	LAYOUT_DEF=$(CURDIR)/$(TOP_R13)/5_finish.def LAYOUT_SPEF=$(CURDIR)/$(TOP_R13)/5_finish.spef \
	EXTRACT_LEFS='$(TOP_R13_LEFS)' PLATFORM_DIR=$(ASAP7_DIR) \
	openroad -exit -no_init -no_splash -threads 1 $(TOP_FLOW_DIR)/extract.tcl \
	    > $(TOP_R13)/reports/5_finish.spef.log 2>&1 || { tail -20 $(TOP_R13)/reports/5_finish.spef.log; exit 1; }
	$(TOP_R13_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/port_hold.tcl RUN_LOG_NAME_STEM=5_6_port_hold \
	    PORT_HOLD_SPEF=$(CURDIR)/$(TOP_R13)/5_finish.spef \
	    PORT_SETUP_WATCH=$(PORT_SETUP_WATCH) > $(TOP_R13)/5_port_hold.log 2>&1 \
	    || { tail -40 $(TOP_R13)/5_port_hold.log; exit 1; }
	grep -h "^port hold\|DRT-0199" $(TOP_R13)/5_port_hold.log | tail -20
	grep -q "^port hold: done" $(TOP_R13)/5_port_hold.log
	$(TOP_R13_ORFS) do-finish do-gds > $(TOP_R13)/6_final.log 2>&1 || { tail -40 $(TOP_R13)/6_final.log; exit 1; }
	LAYOUT_ODB=$(TOP_R13_RESULTS)/6_final.odb LAYOUT_DEF=$(CURDIR)/$(TOP_R13)/6_final.def \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/write_def.tcl \
	    > $(TOP_R13)/reports/6_final.def.log 2>&1 || { tail -20 $(TOP_R13)/reports/6_final.def.log; exit 1; }
	LAYOUT_DEF=$(CURDIR)/$(TOP_R13)/6_final.def LAYOUT_SPEF=$(CURDIR)/$(TOP_R13)/6_final.spef \
	EXTRACT_LEFS='$(TOP_R13_LEFS)' PLATFORM_DIR=$(ASAP7_DIR) \
	openroad -exit -no_init -no_splash -threads 1 $(TOP_FLOW_DIR)/extract.tcl \
	    > $(TOP_R13)/reports/6_final.spef.log 2>&1 || { tail -20 $(TOP_R13)/reports/6_final.spef.log; exit 1; }
	LAYOUT_ODB=$(TOP_R13_RESULTS)/6_final.odb REPORT_LIBS='$(SLOW_CELL_LIBS) $(abspath $(TOP_R13_SLICE_LIB))' \
	TOP_SDC_FILE=$(TOP_SDC) SET_RC_TCL=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) REPORT_CLOCKS=propagated \
	REPORT_PARASITICS=extraction REPORT_SPEF=$(CURDIR)/$(TOP_R13)/6_final.spef \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/report_timing.tcl \
	    > $(TOP_R13)/reports/6_final.timing 2>&1 || { tail -20 $(TOP_R13)/reports/6_final.timing; exit 1; }
	grep -E "^(top cells|worst slack|tns)" $(TOP_R13)/reports/6_final.timing
	cp $(TOP_R13_RESULTS)/6_final.gds $(TOP_R13)/final.gds
	cp $(TOP_R13_RESULTS)/6_final.v $(TOP_R13)/6_final.v
	cp $(TOP_R13)/6_final.def $@

# The top's views of 1.3, as for 1.2 but with scan_en free, so that they carry its arcs
TOP_R13_VIEWS := $(TOP_R13)/views
.PHONY: top-r1_3-views r1_3-views r1_3-abstracts
top-r1_3-views: $(TOP_R13_VIEWS)/risnjak_agg.lef
r1_3-views: slice-r1_3-views top-r1_3-views

$(eval $(call content_key,$(TOP_R13)/views.key,$(TOP_R13)/finish.key $(SLICE_R13)/views.key $(TOP_SDC) \
    constraints/risnjak_agg_shift.sdc flow/common/write_views.tcl))

$(TOP_R13_VIEWS)/risnjak_agg.lef: $(TOP_R13)/views.key | $(TOP_R13)/final.def
	rm -rf $(TOP_R13_VIEWS)
	mkdir -p $(TOP_R13_VIEWS)
	$(call views_sdc,$(TOP_SDC),$(TOP_R13_VIEWS)/risnjak_agg_views.sdc)
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs='$(SLOW_CELL_LIBS)'; lef=$(TOP_R13_VIEWS)/risnjak_agg.lef.tmp;; \
	        typical) libs='$(TYPICAL_CELL_LIBS)'; lef=;; \
	        fast) libs='$(FAST_CELL_LIBS)'; lef=;; \
	    esac; \
	    VIEW_LIBS="$$libs $(abspath $(SLICE_R13_VIEWS))/agg_slice_$$corner.lib" VIEW_LEF=$$lef \
	    VIEW_ODB=$(TOP_R13_RESULTS)/6_final.odb VIEW_SDC=$(TOP_R13_VIEWS)/risnjak_agg_views.sdc \
	    VIEW_SPEF=$(TOP_R13)/6_final.spef VIEW_LIB=$(TOP_R13_VIEWS)/risnjak_agg_$$corner.lib \
	    FLOW_PARASITICS=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) flow/common/write_views.tcl \
	        > $(TOP_R13_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_R13_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(TOP_R13)/final.gds $(TOP_R13_VIEWS)/risnjak_agg.gds
	cp $(TOP_R13)/6_final.v $(TOP_R13_VIEWS)/risnjak_agg.v
	cp $(TOP_R13)/6_final.spef $(TOP_R13_VIEWS)/risnjak_agg.spef
	cp constraints/risnjak_agg_func.sdc constraints/risnjak_agg_shift.sdc $(TOP_R13_VIEWS)/
	$(call view_headers,$(TOP_R13_VIEWS),risnjak_agg,top-r1_3-views,$(TOP_R13)/final.def)
	mv $(TOP_R13_VIEWS)/risnjak_agg.lef.tmp $@

# The committed abstracts of both levels
r1_3-abstracts: r1_3-views
	for level in agg_slice risnjak_agg; do \
	    mkdir -p $(ECO_ABSTRACTS)/$${level}_$(R13); \
	    cp $(BUILD)/$${level}_$(R13)/views/$$level.lef $(BUILD)/$${level}_$(R13)/views/$${level}_*.lib \
	        $(ECO_ABSTRACTS)/$${level}_$(R13)/; \
	done

# The routed 1.3 top's picture for the README (doc/images/risnjak_agg_r1_3.png is a copy of it)
.PHONY: top-r1_3-picture
top-r1_3-picture: $(TOP_R13)/final.def
	LAYOUT_DEF=$(CURDIR)/$(TOP_R13)/6_final.def PICTURE_PNG=$(CURDIR)/$(TOP_R13)/6_final.png \
	PICTURE_LEFS='$(TOP_R13_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash $(TOP_FLOW_DIR)/picture.tcl > $(TOP_R13)/reports/6_final.png.log 2>&1 \
	    || { tail -20 $(TOP_R13)/reports/6_final.png.log; exit 1; }
	@echo "wrote $(TOP_R13)/6_final.png"
