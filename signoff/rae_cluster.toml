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

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

# The APB registers are words with fields of 16 bits at most (Interface
# Specification, section 3.2). Above bit 15 only the ID register has set
# bits (16, 22, 25, 28 and 30), so the other upper read bits are 0 in every
# register, and the upper write bits and the byte offset are never read.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]",
          "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]",
          "apb_prdata[31]"]
reason = "bits that are 0 in every APB register (Interface Specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word offsets, and write bits above the widest field (Interface Specification, section 3.2)"

# Reserved flit bits, which the hub neither stores nor forwards
[[allow]]
what   = "unread_input"
names  = ["net_in_flit[64]", "net_in_flit[65]", "net_in_flit[66]", "net_in_flit[67]"]
reason = "reserved bits 67:64 of the flit (Specification, section 3.1)"

# Single-bit crossings: the configuration and drop-count handshakes between
# apb_pclk and clk, the core-reset note and the link-state wires, each into
# a two-flop rae_sync (Specification, sections 5.4 and 5.5)
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.clear_toggle", "u_apb.config_request", "u_apb.poll_request",
          "u_apb.u_config.config_acknowledge", "u_apb.u_config.poll_acknowledge",
          "u_apb.u_config.reset_note", "u_net_port.net_cluster_up", "u_net_port.router_up"]
reason = "handshake requests and acknowledges, the reset note and the link state, each through rae_sync"

# The handshakes' data registers are loaded while the handshake is idle and
# held until it ends, and read on the synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_data"]
to     = ["u_apb.u_config.cluster_id", "u_apb.u_config.configured", "u_apb.u_config.engine_enable",
          "u_apb.u_config.generation", "u_apb.u_config.tick_last"]
reason = "configuration copies, loaded on the synchronized request (Specification, section 5.5)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_config.poll_clears", "u_apb.u_config.poll_data"]
to     = ["u_apb.shadow_network", "u_apb.shadow_stale"]
reason = "drop-count increments, taken on the synchronized acknowledge (Specification, section 5.5)"

# Each partition releases its reset through its own rae_reset_sync
[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb.u_reset_sync.stage1"]
reason = "the APB block's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
reason = "the spine's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["g_engine[*].u_engine.rst_n"]
reason = "each engine releases rst_n through its own rae_reset_sync, checked in the engine's own run"

# In mode func scan_en = 0 holds the engines' scan inputs out of their
# registers; mode shift times the chains
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["g_engine[*].u_engine.scan_in"]
reason = "scan data, unused in mode func"
