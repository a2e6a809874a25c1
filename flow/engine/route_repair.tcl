# ----------------------------------------------------------------------------
# route_repair.tcl
# Engine timing and slew repair on extracted parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/engine/corners.tcl
setup_corners

read_db $out_dir/5_2_route.odb
set_cell_choice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $out_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/5_2_route.spef
}
report_corner_timing $reports/route_repair_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -end_incremental

# Every signal wire is removed and the nets are routed afresh on their
# guides. Removing only the wires of nets on changed cells left broken nets
# that stopped the detailed router (checkConnectivity, then a crash).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

place_fill

detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1

write_db $out_dir/5_3_repair.odb
