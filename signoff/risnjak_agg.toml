# risnjak_agg sign-off: the top with its eight agg_slice partitions
include = "signoff/risnjak_agg.limits.toml"
design = "design.json"
patience = 4
# s_axil_aclk rises with every other clk edge.
related_clocks = [["clk", "s_axil_aclk"]]

[files]
synth = "build/synth/risnjak_agg/synth.v"
def = "build/risnjak_agg/final.def"
gds = "build/risnjak_agg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/risnjak_agg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/risnjak_agg_shift.sdc"]

# Hardened slice, one layout placed eight times
[[macro]]
name = "agg_slice"
lef = "build/agg_slice/views/agg_slice.lef"
gds = "build/agg_slice/views/agg_slice.gds"
lib = { slow = "build/agg_slice/views/agg_slice_slow.lib", typical = "build/agg_slice/views/agg_slice_typical.lib", fast = "build/agg_slice/views/agg_slice_fast.lib" }

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are swapped to scan cells and stitched into the chains after placement"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "no register has a field in these bits"

[[allow]]
what = "unread_input"
names = ["s_axis_desc_tdata[30]", "s_axis_desc_tdata[31]", "s_axis_desc_tdata[42]", "s_axis_desc_tdata[43]", "s_axis_desc_tdata[44]", "s_axis_desc_tdata[45]", "s_axis_desc_tdata[46]", "s_axis_desc_tdata[47]", "s_axis_desc_tdata[58]", "s_axis_desc_tdata[59]", "s_axis_desc_tdata[60]", "s_axis_desc_tdata[61]", "s_axis_desc_tdata[62]", "s_axis_desc_tdata[63]", "s_axis_desc_tdata[74]", "s_axis_desc_tdata[75]", "s_axis_desc_tdata[76]", "s_axis_desc_tdata[77]", "s_axis_desc_tdata[78]", "s_axis_desc_tdata[79]", "s_axis_desc_tdata[90]", "s_axis_desc_tdata[91]", "s_axis_desc_tdata[92]", "s_axis_desc_tdata[93]", "s_axis_desc_tdata[94]", "s_axis_desc_tdata[95]", "s_axis_desc_tdata[106]", "s_axis_desc_tdata[107]", "s_axis_desc_tdata[108]", "s_axis_desc_tdata[109]", "s_axis_desc_tdata[110]", "s_axis_desc_tdata[111]", "s_axis_desc_tdata[122]", "s_axis_desc_tdata[123]"]
reason = "descriptor bits outside every beat type's fields are ignored"

# Crossings
# Each synchronized reset also enters the other domain through a sync_2ff. The two clocks are related,
# so the SDC times that path and it is no crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func", "shift"]
reason = "each reset pin clears only its own rst_sync, which asserts at once and releases on its clock"

