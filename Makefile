# Risnjak-AGG build: synthesis, layout, views and checks of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
THREADS := 8
BUILD := build
EMPTY :=
SPACE := $(EMPTY) $(EMPTY)
COMMA := ,

# RTL in the order the tools read it
RTL_COMMON := rtl/common/agg_pkg.sv $(filter-out rtl/common/agg_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

# $(call content_key,KEY,FILES,TEXT) gives a rule for KEY, a file that
# changes only when the content of FILES or TEXT does. A stage depends on its
# key alone, and each key holds the output or the key of the stage before.
define content_key
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include flow/common/platform.mk
include tools/tools.mk
include tools/agg_slice.mk
-include tools/risnjak_agg.mk
include tools/eco.mk
include tools/eco_r1_2.mk
include tools/r1_3.mk
include tools/trial_r2_0.mk
include scripts/checks.mk
include scripts/checks_eco.mk
include scripts/checks_r1_3.mk

SIGNOFF := signoff

# Top synthesis, with the routed slice as its timing view
TOP_SYNTH := $(BUILD)/synth/risnjak_agg
TOP_SYNTH_SDC := constraints/risnjak_agg_func.sdc
TOP_SYNTH_RTL := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)
TOP_SLICE_VIEW := $(SLICE_VIEWS)/agg_slice_slow.lib

# The slice's views are written together with its LEF
$(TOP_SLICE_VIEW): $(SLICE_VIEWS)/agg_slice.lef ;

.PHONY: synth-top
synth-top: $(TOP_SYNTH)/synth.v

$(eval $(call content_key,$(TOP_SYNTH)/inputs.key,\
    $(TOP_SYNTH_RTL) $(TOP_SYNTH_SDC) $(TOP_SLICE_VIEW) tools/synth.tcl tools/tools.mk flow/common/platform.mk,\
    $(CELL_VT) $(CELL_DONT_USE)))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.key
	$(call synthesize,risnjak_agg,$(TOP_SYNTH),$(TOP_SYNTH_SDC),$(TOP_SYNTH_RTL),\
	    $(TOP_SLICE_VIEW),$(if $(TOP_SLICE_VIEW),,agg_slice))

# Checks of the sources alone, each level in a folder of its own so that the
# whole sign-off run of a level is kept. Release 1.0's sources are frozen, so
# coverage and mutants run on the patched copies: the slice's of release 1.1,
# and the top's of release 1.3, the newest, whose further benches hold the
# clock-gate check and the register path runs.
SOURCE_CHECKS := lock,design,bench,coverage,mutants
FROZEN_SOURCE_CHECKS := lock,design,bench

.PHONY: check-sources
check-sources: eco-sources eco-sources-r1_2 eco-sources-r1_3
	$(SIGNOFF) run signoff/agg_slice.toml --only $(FROZEN_SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/agg_slice.sources
	$(SIGNOFF) run signoff/risnjak_agg.toml --only $(FROZEN_SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/risnjak_agg.sources
	$(SIGNOFF) run signoff/agg_slice_$(ECO).toml --only $(SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/agg_slice_$(ECO).sources
	$(SIGNOFF) run signoff/risnjak_agg_$(ECO).toml --only $(FROZEN_SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/risnjak_agg_$(ECO).sources
	$(SIGNOFF) run signoff/risnjak_agg_$(R12).toml --only $(FROZEN_SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/risnjak_agg_$(R12).sources
	$(SIGNOFF) run signoff/risnjak_agg_$(R13).toml --only $(SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/risnjak_agg_$(R13).sources

# Formal models of the release protocol, outside CI
.PHONY: model
model:
	$(MAKE) -C formal model

# CI: source checks, then each level through detailed routing with its gates
.PHONY: test
test: check-sources check-reg-path slice-ci $(if $(wildcard tools/risnjak_agg.mk),top-ci check-ir-sources)

# The register path runs of release 1.3 on its sources, and on the 1.2 front and register file, where they fail
.PHONY: check-reg-path
check-reg-path:
	$(MAKE) check-reg-path-r1_3 check-reg-path-fault-r1_2 CHECKS=$(BUILD)/checks_r1_3

# The newest release: make signoff builds the databases it stands on as stages, signs it off and runs all its
# own checks. The next release changes this line and adds its signoff-RELEASE target.
RELEASE := r1_3

# Sign-off of the newest release. The sign-off configurations read build/, so no other build folder will do.
.PHONY: signoff signoff-r1_0 signoff-r1_1 signoff-r1_2 signoff-r1_3 build-check
signoff: build-check
	$(MAKE) signoff-$(RELEASE)

build-check:
	[ "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" ] \
	    || { echo "signoff judges build/, not $(BUILD)"; exit 1; }

# Release 1.0: both levels from synthesis, their sign-off and own checks
signoff-r1_0: build-check
	$(MAKE) slice-views
	$(SIGNOFF) run signoff/agg_slice.toml -j $(THREADS)
	$(MAKE) slice-floorplan-check slice-equivalence SLICE_CI_STAGE=final
	$(MAKE) own-checks
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) top-final)
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) top-signoff)
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) top-floorplan-check top-routed-nets top-supply top-equivalence)
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) own-checks-top)

