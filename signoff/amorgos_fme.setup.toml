# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS BEYOND THE SPECIFICATION'S
# Clocks and resets need only their driver, since the resets are asynchronous
# and bounded by set_max_delay. Scan ports in the functional mode take the core
# ports' 400 ps. In shift every port gets 3 ns of the 10 ns period outside the
# block, which leaves 7 ns inside and keeps two abutted chain hops within one
# period.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.cleared_stage"]
reason = "core reset, asserted asynchronously and released through its own synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_in_reset_sync.cleared_stage"]
reason = "core reset into the pclk domain through a synchronizer of its own, so that the APB front end sees even a short core reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset, asserted asynchronously and released through its own synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "APB handshake: the request level from pclk and the acknowledge level back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write", "u_regs.response_rdata", "u_regs.response_error"]
reason = "address, data and response held stable while the handshake level that qualifies them is synchronized"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32 bits at word addresses, so the byte offset within a word is ignored, as the interface description states"

[[allow]]
what = "unread_input"
names = ["apb_wdata[14]", "apb_wdata[15]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register field holds these bits of a write; they read 0"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the front end takes a transfer in its setup cycle and completes it at the earliest in the next one, which the protocol makes an access cycle, so the access phase needs no decoding"
