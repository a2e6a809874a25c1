# ----------------------------------------------------------------------------
# route.tcl
# Engine global and detailed routing, with fill
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/engine/corners.tcl
setup_corners

read_db $out_dir/5_cts.odb
set_cell_choice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set reports $out_dir/reports
set top_layer $::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Clocks stay on M4 and above, where their wire was estimated
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)

global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing $reports/route_grt_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_timing $reports/route_grt.txt
report_clock_figures $reports/route_grt_clock.txt
write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in ahead of the detailed router, so that it routes around the
# decap cells' M1 and no spacing is broken afterwards. The placer matches
# each gap's threshold implant, so every flavour is offered.
place_fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layers are those set for the global route, M2 to the top layer
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $out_dir/5_2_route.odb
