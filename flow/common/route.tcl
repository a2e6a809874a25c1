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

# The repairs' nets are routed again either incrementally or, where that
# is slower (ROUTE_AFTER_REPAIR=full), by a second global route of the
# whole design; or the repairs wait for the routed database
# (ROUTE_AFTER_REPAIR=none). On the cluster, the incremental route of 729
# hold buffers and the setup repair's changes ran single-threaded for over
# 70 minutes, and the second full route left an overflow of 304 and setup
# 130 ps worse than before the repairs (run rae_cluster-route-3), so the
# cluster takes its first global route to the detailed router unchanged.
set after_repair incremental
if {[info exists ::env(ROUTE_AFTER_REPAIR)] && $::env(ROUTE_AFTER_REPAIR) ne ""} {
  set after_repair $::env(ROUTE_AFTER_REPAIR)
}
if {$after_repair ni {incremental full none}} {
  error "route: ROUTE_AFTER_REPAIR is $after_repair, not incremental, full or none"
}
if {$after_repair ne "none"} {
  if {$after_repair eq "incremental"} {
    global_route -start_incremental
  }
  # Buffer removal is skipped: after the first removed buffer the router's
  # incremental update stopped with an edge usage of 65531 (GRT-0228, run
  # rae_engine-backend-4), an underflow of the removed net's usage
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffer_removal
  repair_hold $::env(HOLD_MARGIN) 10
  detailed_placement
  if {$after_repair eq "full"} {
    global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion_repair.rpt -verbose \
      -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  } else {
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  }
}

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
