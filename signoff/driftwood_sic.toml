include = "signoff/driftwood_sic.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/macro/fakeram7_64x21.sv"]

[files]
synth = "build/synth/driftwood_sic.v"
def = "build/layout/placed.def"
gds = "build/layout/driftwood_sic.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
