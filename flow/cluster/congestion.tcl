# ----------------------------------------------------------------------------
# congestion.tcl
# Global route estimate of the placed rae_cluster
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $out_dir/4_place.odb

set_routing_range $::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_CEILING) \
  $::env(ROUTE_CLOCK_BOTTOM)

# A few rip-up rounds are enough to read where the spine overflows
set start [clock seconds]
global_route -allow_congestion -congestion_iterations 2 -verbose \
  -congestion_report_file $out_dir/reports/place_congestion.rpt
puts "global route estimate [expr {[clock seconds] - $start}] s"
