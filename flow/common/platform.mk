# ASAP7 libraries and cell choices for both levels

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

# Threshold flavours. The first gives the flip-flops and clock buffers.
# SLVT is left out while timing closes without it (at most 25% of cells).
CELL_VT ?= RVT LVT

cell_libs = $(foreach vt,$(CELL_VT),\
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_CELL_LIBS := $(call cell_libs,SS)
FAST_CELL_LIBS := $(call cell_libs,FF)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)

# SRAM macros: one typical view serves every corner, derated in the SDC
SRAM_MASTERS := fakeram_256x128 fakeram7_64x256
SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(ASAP7_LIB)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(ASAP7_LEF)/$(m).lef)

# DFFHQx4 has no scan twin, so every flip-flop must map to DFFHQN. The rest
# is the platform's own list, which a command-line setting replaces.
CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The layout may use the kit's delay cells (HB1xp67 to HB4xp67) for hold
# repair. The stock pattern *xp* bars them along with the weak cells, so the
# layout names the other xp families by their first letters.
LAYOUT_DONT_USE := $(filter-out *xp*_ASAP7*,$(CELL_DONT_USE)) \
    A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
