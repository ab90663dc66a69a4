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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.status_acknowledge", "u_regs.u_handshake.write_acknowledge", "u_ring.status_request", "u_ring.write_request"]
reason = "the four-phase requests and acknowledges between the ring node and the core, each through a two-stage d2c_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.stage[1]"]
reason = "the core's synchronized reset, taken into the ring domain through a two-stage d2c_sync so that the ring side drops writes while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage"]
reason = "the raw ring reset into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage"]
reason = "the raw core reset into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.status_hold"]
to = ["u_ring.status_copy"]
reason = "the core's status word, held while the status request is up; the ring side copies it after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_word[*].word", "u_ring.write_address", "u_ring.write_grid"]
reason = "the ring side's holding register, loaded before the write request rises and unchanged until the acknowledge falls; the core takes it after its synchronized request"

[[crossing]]
scheme = "static"
from = ["lane_id"]
to = ["u_ring.node_number"]
reason = "lane_id is tied to a constant at the top and never changes"
