include = "signoff/dmp_lane.limits.toml"
design = "designs/dmp_lane.json"

[files]
synth = "build/dmp_lane/1_synth.v"
odb = "build/dmp_lane/6_final.odb"
gds = "build/dmp_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_lane.shift.sdc"]

# lane port budgets: every lane port is registered at the lane edge, and the spine owns the wire
[[timing.port]]
name = ["re_*", "gold_*", "word_*", "bank_ready", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# status snapshot: a four-phase request and acknowledge, each through a two-stage dmp_sync
[[crossing]]
scheme = "synchroniser"
from = ["snapshot_request_reg", "snapshot_acknowledge_reg"]
reason = "the snapshot request and its acknowledge are level signals of a four-phase handshake"

# status counters cross to the ring domain as held words
[[crossing]]
scheme = "qualified"
from = ["held_conflicts[*]_reg", "held_saturations[*]_reg", "snapshot_completed_reg"]
reason = "the counter copies change only in the cycle that serves a new request, and the completed flag only then or while the request is low, so both are stable from before the acknowledge rises until the request falls, and the ring side loads them only on the synchronized acknowledge of its request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the snapshot registers are clocked through a gate that opens only for reset or snapshot_load, so the
# arm where neither holds never sees a clock edge
[[coverage.exclude]]
module = "dmp_lane_stop"
text = ["end else if (snapshot_load) begin"]
reason = "the registers' clock gate opens only when reset or snapshot_load is high, so the implicit else arm has no clock edge"
