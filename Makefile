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
include scripts/checks.mk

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
# whole sign-off run of a level is kept
SOURCE_CHECKS := lock,design,bench,coverage,mutants

.PHONY: check-sources
check-sources:
	$(SIGNOFF) run signoff/agg_slice.toml --only $(SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/agg_slice.sources
	$(SIGNOFF) run signoff/risnjak_agg.toml --only $(SOURCE_CHECKS) -j $(THREADS) \
	    --out $(BUILD)/signoff/risnjak_agg.sources

# Formal models of the release protocol, outside CI
.PHONY: model
model:
	$(MAKE) -C formal model

# CI: source checks, then each level through detailed routing with its gates
.PHONY: test
test: check-sources slice-ci $(if $(wildcard tools/risnjak_agg.mk),top-ci check-ir-sources)

# Sign-off from a clean build. The sign-off configurations read build/, so no other build folder will do.
.PHONY: signoff
signoff:
	[ "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" ] \
	    || { echo "signoff judges build/, not $(BUILD)"; exit 1; }
	rm -rf $(BUILD)/synth $(BUILD)/agg_slice $(BUILD)/risnjak_agg
	$(MAKE) slice-views
	$(SIGNOFF) run signoff/agg_slice.toml -j $(THREADS)
	$(MAKE) slice-floorplan-check slice-equivalence SLICE_CI_STAGE=final
	$(MAKE) own-checks
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) top-final)
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) top-signoff)
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) top-floorplan-check top-routed-nets top-supply top-equivalence)
	$(if $(wildcard tools/risnjak_agg.mk),$(MAKE) own-checks-top)

.PHONY: views
views: slice-views $(if $(wildcard tools/risnjak_agg.mk),top-views)
	python3 scripts/views_manifest.py --level agg_slice $(BUILD)/agg_slice/views \
	    $(if $(wildcard tools/risnjak_agg.mk),--level risnjak_agg $(BUILD)/risnjak_agg/views) \
	    --out $(BUILD)/views_manifest.txt

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/agg_slice $(BUILD)/risnjak_agg
