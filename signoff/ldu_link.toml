include = "signoff/ldu_link.limits.toml"
design = "designs/ldu_link.json"

[files]
synth = "build/ldu_link/out/synth.v"
odb = "build/ldu_link/out/final.odb"
gds = "build/ldu_link/out/final.gds"

# Frame banks
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# Lane elastic buffers
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ldu_link/func.sdc", "constraints/ldu_link/flow.sdc"]
vars = { sdc_mode = "func", core_period = "1000", ring_period = "5000" }

[[mode]]
name = "shift"
sdc = ["constraints/ldu_link/shift.sdc", "constraints/ldu_link/flow.sdc"]
vars = { sdc_mode = "shift", core_period = "10000", ring_period = "10000" }

[[mode]]
name = "capture"
sdc = ["constraints/ldu_link/capture.sdc", "constraints/ldu_link/flow.sdc"]
vars = { sdc_mode = "capture", core_period = "1000", ring_period = "5000" }

[[mode]]
name = "mbist"
sdc = ["constraints/ldu_link/mbist.sdc", "constraints/ldu_link/flow.sdc"]
vars = { sdc_mode = "mbist", core_period = "1000", ring_period = "5000" }

[timing]
max_delay_ns = 1.0

# Port budgets, derived from the top in constraints/ldu_link/flow.sdc
[[timing.port]]
name = ["lane_rx_*"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["lane_tx_*"]
output_ns = [0.0, 0.41]
load_ff = 4

[[timing.port]]
name = ["fab_tx_data", "fab_tx_valid", "fab_rx_ready"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["fab_rx_data", "fab_rx_last"]
output_ns = [0.0, 0.17]
load_ff = 25

[[timing.port]]
name = ["fab_rx_valid", "fab_tx_ready"]
output_ns = [0.0, 0.29]
load_ff = 25

[[timing.port]]
name = ["sync_swap", "sync_hold", "mbist_enable", "mbist_write", "mbist_read", "mbist_address", "mbist_data", "mbist_clear"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sync_token", "sync_resync_request", "sync_running", "fab_resync", "mbist_fail"]
output_ns = [0.0, 0.38]
load_ff = 25

[[timing.port]]
name = ["rst_core_n", "rst_ring_n"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 2.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 2.55]
load_ff = 6

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 52.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 42.0]
load_ff = 25

[[timing.port]]
name = ["scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk_core", "clk_ring"]
driver = "BUFx8_ASAP7_75t_R"

# Clock-domain crossings, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request", "u_ring_node.snapshot_ack", "u_ring_node.command_request", "u_ring_node.command_ack"]
reason = "four-phase request and acknowledge of the ring node, each into an ldu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold", "u_ring_node.count_hold", "u_ring_node.command_data"]
reason = "held stable while the handshake is in flight and taken only once the synchronized acknowledge or request arrives"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after synthesis"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while clk_core is low, at each change of clock domain and each level crossing"
