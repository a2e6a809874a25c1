# ----------------------------------------------------------------------------
# backend.tcl
# Session setup of the routing and final stages
# ----------------------------------------------------------------------------

# The cluster reads the engine's view at each corner, the engine its SRAMs
if {$::env(LEVEL) eq "rae_cluster"} {
  set cluster_corners 1
  source $::env(FLOW_DIR)/cluster/setup.tcl
  setup_cluster_corners
} else {
  source $::env(FLOW_DIR)/engine/corners.tcl
  setup_corners
}

proc open_stage {database} {
  read_db $::out_dir/$database
  set_cell_choice
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_routing_range $::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_CEILING) \
    $::env(ROUTE_CLOCK_BOTTOM)
  if {$::env(LEVEL) eq "rae_cluster" && [info exists ::env(LINK_M2_ADJUSTMENT)]} {
    plan_link_layers $::env(LINK_M2_ADJUSTMENT) $::env(LINK_M3_ADJUSTMENT)
  }
}

# The kit has one set of extraction rules. It is read once for each corner,
# or the fast corner's hold is timed without it.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

# Hold repair stops at its buffer budget with an error. The endpoints left
# are counted in the log and stay for the next stage's repair.
proc repair_hold {margin buffer_percent} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at its budget of $buffer_percent % buffers: $message"
  }
}
