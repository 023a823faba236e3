include = "signoff/tca_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/tca_cluster/synth/1_synth.v"
odb = "build/tca_cluster/final/6_final.odb"
gds = "build/tca_cluster/final/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tca_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tca_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tca_cluster_capture.sdc"]

# PORT BUDGETS
# The specification's limits time the scan ports in shift only and do not list
# scan_phase. In func and capture the scan ports carry the west edge's stream
# budgets against clk, and scan_phase leaves a register with 0.5 ns in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_phase"
modes = ["func", "capture", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "tca_tile"
lef = "build/tca_cluster/views/tca_tile.lef"
lib = { slow = "build/tca_cluster/views/tca_tile_slow.lib", typical = "build/tca_cluster/views/tca_tile_typical.lib", fast = "build/tca_cluster/views/tca_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 32 to 35 after synthesis; the RTL leaves these inputs unread and ties these outputs low"

[[allow]]
what = "latch"
names = ["*u_lockup.u_latch", "scan_lockup_*"]
reason = "DLLx1 lockup latches between the two tiles of a pair chain, and where a top chain passes from a later shift phase to an earlier one"
