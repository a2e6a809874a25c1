# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, in a session of their own
# ----------------------------------------------------------------------------

# Extraction rewrites the wires that it reads and drops the detailed
# router's patches. A session that goes on to route therefore reads the
# parasitics that this one writes, and keeps its wires as routed.
source $::env(FLOW_DIR)/common/backend.tcl
open_stage $::env(EXTRACT_FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
