include = "signoff/driftwood_sic.limits.toml"
design = "build/eco/src/design.json"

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
synth = "build/eco/synth/driftwood_sic.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/driftwood_sic.gds"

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

# RELEASE 1.1
# The functional ECO on the release 1.0 layout: the filterbank gates stay open through the last
# clear write. The patch's cells, the gates that it leaves dead and the nets whose pins changed
# may differ, and nothing else.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["_134302_", "_134307_", "_134324_"]
reason = "release 1.1 is the 1.0 layout with the gate-enable ECO, so the outline, pins, clock tree and placed cells stay as chip integration took them; the excepted cells are the old enable gates of afb_tx_open, afb_rx_open and sfb_open, removed because the ECO leaves them without loads; signal wires change on M1 to M7, where the rerouted nets run, and the grid above is untouched"

# Each of the three enables takes one more term: at most two new cells and, with the old gate
# removed, at most eight nets whose pins change for each.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 24
