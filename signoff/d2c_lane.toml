include = "signoff/d2c_lane.limits.toml"
patience = 2
design = "designs/d2c_lane.json"

[files]
synth = "build/flow/d2c_lane/results/asap7/d2c_lane/base/1_2_yosys.v"
odb = "build/flow/d2c_lane/results/asap7/d2c_lane/base/6_final.odb"
gds = "build/flow/d2c_lane/results/asap7/d2c_lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, so the RTL ties scan_out low and leaves scan_in unread"

# PORT BUDGETS
# The lane keeps 0.40 ns of each core period for its own port flops and leaves 0.60 ns outside.
[[timing.port]]
name = ["s_depth_*", "m_color_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports keep the shift budget in func too, where scan_en holds them out of every data path.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["flow/constraints/d2c_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/d2c_lane.shift.sdc"]
