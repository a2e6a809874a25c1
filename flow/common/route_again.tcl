# ----------------------------------------------------------------------------
# route_again.tcl
# ECO detailed route in a session of its own
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl
open_stage $::env(ECO_AGAIN_FROM).odb
set block [ord::get_db_block]

# Wires off
set count 0
if {$::env(ECO_AGAIN_FULL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/again_congestion.rpt -verbose \
    -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  foreach name $::env(ECO_AGAIN_NETS) {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
}
puts "route again: $count signal wires taken off"

detailed_route_range $::env(ECO_AGAIN_REPORT)
write_db $out_dir/$::env(ECO_AGAIN_TO).odb
