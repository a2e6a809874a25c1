# ----------------------------------------------------------------------------
# eco.tcl
# Last timing and slew fixes on the routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl
# The ECO starts from the post-route repair, or on the cluster, whose
# detailed route is too long to run twice, from the first detailed route
set eco_from 5_3_repair
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
  set eco_from $::env(ECO_FROM)
}
open_stage $eco_from.odb
set reports $out_dir/reports
set block [ord::get_db_block]

extract_corners $out_dir/$eco_from.spef
report_corner_timing $reports/eco_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and their connections before the repair, to find the nets it touches
proc connections {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [connections]

# Sizing and threshold swaps only. Rebuffering on this database stopped on
# nets whose stored guides reach only some of their pins (RSZ-0074).
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Hold buffers, where asked for (ECO_HOLD_MARGIN). The cluster reaches this
# stage without a repair on its global routes. Where the repair stops on a
# net's guides, the stop is written to the log and the ECO goes on with the
# changes made so far, which the reroute below takes in.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  if {[catch {repair_hold $::env(ECO_HOLD_MARGIN) 5} message]} {
    puts "eco: hold repair stopped: $message"
  }
}
detailed_placement

# Every net whose cells changed, moved or were added loses its wire and is
# routed again on a fresh guide
set after [connections]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

place_fill
detailed_route_range $reports/eco_drc.rpt

write_db $out_dir/5_4_eco.odb
