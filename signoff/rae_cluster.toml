# ----------------------------------------------------------------------------
# rae_cluster.toml
# Sign-off configuration of the cluster top
# ----------------------------------------------------------------------------

include = "signoff/rae_cluster.limits.toml"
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