# Release 1.1: the ECO stages on the 1.0 databases, each level's sign-off and the own checks on its layouts
.PHONY: eco-own-checks eco-configs-check
signoff-r1_1: build-check
	$(MAKE) eco-views
	$(MAKE) eco-configs-check
	$(SIGNOFF) run signoff/agg_slice_$(ECO).toml -j $(THREADS)
	$(SIGNOFF) run signoff/risnjak_agg_$(ECO).toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS)
	$(MAKE) eco-own-checks

# Release 1.2: the top's metal-only stage on its 1.1 layout, with the 1.1 slice. The 1.0 and 1.1 databases are
# built as stages; the slice's 1.1 sign-off runs again, since the top's levels check reads its report.
signoff-r1_2: build-check
	$(MAKE) eco-views
	$(MAKE) eco-sources-r1_2 synth-top-r1_2 top-eco-r1_2-views
	$(MAKE) eco-configs-r1_2-check
	$(SIGNOFF) run signoff/agg_slice_$(ECO).toml -j $(THREADS)
	$(SIGNOFF) run signoff/risnjak_agg_r1_2.toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS)
	$(MAKE) eco-checks-r1_2

# Release 1.3: the top laid out anew from its patched RTL, with scan_en as a tree, on the 1.1 slice layout; both
# levels' views carry scan_en's arcs. The slice's 1.1 layout is built as stages and signed off with its 1.3 views.
signoff-r1_3: build-check
	$(MAKE) r1_3-views
	$(MAKE) configs-r1_3-check
	$(SIGNOFF) run signoff/agg_slice_$(R13).toml -j $(THREADS)
	$(SIGNOFF) run signoff/risnjak_agg_$(R13).toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS)
	$(MAKE) eco-checks-r1_3

# The sign-off configurations of 1.3, from the 1.1 slice's and the 1.0 top's
.PHONY: configs-r1_3 configs-r1_3-check
configs-r1_3: eco-sources-r1_3
	for level in agg_slice risnjak_agg; do \
	    python3 scripts/eco_config.py $$level --release $(R13) --out signoff/$${level}_$(R13).toml || exit 1; \
	done

configs-r1_3-check: eco-sources-r1_3
	mkdir -p $(BUILD)/eco/configs
	for level in agg_slice risnjak_agg; do \
	    python3 scripts/eco_config.py $$level --release $(R13) --out $(BUILD)/eco/configs/$${level}_$(R13).toml || exit 1; \
	    cmp $(BUILD)/eco/configs/$${level}_$(R13).toml signoff/$${level}_$(R13).toml \
	        || { echo "signoff/$${level}_$(R13).toml is not what make configs-r1_3 writes"; exit 1; }; \
	done

# The 1.2 top's deck on further draws of its windows (the sign-off's drc check runs on a fifth of them a run),
# each draw in a folder of its own with its job count pinned; make -j runs them side by side. drc-windows-r1_2
# reads every draw's output, with the whole sign-off's draw, and gives the union only if the windows can be
# placed from what the runs write.
DRC_SEEDS := 11 12 13 14
DRC_JOBS := 4
DRC_DRAWS := $(addprefix drc-draw-r1_2-,$(DRC_SEEDS))
.PHONY: drc-draws-r1_2 drc-windows-r1_2 $(DRC_DRAWS)
drc-draws-r1_2: $(DRC_DRAWS)

$(DRC_DRAWS): drc-draw-r1_2-%: build-check
	$(SIGNOFF) run signoff/risnjak_agg_r1_2.toml --only drc --seed $* -j $(DRC_JOBS) \
	    --out $(BUILD)/signoff/risnjak_agg_r1_2.drc_seed$*

drc-windows-r1_2:
	mkdir -p $(BUILD)/checks_r1_2
	$(PYTHON_EXE) scripts/drc_windows.py default=$(BUILD)/signoff/risnjak_agg_r1_2 \
	    $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(BUILD)/signoff/risnjak_agg_r1_2.drc_seed$(seed)) \
	    --die 727.38 363.69 --columns 73 --rows 37 --floorplan $(TOP)/floorplan.tcl \
	    --list $(BUILD)/checks_r1_2/drc_windows.txt

