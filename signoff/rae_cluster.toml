# ----------------------------------------------------------------------------
# rae_cluster.toml
# Sign-off configuration of the cluster top
# ----------------------------------------------------------------------------

include = ["signoff/rae_cluster.limits.toml", "signoff/rae_cluster.power.toml"]
design  = "designs/rae_cluster.json"
patience = 3

[files]
synth = "build/rae_cluster/1_synth.v"
odb   = "build/rae_cluster/6_final.odb"
gds   = "build/rae_cluster/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rae_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rae_cluster.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs write data, and the register file's has single-port pins.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The engine is hardened once and placed eight times from its own views.
[[macro]]
name = "rae_engine"
lef  = "build/rae_engine/rae_engine.lef"
gds  = "build/rae_engine/6_final.gds"
lib  = { slow = "build/rae_engine/rae_engine_ss.lib", typical = "build/rae_engine/rae_engine_tt.lib", fast = "build/rae_engine/rae_engine_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------

# Core ports: the core's flop input plus about 15 um of wire. Shift mode
# keeps the functional budgets.
[[timing.port]]
name    = "core_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "core_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# Network port and APB: about 50 um of wire and the neighbour's buffer
[[timing.port]]
name    = "net_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "net_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name    = "apb_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_R"
