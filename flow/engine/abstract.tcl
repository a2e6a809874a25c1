# ----------------------------------------------------------------------------
# abstract.tcl
# Engine abstract for the cluster
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

read_db $out_dir/$::env(ABSTRACT_SOURCE).odb

# Layers M1 to M6 are covered whole, since the cluster crosses the engine on
# M7 only.
write_abstract_lef -bloat_occupied_layers $::env(ENGINE_LEF)