# The committed configurations of the release are those that the generator writes from the 1.0 ones
eco-configs-check: $(TOP_ECO)/final.def
	mkdir -p $(BUILD)/eco/configs
	python3 scripts/eco_config.py agg_slice --out $(BUILD)/eco/configs/agg_slice_$(ECO).toml
	python3 scripts/eco_config.py risnjak_agg --swept $(TOP_ECO)/reports/swept_gates.txt \
	    --out $(BUILD)/eco/configs/risnjak_agg_$(ECO).toml
	for level in agg_slice risnjak_agg; do \
	    diff -q $(BUILD)/eco/configs/$${level}_$(ECO).toml signoff/$${level}_$(ECO).toml \
	        || { echo "signoff/$${level}_$(ECO).toml is not what make eco-configs writes"; exit 1; }; \
	done

# The 1.0 own checks on the release's layouts, with the patched RTL, and the checks of the ECO's own
ECO_CHECKS := $(BUILD)/checks_$(ECO)
eco-own-checks: eco-sources
	$(MAKE) own-checks own-checks-top eco-checks CHECKS=$(ECO_CHECKS) SLICE_FINAL=$(SLICE_ECO) \
	    RTL_COMMON='$(ECO_RTL_COMMON)' RTL_SLICE='$(ECO_RTL_SLICE)' RTL_TOP='$(ECO_RTL_TOP)' \
	    TOP_FINAL_NETLIST=$(TOP_ECO)/6_final.v TOP_FINAL_DEF=$(TOP_ECO)/final.def \
	    TOP_FINAL_SPEF=$(TOP_ECO)/6_final.spef SLICE_FINAL_DEF=$(SLICE_ECO)/6_final.def \
	    SLICE_FINAL_SPEF=$(SLICE_ECO_VIEWS)/agg_slice.spef FLAT_TOP_NETLIST=$(TOP_ECO)/6_final.v \
	    FLAT_TOP_SPEF=$(TOP_ECO)/6_final.spef FLAT_SLICE_NETLIST=$(SLICE_ECO_VIEWS)/agg_slice.v \
	    FLAT_SLICE_SPEF=$(SLICE_ECO_VIEWS)/agg_slice.spef FLAT_OUT=$(ECO_CHECKS)/flat

# Pictures of the 1.1 layouts: cells, registers, spare groups and REVISION ties
# (doc/images/agg_slice_r1_1.png, risnjak_agg_r1_1.png and risnjak_agg_r1_1_spine.png are copies), and of the
# part of the 1.2 top that 1.2 changed: the rewired bits' old and new ties, the spare in use and its loads
# (doc/images/risnjak_agg_r1_2_change.png is a copy)
PYTHON_EXE ?= python3
ECO_PICTURE_LEFS = $(SPARE_LEFS) $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef
.PHONY: eco-pictures
eco-pictures: $(SLICE_ECO)/final.def $(TOP_ECO)/final.def $(TOP_R12)/final.def
	$(PYTHON_EXE) scripts/eco_picture.py $(SLICE_ECO)/final.def --lefs $(ECO_PICTURE_LEFS) \
	    --out $(SLICE_ECO)/eco_picture.png --width 1200
	$(PYTHON_EXE) scripts/eco_picture.py $(TOP_ECO)/final.def --lefs $(ECO_PICTURE_LEFS) \
	    $(SLICE_ECO_VIEWS)/agg_slice.lef --out $(TOP_ECO)/eco_picture.png --width 2000
	$(PYTHON_EXE) scripts/eco_picture.py $(TOP_ECO)/final.def --lefs $(ECO_PICTURE_LEFS) \
	    $(SLICE_ECO_VIEWS)/agg_slice.lef --out $(TOP_ECO)/eco_picture_spine.png --width 1600 \
	    --tie-um 1.5 --window 80 150 180 213
	$(PYTHON_EXE) scripts/eco_r1_2_picture.py $(TOP_ECO)/final.def $(TOP_R12)/final.def \
	    --nets $(TOP_R12)/reports/nets.txt --lefs $(ECO_PICTURE_LEFS) $(SLICE_ECO_VIEWS)/agg_slice.lef \
	    --out $(TOP_R12)/eco_picture_r1_2.png --width 1800

# The hand-off views of the newest release, both levels, with a manifest of their digests
.PHONY: views
views: r1_3-views
	python3 scripts/views_manifest.py --level agg_slice $(SLICE_R13_VIEWS) --level risnjak_agg $(TOP_R13_VIEWS) \
	    --out $(BUILD)/views_manifest.txt

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/agg_slice $(BUILD)/risnjak_agg
