# agg_slice: one slice, hardened once and placed eight times in risnjak_agg
include = "signoff/agg_slice.limits.toml"
design = "designs/agg_slice.json"

[files]
synth = "build/synth/agg_slice/synth.v"
def = "build/agg_slice/6_final.def"
gds = "build/agg_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL drives scan_out low"

# Spine ports, from the clock budget between the levels: an input arrives 15 to
# 359 ps and an output may change from 5 ps before to 359 ps after the slice's
# mean clock arrival.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.015, 0.359]
output_ns = [-0.005, 0.359]

# In shift mode each side takes half the shift period, and hold keeps the
# functional minimums.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [-0.005, 5.0]

# The spine's drivers and the load of a spine wire and register
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
