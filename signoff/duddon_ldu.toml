include = "signoff/duddon_ldu.limits.toml"
design = "designs/duddon_ldu.json"
patience = 4

[files]
synth = "build/duddon_ldu/out/synth.v"
odb = "build/duddon_ldu/out/final.odb"
gds = "build/duddon_ldu/out/final.gds"

# Link partition, hardened once and placed eight times
[[macro]]
name = "ldu_link"
lef = "build/ldu_link/out/ldu_link.lef"
gds = "build/ldu_link/out/final.gds"
lib = { slow = "build/ldu_link/out/ldu_link_ss.lib", typical = "build/ldu_link/out/ldu_link_tt.lib", fast = "build/ldu_link/out/ldu_link_ff.lib" }

# Frame banks, inside each partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# Lane elastic buffers, inside each partition
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/duddon_ldu/func.sdc", "constraints/duddon_ldu/flow.sdc"]
vars = { sdc_mode = "func", core_period = "1000", ring_period = "5000" }

[[mode]]
name = "shift"
sdc = ["constraints/duddon_ldu/shift.sdc", "constraints/duddon_ldu/flow.sdc"]
vars = { sdc_mode = "shift", core_period = "10000", ring_period = "10000" }

[[mode]]
name = "capture"
sdc = ["constraints/duddon_ldu/capture.sdc", "constraints/duddon_ldu/flow.sdc"]
vars = { sdc_mode = "capture", core_period = "1000", ring_period = "5000" }

[[mode]]
name = "mbist"
sdc = ["constraints/duddon_ldu/mbist.sdc", "constraints/duddon_ldu/flow.sdc"]
vars = { sdc_mode = "mbist", core_period = "1000", ring_period = "5000" }

[timing]
max_delay_ns = 10.0

# Drivers and loads of the specification's interfaces
[[timing.port]]
name = ["lane_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["fab_*", "ring_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = ["tms", "tdi", "trst_n", "tck"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tdo", "tdo_oe"]
load_ff = 30

# Scan at 100 MHz, 40% of the period outside on each side, in constraints/duddon_ldu/flow.sdc
[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = ["scan_en", "test_mode", "rst_core_n", "rst_ring_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk_core", "clk_ring"]
driver = "BUFx8_ASAP7_75t_R"

# Asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each into its two-flop ldu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets straight from the ports"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous clear of the TAP, released with TMS high so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request", "u_ring_node.snapshot_ack", "u_ring_node.command_request", "u_ring_node.command_ack"]
reason = "four-phase request and acknowledge of the top ring node, each into an ldu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold", "u_ring_node.count_hold", "u_ring_node.command_data"]
reason = "held stable while the handshake is in flight and taken only once the synchronized acknowledge or request arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_request", "u_tap.mbist_clear_request"]
reason = "MBIST start and clear requests from TCK, into the controller's ldu_sync2"

# Synthesis merges busy with hold_request, so this entry names the TAP's synchronizer rather than the sources
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.*"]
to = ["u_tap.u_sync_mbist_status.stage1_q"]
reason = "MBIST busy, done and the two acknowledges back to TCK, into the TAP's ldu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail"]
reason = "the fail bits change only on the edge that sets done, and the TAP reads them only while its synchronized done is high"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
stage = "layout"
reason = "the top's scan flops and chain segments are inserted and stitched after synthesis"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while clk_core is low, at each change of clock domain and each level crossing"
