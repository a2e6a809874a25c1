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
repair_hold $::env(HOLD_MARGIN) 10
detailed_placement
global_route -end_incremental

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
