# ----------------------------------------------------------------------------
# route_repair.tcl
# Timing and slew repair on extracted parasitics, then a fresh route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl
open_stage 5_2_route.odb
set reports $out_dir/reports
set block [ord::get_db_block]

extract_corners $out_dir/5_2_route.spef
report_corner_timing $reports/route_repair_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# No buffer removal, as in the route stage (GRT-0228)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_passes 10 -skip_buffer_removal
# The engine's core inputs get back the setup headroom that the tree
# stage's hold buffers took (flow/engine/corners.tcl)
set headroom [expr {$::env(LEVEL) eq "rae_engine" && [info exists ::env(CORE_HOLD_HEADROOM)]
                     && $::env(CORE_HOLD_HEADROOM) > 0}]
set bypassed {}
set held {}
if {$headroom} {
  report_checks -from $::core_inputs -format end -group_path_count 5 > $reports/route_repair_core_before.txt
  set bypassed [bypass_core_hold_buffers $::env(CORE_HOLD_HEADROOM)]
  if {[info exists ::env(CORE_HOLD_FANOUT)] && $::env(CORE_HOLD_FANOUT) > 0} {
    set held [hold_core_inputs $::env(CORE_HOLD_FANOUT)]
  }
}
repair_hold $::env(HOLD_MARGIN) 10
release_core_inputs $held
if {$headroom} {
  report_checks -from $::core_inputs -format end -group_path_count 5 > $reports/route_repair_core_after.txt
  report_checks -from $::core_inputs -path_delay min -format end -group_path_count 5 >> $reports/route_repair_core_after.txt
}
detailed_placement
global_route -end_incremental
# The bypassed cells drive nothing and go; their input nets keep a guide
# that reaches every remaining pin
remove_bypassed $bypassed

# Removing only the wires of changed nets left broken nets that stopped the
# detailed router, so every signal wire is routed afresh on its guide.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

place_fill
detailed_route_range $reports/route_repair_drc.rpt

write_db $out_dir/5_3_repair.odb
