# ----------------------------------------------------------------------------
# congestion.tcl
# Global route estimate of the placed rae_cluster
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $out_dir/4_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A few rip-up rounds are enough to read where the spine overflows
set start [clock seconds]
global_route -allow_congestion -congestion_iterations 2 -verbose \
  -congestion_report_file $out_dir/reports/place_congestion.rpt
puts "global route estimate [expr {[clock seconds] - $start}] s"
