# Floorplan, macros, pins, taps and power grid

# Cell and macro area over core area, with room for the scan swap and for
# the buffers that repair and the clock tree will add
export SLICE_UTILIZATION = 0.63
export SLICE_CELL_GROWTH = 1.08
export SLICE_ASPECT = 1.15
export SLICE_CORE_MARGIN = 1.08

# Core width and height in um, frozen so that the top can be planned around
# the slice. The estimate above no longer sets the outline.
export SLICE_CORE_SIZE = 169.884 147.960

export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export SLICE_PIN_ORDER = $(SLICE_FLOW)/pin_order.txt
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Macros stand at the south edge and the sides. Rows are cut away within the
# halos, and the one on the pin edge leaves room for the escape of up to 523
# pins on M4. Every macro's other side in x faces the core edge or another
# macro, so the row halo in x can be the pin halo.
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export SLICE_PIN_HALO = 6.0
export SLICE_BACK_HALO = 1.5
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = $(SLICE_PIN_HALO)
export MACRO_ROWS_HALO_Y = $(SLICE_BACK_HALO)

export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Roles of the macros, by instance name
export SLICE_FEATURE_MACROS = *g_feature*
export SLICE_EMBED_MACROS = *g_embed*
export SLICE_WEIGHT_MACROS = *g_weight*
