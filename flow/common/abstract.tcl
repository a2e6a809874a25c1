# ----------------------------------------------------------------------------
# abstract.tcl
# Abstract of the engine for the cluster, or of the cluster for the chip
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

read_db $out_dir/$::env(ABSTRACT_SOURCE).odb

# Every layer that the level uses is covered whole: the cluster crosses the
# engine on M7 only, and the chip takes the cluster's pins alone.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
