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
