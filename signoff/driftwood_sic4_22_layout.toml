# The 2.2 design, files, modes, ports and crossings, shared by the streaming configuration
# (driftwood_sic4_22.toml) and the whole-run one (driftwood_sic4_22_whole.toml).
design = "build/r22/src/design.json"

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
synth = "build/r22/synth/driftwood_sic.v"
def = "build/r22/layout/final.def"
gds = "build/r22/layout/driftwood_sic.gds"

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
