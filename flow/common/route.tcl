# ----------------------------------------------------------------------------
# route.tcl
# Global route, repair on global routes, fill and detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl
open_stage 5_cts.odb
set reports $out_dir/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_corner_timing $reports/route_grt_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 10
repair_hold $::env(HOLD_MARGIN) 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_timing $reports/route_grt.txt
write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill goes in first, so that the router works around the decap cells' M1
place_fill
detailed_route_range $reports/route_drc.rpt

write_db $out_dir/5_2_route.odb
