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
