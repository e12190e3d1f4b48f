include = "signoff/mactan.limits.toml"
design = "designs/mactan.json"
patience = 6

# A second build of the top is judged with -D top_build=FOLDER.
[vars]
top_build = "build/top"

[files]
synth = "$top_build/results/asap7/mactan/base/1_2_yosys.v"
odb = "$top_build/results/asap7/mactan/base/6_final.odb"
gds = "$top_build/results/asap7/mactan/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mactan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mactan_shift.sdc"]

# PORTS
# In shift mode the tester drives and samples every data port against scan_clk.
[[timing.port]]
name = ["scan_in", "scan_en", "rst_n", "in_data", "in_valid", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out", "out_data", "out_valid", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mactan_lane"
lef = "$top_build/lane_views/mactan_lane.lef"
gds = "$top_build/lane_views/mactan_lane.gds"
lib = { slow = "$top_build/lane_views/mactan_lane_SS.lib", typical = "$top_build/lane_views/mactan_lane_TT.lib", fast = "$top_build/lane_views/mactan_lane_FF.lib" }

# POWER
# Each lane draws what its own sign-off run gives at TT (run r11), which the top's power and IR drop need.
[power]
macro_mw.mactan_lane = 86.1

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave ignores burst, protection and lock, and starts a transfer on htrans[1] alone, since SEQ and NONSEQ are handled alike and BUSY reads as idle"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and passes the reset synchronizer"

# In shift mode the tester drives hresetn against scan_clk like rst_n, and the shift constraints time it.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bridge_core.u_hresetn_sync.first_stage"]
modes = ["func"]
reason = "the AHB reset enters the core clock domain through the bridge's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_ready"]
reason = "the core's ready flag holds the AHB side of the bridge in reset and passes a two-stage synchronizer on hclk"

# AHB BRIDGE
# A request toggles on hclk and is seen through a synchronizer on clk, and the acknowledge returns the same way.
# The address, data and response words are held until the other side has captured them.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ahb.request", "u_bridge_core.acknowledge"]
reason = "request and acknowledge of the bridge handshake"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ahb.request_write", "u_bridge_ahb.request_wdata", "u_bridge_ahb.request_addr"]
reason = "the request words are held on hclk until the acknowledge returns, and clk captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_error", "u_bridge_core.response_rdata"]
reason = "the response is held on clk while the acknowledge is high, and hclk takes it only after the synchronized acknowledge"

# SCAN IN FUNCTIONAL MODE
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "scan_in reaches each lane's first scan flop, whose scan input is selected only with scan_en at 1"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the project's own odb script"
