# MACROS
# The kit's behavioural models have the wrong ports, so the project's own stand in.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# PORTS
# In shift mode the tester drives every pin, and each is held to the client budget of 400 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The scan chain ends keep their 400 ps in the other modes too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "both resets are asynchronous at the pin and pass a two-flop synchronizer into their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_request", "u_cdc_bridge.acknowledge", "u_cdc_bridge.core_up"]
reason = "the bridge's request, its acknowledge and the core-up flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge_address", "bridge_write", "bridge_wdata"]
reason = "held by the fabric side while its request is high, and taken by the core only once the synchronized request is seen, with the core clock at most 2.5 `hclk` periods"

[[crossing]]
scheme = "qualified"
from = ["bridge_rdata", "bridge_error"]
reason = "held by the core side while its acknowledge is high, and read by the fabric only once the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a chain passes from hclk flops to core_clk flops"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "only HTRANS bit 1 tells a transfer from IDLE and BUSY, and no register holds more than 16 bits"

[[allow]]
what = "unread_input"
names = ["client_bytes[3]", "client_bytes[7]", "client_bytes[11]", "client_bytes[15]", "client_bytes[19]", "client_bytes[23]", "client_bytes[27]", "client_bytes[31]"]
reason = "an end word's byte count is read from bits 2 to 0 of its lane, where 0 means 8, so bit 3 is never read"

# POWER
[power]
mode = "func"
workload = "test=workload"
