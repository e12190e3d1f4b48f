include = "signoff/mactan_lane.limits.toml"
design = "designs/mactan_lane.json"
patience = 4

[files]
synth = "build/lane/results/asap7/mactan_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/mactan_lane/base/6_final.odb"
gds = "build/lane/results/asap7/mactan_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mactan_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mactan_lane_shift.sdc"]

# PORT BUDGETS
# The lane's sample ports get 50 ps less than the top's 380 ps for the top's
# port buffer and margin. Chain ports are registered on both sides of each
# hop, so each side gets half the period.
[[timing.port]]
name = ["in_data", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["req_in_*", "rsp_in_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4894]

[[timing.port]]
name = ["req_out_*", "rsp_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4894]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4894]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4894]

# In shift mode every data port is timed against scan_clk with half its period.
[[timing.port]]
name = ["in_data", "in_valid", "req_in_*", "rsp_in_*", "rst_n", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_data", "out_valid", "req_out_*", "rsp_out_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the project's own odb script"
