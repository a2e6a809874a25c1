# ----------------------------------------------------------------------------
# setup.tcl
# rae_cluster session setup and design queries
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl

# The engine view is read when the engine flow has written one. Until then
# the engine is a black box and only the spine's own paths are timed.
proc engine_timing {} {
  return [expr {[llength [get_lib_cells -quiet */rae_engine]] > 0}]
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_cell_choice
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Design objects
# ----------------------------------------------------------------------------

# Engines are found by master, with the index taken from g_engine[e]
proc engine_instances {} {
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rae_engine"} {
      regexp {g_engine\\?\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend engines [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $engines]
}

# Flattened names keep the spine instance as a prefix (u_hub.* or u_hub/*)
proc spine_block_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "${prefix}.*" $name] || [string match "${prefix}/*" $name]} {
      lappend cells $inst
    }
  }
  return $cells
}
