include = "signoff/mactan.limits.toml"
design = "designs/mactan.json"
patience = 6

[files]
synth = "build/top/results/asap7/mactan/base/1_2_yosys.v"
odb = "build/top/results/asap7/mactan/base/6_final.odb"
gds = "build/top/results/asap7/mactan/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mactan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mactan_shift.sdc"]

# PORTS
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
lef = "build/top/lane_views/mactan_lane.lef"
gds = "build/lane/results/asap7/mactan_lane/base/6_final.gds"
lib = { slow = "build/top/lane_views/mactan_lane_SS.lib", typical = "build/top/lane_views/mactan_lane_TT.lib", fast = "build/top/lane_views/mactan_lane_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and passes the reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the project's own odb script"
