include = ["signoff/d2c_top.limits.toml", "flow/d2c_top/power_sources.toml"]
patience = 3
design = "designs/d2c_top.json"

[files]
synth = "build/flow/d2c_top/results/asap7/d2c_top/base/1_2_yosys.v"
odb = "build/flow/d2c_top/results/asap7/d2c_top/base/6_final.odb"
gds = "build/flow/d2c_top/results/asap7/d2c_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The hardened lane, with the views written from its final database, one corner a session.
[[macro]]
name = "d2c_lane"
gds = "build/flow/d2c_lane/results/asap7/d2c_lane/base/6_final.gds"
lef = "build/flow/d2c_top/lane/d2c_lane.lef"
lib = { slow = "build/flow/d2c_top/lane/d2c_lane_slow.lib", typical = "build/flow/d2c_top/lane/d2c_lane_typical.lib", fast = "build/flow/d2c_top/lane/d2c_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, so the RTL ties scan_out low and leaves scan_in unread"

# PORT BUDGETS
# Scan ports keep the shift budget in func too, where scan_en holds them out of every data path.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[mode]]
name = "func"
sdc = ["flow/constraints/d2c_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/d2c_top.shift.sdc"]
