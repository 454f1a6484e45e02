include = "signoff/driftwood_sic4.limits.toml"
design = "build/eco21/src/design.json"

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
synth = "build/eco21/synth/driftwood_sic.v"
def = "build/eco21/layout/final.def"
gds = "build/eco21/layout/driftwood_sic.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_reg to clk, placed by the scan stitching"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_q"]
reason = "register request, held by the host until the acknowledge rises, two flops into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack"]
reason = "register acknowledge, held until the request falls, two flops into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_regport.we_q", "u_regport.addr_q", "u_regport.wdata_q"]
reason = "the host holds write enable, address and data while the request is up; clk takes them once the synchronized request shows"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold"]
reason = "read data held from before the acknowledge rises until the next access; clk_reg takes it once the synchronized acknowledge shows"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "compute reset pin, asserted asynchronously and released through its synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
reason = "register-port reset pin, released through one synchronizer in clk_reg and one in clk"

# RELEASE 2.1
# The metal-only ECO on the release 2.0 layout: INFO gains its revision field through two spare
# gates. Cells, fill, pins and the clock tree stay as they are, and wiring changes only on M1 to M4.
[frozen]
start = "build/sic4/layout/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is the 2.0 layout with INFO's revision field made in spare_c00r2_nor_x1 and spare_c00r2_aoi22_x1, the way a change is made on wafers held before metal: every cell, filler and tie stays where it is with its master, the pins and the clock tree are those that chip integration took, and the changed nets are routed on M2 to M4 with their vias down to the pins, so the vias from V4 and every layer above are held"

# The change adds two nets (the NOR2 and AOI22 outputs), branches five existing nets to the new
# inputs, reroutes the two tie nets of the group that lose six loads, and frees the old OR2 output.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
