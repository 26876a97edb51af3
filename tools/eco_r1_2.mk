# Release 1.2: a metal-only ECO of the top on its 1.1 layout. The slice does not change, so the top keeps the
# slice's 1.1 views and GDS. Include this after tools/eco.mk.

R12 := r1_2
R12_PATCHES := $(ECO_PATCHES) eco/r1_2.patch
R12_SRC := $(BUILD)/eco/$(R12)
R12_REVISION := 0x0102

# Patched sources, both releases' patches in order
.PHONY: eco-sources-r1_2
eco-sources-r1_2: $(R12_SRC)/design.json

$(eval $(call content_key,$(BUILD)/eco/$(R12).key,$(R12_PATCHES) scripts/eco_sources.py \
    $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)))

$(R12_SRC)/design.json: $(BUILD)/eco/$(R12).key
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO_COPIED) $(R12_SRC)/
	for patch in $(R12_PATCHES); do \
	    patch -d $(R12_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_sources.py $(R12_SRC) $(ECO_COPIED)

R12_RTL = $(R12_SRC)/rtl/common/agg_pkg.sv \
    $(filter-out %/agg_pkg.sv,$(sort $(wildcard $(R12_SRC)/rtl/common/*.sv))) \
    $(sort $(wildcard $(R12_SRC)/rtl/slice/*.sv)) $(sort $(wildcard $(R12_SRC)/rtl/top/*.sv))

# The patched RTL synthesized as for 1.1, the netlist that equivalence compares the layout with
TOP_R12_SYNTH := $(BUILD)/synth/risnjak_agg_$(R12)

.PHONY: synth-top-r1_2
synth-top-r1_2: $(TOP_R12_SYNTH)/synth.v

$(eval $(call content_key,$(TOP_R12_SYNTH)/inputs.key,$(BUILD)/eco/$(R12).key $(TOP_SYNTH_SDC) $(TOP_ECO_SLICE_LIB) \
    tools/synth_eco.tcl tools/tools.mk flow/common/platform.mk,$(CELL_VT) $(CELL_DONT_USE)))

$(TOP_R12_SYNTH)/synth.v: $(TOP_R12_SYNTH)/inputs.key | $(R12_SRC)/design.json
	rm -rf $(TOP_R12_SYNTH)/stages $(TOP_R12_SYNTH)/reports
	mkdir -p $(TOP_R12_SYNTH)
	SYNTH_TOP=risnjak_agg SYNTH_OUT='$(TOP_R12_SYNTH)' SYNTH_SDC='$(TOP_SYNTH_SDC)' SYNTH_FILES='$(R12_RTL)' \
	SYNTH_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP_ECO_SLICE_LIB)' \
	SYNTH_DONT_USE='$(CELL_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth_eco.tcl > $(TOP_R12_SYNTH)/synth.log 2>&1 || { tail -30 $(TOP_R12_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(TOP_R12_SYNTH)/synth.log || true

# The layout: the REVISION bits rewired in a scratch session that holds every other net, the touched nets
# spliced into the 1.1 DEF, then the database, GDS and parasitics of the result
TOP_R12 := $(BUILD)/risnjak_agg_$(R12)
TOP_R12_WORK = $(CURDIR)/$(TOP_R12)/orfs
TOP_R12_RESULTS = $(TOP_R12_WORK)/results/asap7/risnjak_agg/base
TOP_R12_ORFS = $(TOP_ORFS) WORK_HOME=$(TOP_R12_WORK) \
    SLICE_LEF=$(abspath $(SLICE_ECO_VIEWS))/agg_slice.lef SLICE_LIB_SLOW=$(abspath $(SLICE_ECO_VIEWS))/agg_slice_slow.lib \
    SLICE_LIB_FAST=$(abspath $(SLICE_ECO_VIEWS))/agg_slice_fast.lib SLICE_GDS=$(abspath $(SLICE_ECO_VIEWS))/agg_slice.gds
R12_ROUTING_LAYERS := M2-M5
R12_RELEASED_NETS := eco_r1_1_net_017047_
R12_FIX := $(TOP_FLOW_DIR)/eco_r1_2_fix.tcl

.PHONY: top-eco-r1_2
top-eco-r1_2: $(TOP_R12)/final.def

$(eval $(call content_key,$(TOP_R12)/eco.key,$(TOP_ECO)/eco.key $(TOP_FLOW_DIR)/eco_r1_2.tcl \
    $(TOP_FLOW_DIR)/eco_r1_2_finish.tcl $(TOP_FLOW_DIR)/revision_ties.tcl $(R12_FIX) scripts/def_splice.py,\
    $(R12_REVISION) $(R12_ROUTING_LAYERS) $(R12_RELEASED_NETS) $(TOP_THREADS)))

$(TOP_R12)/final.def: $(TOP_R12)/eco.key | $(TOP_ECO)/final.def $(SLICE_ECO_VIEWS)/agg_slice.lef
	rm -rf $(TOP_R12_WORK) $(TOP_R12)/reports
	mkdir -p $(TOP_R12_RESULTS) $(TOP_R12_WORK)/logs/asap7/risnjak_agg/base $(TOP_R12)/reports
	ECO_LEFS='$(TOP_ECO_LEFS)' ECO_START_DEF=$(TOP_ECO)/final.def REVISION_VALUE=$(R12_REVISION) \
	ECO_ROUTING_LAYERS=$(R12_ROUTING_LAYERS) ECO_RELEASED_NETS='$(R12_RELEASED_NETS)' ECO_SPARE_EDITS='$(R12_FIX)' \
	ECO_REPORTS=$(TOP_R12)/reports ECO_NETS=$(TOP_R12)/reports/nets.txt ECO_OUT_DEF=$(TOP_R12)/scratch.def \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/eco_r1_2.tcl \
	    > $(TOP_R12)/5_eco.log 2>&1 || { tail -40 $(TOP_R12)/5_eco.log; exit 1; }
	grep -h "^eco r1_2" $(TOP_R12)/5_eco.log
	grep -q "^eco r1_2: done" $(TOP_R12)/5_eco.log
	python3 scripts/def_splice.py $(TOP_ECO)/final.def $(TOP_R12)/scratch.def $(TOP_R12)/reports/nets.txt \
	    --out $(TOP_R12)/spliced.def --report $(TOP_R12)/reports/splice.txt
	ECO_LEFS='$(TOP_ECO_LEFS)' ECO_SPLICED_DEF=$(TOP_R12)/spliced.def ECO_ODB=$(TOP_R12_RESULTS)/6_final.odb \
	ECO_NETLIST=$(TOP_R12)/6_final.v ECO_DEF=$(TOP_R12_RESULTS)/6_final.def \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/eco_r1_2_finish.tcl \
	    > $(TOP_R12)/reports/6_final.log 2>&1 || { tail -20 $(TOP_R12)/reports/6_final.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_R12_RESULTS)/6_final.sdc
	$(TOP_R12_ORFS) do-gds > $(TOP_R12)/6_gds.log 2>&1 || { tail -40 $(TOP_R12)/6_gds.log; exit 1; }
	cp $(TOP_R12_RESULTS)/6_final.def $(TOP_R12)/6_final.def
	LAYOUT_DEF=$(CURDIR)/$(TOP_R12)/6_final.def LAYOUT_SPEF=$(CURDIR)/$(TOP_R12)/6_final.spef \
	EXTRACT_LEFS='$(TOP_ECO_LEFS)' PLATFORM_DIR=$(ASAP7_DIR) \
	openroad -exit -no_init -no_splash -threads 1 $(TOP_FLOW_DIR)/extract.tcl \
	    > $(TOP_R12)/reports/6_final.spef.log 2>&1 || { tail -20 $(TOP_R12)/reports/6_final.spef.log; exit 1; }
	LAYOUT_ODB=$(TOP_R12_RESULTS)/6_final.odb REPORT_LIBS='$(SLOW_CELL_LIBS) $(abspath $(TOP_ECO_SLICE_LIB))' \
	TOP_SDC_FILE=$(TOP_SDC) SET_RC_TCL=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) REPORT_CLOCKS=propagated \
	REPORT_PARASITICS=extraction REPORT_SPEF=$(CURDIR)/$(TOP_R12)/6_final.spef \
	$(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/report_timing.tcl \
	    > $(TOP_R12)/reports/6_final.timing 2>&1 || { tail -20 $(TOP_R12)/reports/6_final.timing; exit 1; }
	grep -E "^(top cells|worst slack|tns)" $(TOP_R12)/reports/6_final.timing
	cp $(TOP_R12_RESULTS)/6_final.gds $(TOP_R12)/final.gds
	cp $(TOP_R12)/6_final.def $@

# The top's views of 1.2, as for 1.1
TOP_R12_VIEWS := $(TOP_R12)/views
.PHONY: top-eco-r1_2-views eco-abstracts-r1_2
top-eco-r1_2-views: $(TOP_R12_VIEWS)/risnjak_agg.lef

$(eval $(call content_key,$(TOP_R12)/views.key,$(TOP_R12)/eco.key $(TOP_SDC) constraints/risnjak_agg_shift.sdc \
    flow/common/write_views.tcl))

$(TOP_R12_VIEWS)/risnjak_agg.lef: $(TOP_R12)/views.key | $(TOP_R12)/final.def
	mkdir -p $(TOP_R12_VIEWS)
	grep -v "set_driving_cell" $(TOP_SDC) > $(TOP_R12_VIEWS)/risnjak_agg_views.sdc
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs='$(SLOW_CELL_LIBS)'; lef=$(TOP_R12_VIEWS)/risnjak_agg.lef.tmp;; \
	        typical) libs='$(TYPICAL_CELL_LIBS)'; lef=;; \
	        fast) libs='$(FAST_CELL_LIBS)'; lef=;; \
	    esac; \
	    VIEW_LIBS="$$libs $(abspath $(SLICE_ECO_VIEWS))/agg_slice_$$corner.lib" VIEW_LEF=$$lef \
	    VIEW_ODB=$(TOP_R12_RESULTS)/6_final.odb VIEW_SDC=$(TOP_R12_VIEWS)/risnjak_agg_views.sdc \
	    VIEW_SPEF=$(TOP_R12)/6_final.spef VIEW_LIB=$(TOP_R12_VIEWS)/risnjak_agg_$$corner.lib \
	    FLOW_PARASITICS=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) flow/common/write_views.tcl \
	        > $(TOP_R12_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_R12_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(TOP_R12)/final.gds $(TOP_R12_VIEWS)/risnjak_agg.gds
	cp $(TOP_R12)/6_final.v $(TOP_R12_VIEWS)/risnjak_agg.v
	cp $(TOP_R12)/6_final.spef $(TOP_R12_VIEWS)/risnjak_agg.spef
	cp constraints/risnjak_agg_func.sdc constraints/risnjak_agg_shift.sdc $(TOP_R12_VIEWS)/
	$(call view_headers,$(TOP_R12_VIEWS),risnjak_agg,top-eco-r1_2-views,$(TOP_R12)/final.def)
	mv $(TOP_R12_VIEWS)/risnjak_agg.lef.tmp $@

eco-abstracts-r1_2: top-eco-r1_2-views
	mkdir -p $(ECO_ABSTRACTS)/risnjak_agg_$(R12)
	cp $(TOP_R12_VIEWS)/risnjak_agg.lef $(TOP_R12_VIEWS)/risnjak_agg_*.lib $(ECO_ABSTRACTS)/risnjak_agg_$(R12)/

# The sign-off configuration of 1.2, from the 1.0 one
.PHONY: eco-configs-r1_2 eco-configs-r1_2-check
eco-configs-r1_2:
	python3 scripts/eco_config.py risnjak_agg --release $(R12) --out signoff/risnjak_agg_$(R12).toml

eco-configs-r1_2-check:
	mkdir -p $(BUILD)/eco/configs
	python3 scripts/eco_config.py risnjak_agg --release $(R12) --out $(BUILD)/eco/configs/risnjak_agg_$(R12).toml
	cmp $(BUILD)/eco/configs/risnjak_agg_$(R12).toml signoff/risnjak_agg_$(R12).toml

# Timed paths that the 1.2 fix changes, and the thinnest port path, at SS (setup) and FF (hold): on the 1.1
# layout, on scratch variants with the 1.2 ties alone and with a spare buffer tried on the port path, and on 1.2
R12_PATH_ENDPOINTS := u_ctrl_regs.resp_rdata[1]$$_DFFE_PP_/D u_ctrl_regs.resp_rdata[8]$$_DFFE_PP_/D \
    u_ctrl_regs.resp_rdata[0]$$_DFFE_PP_/D u_desc_ingest.port_data[7]$$_DFF_P_/D
R12_PATH_NETS := eco_r1_1_net_025547_ eco_r1_2_decode_far eco_r1_1_net_025606_ eco_r1_1_net_017045_ \
    eco_r1_1_net_017046_ eco_r1_1_net_017047_ s_axis_desc_tdata[7] net43955 eco_r1_2_desc7_trial
TOP_R12_TIES := $(BUILD)/risnjak_agg_$(R12)_ties
TOP_R12_DESC := $(BUILD)/risnjak_agg_$(R12)_desc_trial
R12_DESC_TRIAL := $(TOP_FLOW_DIR)/eco_r1_2_desc_trial.tcl

.PHONY: eco-r1_2-paths
eco-r1_2-paths: $(TOP_R12)/final.def
	$(MAKE) --no-print-directory top-eco-r1_2 TOP_R12=$(TOP_R12_TIES) R12_FIX=
	$(MAKE) --no-print-directory top-eco-r1_2 TOP_R12=$(TOP_R12_DESC) R12_FIX='$(R12_FIX) $(R12_DESC_TRIAL)'
	mkdir -p $(TOP_R12)/reports/paths
	for layout in r1_1 r1_2_ties r1_2 r1_2_desc_trial; do \
	    case $$layout in \
	        r1_1) odb=$(TOP_ECO_RESULTS)/6_final.odb; spef=$(TOP_ECO)/6_final.spef;; \
	        r1_2) odb=$(TOP_R12_RESULTS)/6_final.odb; spef=$(TOP_R12)/6_final.spef;; \
	        *) odb=$(CURDIR)/$(BUILD)/risnjak_agg_$$layout/orfs/results/asap7/risnjak_agg/base/6_final.odb; \
	           spef=$(BUILD)/risnjak_agg_$$layout/6_final.spef;; \
	    esac; \
	    for corner in slow fast; do \
	        case $$corner in \
	            slow) libs='$(SLOW_CELL_LIBS)'; delay=max;; \
	            fast) libs='$(FAST_CELL_LIBS)'; delay=min;; \
	        esac; \
	        REPORT_LIBS="$$libs $(abspath $(SLICE_ECO_VIEWS))/agg_slice_$$corner.lib" LAYOUT_ODB=$$odb \
	        REPORT_SPEF=$$spef TOP_SDC_FILE=$(TOP_SDC) SET_RC_TCL=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	        PATH_DELAY=$$delay PATH_ENDPOINTS='$(R12_PATH_ENDPOINTS)' PATH_NETS='$(R12_PATH_NETS)' \
	        $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/path_report.tcl \
	            > $(TOP_R12)/reports/paths/$${layout}_$$corner.txt 2>&1 \
	            || { tail -20 $(TOP_R12)/reports/paths/$${layout}_$$corner.txt; exit 1; }; \
	    done; \
	done
	python3 scripts/path_table.py $(TOP_R12)/reports/paths r1_1 r1_2_ties r1_2 r1_2_desc_trial \
	    > $(TOP_R12)/reports/paths/table.txt
	cat $(TOP_R12)/reports/paths/table.txt

# Slack of each REVISION bit with its tie as it is and with the other value, on the 1.1 and 1.2 layouts:
# setup at SS and hold at FF
.PHONY: eco-r1_2-whatif
eco-r1_2-whatif: $(TOP_R12)/final.def
	mkdir -p $(TOP_R12)/reports/whatif
	for layout in r1_1 r1_2; do \
	    case $$layout in \
	        r1_1) odb=$(TOP_ECO_RESULTS)/6_final.odb; spef=$(TOP_ECO)/6_final.spef;; \
	        r1_2) odb=$(TOP_R12_RESULTS)/6_final.odb; spef=$(TOP_R12)/6_final.spef;; \
	    esac; \
	    for corner in slow fast; do \
	        case $$corner in \
	            slow) libs='$(SLOW_CELL_LIBS)'; delay=max;; \
	            fast) libs='$(FAST_CELL_LIBS)'; delay=min;; \
	        esac; \
	        REPORT_LIBS="$$libs $(abspath $(SLICE_ECO_VIEWS))/agg_slice_$$corner.lib" LAYOUT_ODB=$$odb \
	        REPORT_SPEF=$$spef TOP_SDC_FILE=$(TOP_SDC) SET_RC_TCL=$(TOP_FLOW_DIR)/set_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	        PATH_DELAY=$$delay \
	        $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/revision_whatif.tcl \
	            > $(TOP_R12)/reports/whatif/$${layout}_$$corner.log 2>&1 \
	            || { tail -20 $(TOP_R12)/reports/whatif/$${layout}_$$corner.log; exit 1; }; \
	        grep -A16 "^bit " $(TOP_R12)/reports/whatif/$${layout}_$$corner.log \
	            > $(TOP_R12)/reports/whatif/$${layout}_$$corner.txt; \
	        [ $$(wc -l < $(TOP_R12)/reports/whatif/$${layout}_$$corner.txt) -eq 17 ] \
	            || { echo "revision what-if: $$layout $$corner has no table of 16 bits"; exit 1; }; \
	        echo "== $$layout, $$corner corner ($$delay)"; cat $(TOP_R12)/reports/whatif/$${layout}_$$corner.txt; \
	    done; \
	done