# Supply: one feed point a bump, on the innermost M9 finger of the bump's own net where an M8 strap of
# that net crosses it, inside the bump's footprint. The points follow the die, which follows the slice's
# outline: flow/risnjak_agg/floorplan.py writes them with --sources.
[power]
sources.VDD = [
  ["M9", 11.790, 6.845],
  ["M9", 11.790, 106.845],
  ["M9", 11.790, 206.845],
  ["M9", 11.790, 306.845],
  ["M9", 61.790, 56.845],
  ["M9", 61.790, 156.845],
  ["M9", 61.790, 256.845],
  ["M9", 61.790, 356.845],
  ["M9", 111.790, 6.845],
  ["M9", 111.790, 106.845],
  ["M9", 111.790, 206.845],
  ["M9", 111.790, 306.845],
  ["M9", 161.790, 56.845],
  ["M9", 161.790, 156.845],
  ["M9", 161.790, 256.845],
  ["M9", 161.790, 356.845],
  ["M9", 211.790, 6.845],
  ["M9", 211.790, 106.845],
  ["M9", 211.790, 206.845],
  ["M9", 211.790, 306.845],
  ["M9", 261.790, 56.845],
  ["M9", 261.790, 156.845],
  ["M9", 261.790, 256.845],
  ["M9", 261.790, 356.845],
  ["M9", 311.790, 6.845],
  ["M9", 311.790, 106.845],
  ["M9", 311.790, 206.845],
  ["M9", 311.790, 306.845],
  ["M9", 361.790, 56.845],
  ["M9", 361.790, 156.845],
  ["M9", 361.790, 256.845],
  ["M9", 361.790, 356.845],
  ["M9", 411.790, 6.845],
  ["M9", 411.790, 106.845],
  ["M9", 411.790, 206.845],
  ["M9", 411.790, 306.845],
  ["M9", 461.790, 56.845],
  ["M9", 461.790, 156.845],
  ["M9", 461.790, 256.845],
  ["M9", 461.790, 356.845],
  ["M9", 511.790, 6.845],
  ["M9", 511.790, 106.845],
  ["M9", 511.790, 206.845],
  ["M9", 511.790, 306.845],
  ["M9", 561.790, 56.845],
  ["M9", 561.790, 156.845],
  ["M9", 561.790, 256.845],
  ["M9", 561.790, 356.845],
  ["M9", 611.790, 6.845],
  ["M9", 611.790, 106.845],
  ["M9", 611.790, 206.845],
  ["M9", 611.790, 306.845],
  ["M9", 661.790, 56.845],
  ["M9", 661.790, 156.845],
  ["M9", 661.790, 256.845],
  ["M9", 661.790, 356.845],
  ["M9", 711.790, 6.845],
  ["M9", 711.790, 106.845],
  ["M9", 711.790, 206.845],
  ["M9", 711.790, 306.845],
]
sources.VSS = [
  ["M9", 15.590, 59.345],
  ["M9", 15.590, 159.345],
  ["M9", 15.590, 259.345],
  ["M9", 15.590, 359.345],
  ["M9", 65.590, 9.345],
  ["M9", 65.590, 109.345],
  ["M9", 65.590, 209.345],
  ["M9", 65.590, 309.345],
  ["M9", 115.590, 59.345],
  ["M9", 115.590, 159.345],
  ["M9", 115.590, 259.345],
  ["M9", 115.590, 359.345],
  ["M9", 165.590, 9.345],
  ["M9", 165.590, 109.345],
  ["M9", 165.590, 209.345],
  ["M9", 165.590, 309.345],
  ["M9", 215.590, 59.345],
  ["M9", 215.590, 159.345],
  ["M9", 215.590, 259.345],
  ["M9", 215.590, 359.345],
  ["M9", 265.590, 9.345],
  ["M9", 265.590, 109.345],
  ["M9", 265.590, 209.345],
  ["M9", 265.590, 309.345],
  ["M9", 315.590, 59.345],
  ["M9", 315.590, 159.345],
  ["M9", 315.590, 259.345],
  ["M9", 315.590, 359.345],
  ["M9", 365.590, 9.345],
  ["M9", 365.590, 109.345],
  ["M9", 365.590, 209.345],
  ["M9", 365.590, 309.345],
  ["M9", 415.590, 59.345],
  ["M9", 415.590, 159.345],
  ["M9", 415.590, 259.345],
  ["M9", 415.590, 359.345],
  ["M9", 465.590, 9.345],
  ["M9", 465.590, 109.345],
  ["M9", 465.590, 209.345],
  ["M9", 465.590, 309.345],
  ["M9", 515.590, 59.345],
  ["M9", 515.590, 159.345],
  ["M9", 515.590, 259.345],
  ["M9", 515.590, 359.345],
  ["M9", 565.590, 9.345],
  ["M9", 565.590, 109.345],
  ["M9", 565.590, 209.345],
  ["M9", 565.590, 309.345],
  ["M9", 615.590, 59.345],
  ["M9", 615.590, 159.345],
  ["M9", 615.590, 259.345],
  ["M9", 615.590, 359.345],
  ["M9", 665.590, 9.345],
  ["M9", 665.590, 109.345],
  ["M9", 665.590, 209.345],
  ["M9", 665.590, 309.345],
  ["M9", 715.590, 59.345],
  ["M9", 715.590, 159.345],
  ["M9", 715.590, 259.345],
  ["M9", 715.590, 359.345],
]
