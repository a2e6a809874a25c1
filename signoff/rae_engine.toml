# ----------------------------------------------------------------------------
# rae_engine.toml
# Sign-off configuration of the engine partition
# ----------------------------------------------------------------------------

include = "signoff/rae_engine.limits.toml"
design  = "designs/rae_engine.json"
patience = 3

[files]
synth = "build/rae_engine/1_synth.v"
odb   = "build/rae_engine/6_final.odb"
gds   = "build/rae_engine/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rae_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rae_engine.sdc"]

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

# Core ports: the core's flop input plus about 15 um of wire.
[[timing.port]]
name    = "core_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "core_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# Link and configuration ports: up to 350 ps of repeated wire to the hub,
# whose registers sit within 30 ps of the engine's mean clock arrival. The
# configuration inputs run from the APB block at the west end and go
# straight into registers, so they may arrive later.
[[timing.port]]
name      = "link_*"
input_ns  = [0.0, 0.600]
output_ns = [0.040, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.800]
output_ns = [0.040, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.040, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.040, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

# Reserved command bits, the flit's reserved bits and its destination field,
# which only the hub reads: every flit that reaches an engine is its own.
[[allow]]
what   = "unread_input"
names  = [
  "core_cmd_data[50]", "core_cmd_data[51]", "core_cmd_data[52]", "core_cmd_data[53]",
  "core_cmd_data[54]", "core_cmd_data[55]", "core_cmd_data[56]", "core_cmd_data[57]",
  "core_cmd_data[58]", "core_cmd_data[59]", "core_cmd_data[60]", "core_cmd_data[61]",
  "core_cmd_data[62]", "core_cmd_data[63]", "link_in_flit[64]", "link_in_flit[65]",
  "link_in_flit[66]", "link_in_flit[67]", "link_in_flit[68]", "link_in_flit[69]",
  "link_in_flit[70]", "link_in_flit[71]", "link_in_flit[72]", "link_in_flit[73]",
  "link_in_flit[74]", "link_in_flit[75]",
]
reason = "reserved command bits, reserved flit bits and the destination, which the hub routes on"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
reason = "the asynchronous reset input meets only the engine's reset synchronizer"
