# ----------------------------------------------------------------------------
# eco.tcl
# Last slew, timing and hold fixes on the routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl
# The ECO starts from the post-route repair, or on the cluster, whose
# detailed route is too long to run twice, from the first detailed route
set eco_from 5_3_repair
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
  set eco_from $::env(ECO_FROM)
}
# Extraction drops the router's patches from the wires it reads: after it,
# the detailed router found 618,750 violations in its first round on the
# engine and ran out of memory. The parasitics come from a session of their
# own (extract.tcl).
# A second round on the ECO's own result (the cluster's touch stage) names
# its database and reports with ECO_TO and ECO_TAG
set eco_to 5_4_eco
if {[info exists ::env(ECO_TO)] && $::env(ECO_TO) ne ""} {
  set eco_to $::env(ECO_TO)
}
set tag eco
if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) ne ""} {
  set tag $::env(ECO_TAG)
}
set spef $out_dir/$eco_from.spef
set ::env(EXTRACT_FROM) $eco_from
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_splash -exit $::env(FLOW_DIR)/common/extract.tcl > $out_dir/logs/5_${tag}_extract.log 2>@1

open_stage $eco_from.odb
set reports $out_dir/reports
set block [ord::get_db_block]
foreach corner {ss tt ff} {
  read_spef -corner $corner $spef
}
report_corner_timing $reports/${tag}_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_before_electrical.txt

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

# Cells that the repair leaves as they were stay where they are: only new,
# resized and moved cells are legalized. A cell counts as unchanged by its
# name, master and location: the clock trim can take out a delay buffer and
# make it again under the same name elsewhere, and held in place there it
# overlapped the trunk's centre buffer, which stopped run make-signoff-4 at
# its fill (DPL-0033).
proc cell_masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# A repair step that stops with an error is written to the log, and the ECO
# goes on with the changes made so far, which the reroute below takes in
proc eco_step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "eco: $name stopped: $message"
    return 0
  }
  return 1
}

set before [connections]
set masters [cell_masters]

# The placement holds the cluster's planned link repeaters' nets from
# buffer removal (DoNotTouch), which also kept the ECO's slew repair off
# them: in the sign-off of make-signoff-7, 40 of the 44 slew misses at SS
# were such nets, driven by the hub's output 1. No repair here removes a
# buffer (setup repair runs with -skip_buffer_removal), so the nets are
# released for the repairs and held again before the reroute.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
puts "eco: [llength $held_nets] held nets released for the repairs"

# The cluster's clock balance on the extracted parasitics (ECO_CLOCK_TRIM),
# ahead of the repairs, which then see the clock that will be routed. Its
# delay buffers are new cells, legalized with the repairs' cells.
if {$::env(LEVEL) eq "rae_cluster" && [info exists ::env(ECO_CLOCK_TRIM)] && $::env(ECO_CLOCK_TRIM)} {
  report_cluster_clock $reports/${tag}_clock_before.txt [engine_clock_pins] [spine_register_pins]
  trim_cluster_clock 8.0 $::env(CTS_BALANCE_BIAS)
  report_cluster_clock $reports/${tag}_clock_trimmed.txt [engine_clock_pins] [spine_register_pins]
}

# The repaired nets are routed again incrementally (ECO_REROUTE =
# incremental) or every signal wire is routed again (full). At the
# cluster's hub the incremental route's rounds against the overflow widened
# their search window each round, and stood at round 28 after 14 minutes
# on one thread; the full global route of the same design took 24 (run
# rae_cluster-eco-1).
set reroute incremental
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set reroute $::env(ECO_REROUTE)
}
if {$reroute ni {incremental full}} {
  error "eco: ECO_REROUTE is $reroute, not incremental or full"
}

remove_fillers
if {$reroute eq "incremental"} {
  global_route -start_incremental
}

# The engine's core inputs give back the hold delay that they do not need
# (CORE_HOLD_FLOOR, ps of hold left at FF; flow/engine/corners.tcl). The
# bypassed cells go once the global route is done.
set trimmed {}
if {$::env(LEVEL) eq "rae_engine" && [info exists ::env(CORE_HOLD_FLOOR)]
    && $::env(CORE_HOLD_FLOOR) ne "" && $::env(CORE_HOLD_FLOOR) > 0} {
  report_checks -from $::core_inputs -format end -group_path_count 5 > $reports/${tag}_core_before.txt
  set trimmed [trim_core_hold_surplus $::env(CORE_HOLD_HEADROOM) $::env(CORE_HOLD_FLOOR)]
  report_checks -from $::core_inputs -format end -group_path_count 5 > $reports/${tag}_core_after.txt
  report_checks -from $::core_inputs -path_delay min -format end -group_path_count 5 >> $reports/${tag}_core_after.txt
}

# Slew, capacitance and fanout first, then setup by sizing and threshold
# swaps. Rebuffering stopped on nets whose stored guides reach only some of
# their pins (RSZ-0074), so setup repair keeps to the cells in place.
# The nets that this repair creates have no parasitics in the SPEF and
# are timed as bare pins (EST-0027), so it took BUFx2 for buffers that then
# drove up to 100 um of routed wire: in run rae_cluster-route-8, 188 of its
# BUFx2 cells stood on the hub's output links and 94 pins broke the slew
# limit after the reroute, the worst at 457 ps. Where ECO_STRONG_BUFFERS
# is set (the cluster), the weakest buffers are barred from it, so that
# each new buffer can drive the wire that the router gives it.
set weak_buffers {}
if {[info exists ::env(ECO_STRONG_BUFFERS)] && $::env(ECO_STRONG_BUFFERS)} {
  set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_*}]
  set_dont_use $weak_buffers
}
# The repair aims ECO_SLEW_MARGIN (%) inside the slew and capacitance
# limits, 10 by default
set slew_margin 10
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
eco_step "slew and capacitance repair" {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
if {[llength $weak_buffers] > 0} {
  unset_dont_use $weak_buffers
}
eco_step "setup repair" {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

# Hold buffers, where asked for (ECO_HOLD_MARGIN). The cluster reaches this
# stage without a repair on its global routes.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  # The platform's delay cells are barred with the rest of its *xp* cells.
  # They give hold repair about twice a buffer's delay for each cell placed,
  # which halves the cells that go into the hub's fence.
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  eco_step "hold repair" {
    repair_hold $::env(ECO_HOLD_MARGIN) 5
  }
  set_dont_use $delay_cells
  # What the repair leaves under ECO_MEND_MARGIN gets delay cells at the
  # endpoint (backend.tcl); the margin allows for the reroute, which took
  # 5.5 ps of hold from the network port's inputs in run rae_cluster-route-9
  if {[info exists ::env(ECO_MEND_MARGIN)] && $::env(ECO_MEND_MARGIN) ne ""} {
    eco_step "hold mend" {
      mend_hold $::env(ECO_MEND_MARGIN) $::env(ECO_MEND_CELL) 3.0 $::env(ECO_SETUP_MARGIN) 500
    }
  }
}

# Strong cells at the engine's output pins (ECO_PORT_DRIVERS, the pins'
# name patterns; flow/engine/corners.tcl)
if {[info exists ::env(ECO_PORT_DRIVERS)] && $::env(ECO_PORT_DRIVERS) ne ""} {
  report_checks -to [get_ports -filter "direction == output" $::env(ECO_PORT_DRIVERS)] -path_delay min -format end -group_path_count 20 \
    > $reports/${tag}_port_drivers.txt
  set count [strengthen_port_drivers $::env(ECO_PORT_DRIVERS)]
  puts "eco: $count output pins now driven by their port buffer's cell"
  report_checks -to [get_ports -filter "direction == output" $::env(ECO_PORT_DRIVERS)] -path_delay min -format end -group_path_count 20 \
    >> $reports/${tag}_port_drivers.txt
}

# The setup repair sizes cells up, and a larger input loads its driver's
# net: in the cluster's touch stage of run rae_cluster-touch-1 two hub
# output registers went to SDFHx2, and the scan and link nets that fed
# them reached 329.8 ps of slew at SS. Where ECO_SLEW_AGAIN is set, the
# slew and capacitance repair runs once more after the setup and hold
# repairs.
if {[info exists ::env(ECO_SLEW_AGAIN)] && $::env(ECO_SLEW_AGAIN)} {
  if {[llength $weak_buffers] > 0} {
    set_dont_use $weak_buffers
  }
  eco_step "slew and capacitance repair after the setup and hold repairs" {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }
  if {[llength $weak_buffers] > 0} {
    unset_dont_use $weak_buffers
  }
}

foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $now
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
set failed [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# Where the new cells find no room among the held ones, every cell may move
if {$failed} {
  puts "eco: legalization with unchanged cells held stopped: $message"
  set locked 0
  detailed_placement
}
puts "eco: $locked cells held in place, [expr {[llength [$block getInsts]] - $locked}] legalized"

if {$reroute eq "incremental"} {
  # Every net whose cells changed, moved or were added loses its wire and
  # is routed again on a fresh guide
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

  # The incremental global route stopped on congestion at the engine
  # (GRT-0116); what overflow is left goes to the detailed router
  global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $reports/${tag}_congestion.rpt
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 30 -congestion_report_file $reports/${tag}_congestion.rpt -verbose \
    -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
}

# The bypassed cells drive nothing and go; their input nets were routed
# again on guides that reach every remaining pin
remove_bypassed $trimmed

place_fill

# The detailed router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the ECO did not touch: run rae_engine-backend-8
# stopped so on a scan flop's SE pin, and the touch stage of run
# rae_cluster-route-12 on a hub flop's. A second route in the same session
# is not clean: in run rae_engine-backend-13 it stalled at 373 violations,
# among them shorts of clock nets to VSS far from the pin. The database is
# therefore written ahead of the route, and each retry runs in a session of
# its own on it (route_again.tcl), with the wires of the nets on the
# stopping pins taken off, up to three times. After that every signal wire
# is taken off and routed again, once, on a new global route.
write_db $out_dir/${eco_to}_unrouted.odb

# The router's error names the pin in the stage's log only: the Tcl error
# carries the message's number, and the touch stage of run
# rae_cluster-route-14, which looked for the name there, fell back to
# routing all 45,409 signal wires again. The net on the pin is read from
# the last such line of the log.
proc unreachable_net {log_file} {
  if {![file readable $log_file]} {
    return ""
  }
  set found ""
  set file [open $log_file]
  while {[gets $file line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
      set found [list $inst_name $pin_name]
    }
  }
  close $file
  if {$found eq ""} {
    return ""
  }
  lassign $found inst_name pin_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  puts "eco: the detailed route stopped on $inst_name/$pin_name without an access point"
  return [$net getName]
}

set routed [expr {![catch {detailed_route_range $reports/${tag}_drc.rpt} message]}]
if {$routed} {
  write_db $out_dir/$eco_to.odb
} elseif {![string match *DRT-1231* $message]} {
  error $message
}

set again_nets {}
set log_file $out_dir/logs/5_${tag}.log
for {set attempt 1} {!$routed && $attempt <= 4} {incr attempt} {
  set net_name [unreachable_net $log_file]
  if {$attempt <= 3 && $net_name ne ""} {
    lappend again_nets $net_name
    set ::env(ECO_AGAIN_FULL) 0
  } else {
    # On the guides of the incremental route the detailed route of every
    # wire stalled, at 730 violations from its eighth round to its
    # twentieth in the touch stage of run rae_cluster-route-12, while the
    # ECO's full route, on a global route of its own, ends clean
    set ::env(ECO_AGAIN_FULL) 1
    set attempt 4
  }
  set ::env(ECO_AGAIN_FROM) ${eco_to}_unrouted
  set ::env(ECO_AGAIN_TO) $eco_to
  set ::env(ECO_AGAIN_NETS) $again_nets
  set ::env(ECO_AGAIN_REPORT) $reports/${tag}_drc.rpt
  set log_file $out_dir/logs/5_${tag}_again_$attempt.log
  puts "eco: route again in a session of its own, attempt $attempt, wires off: [expr {$::env(ECO_AGAIN_FULL) ? {every signal net} : $again_nets}]"
  if {![catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/common/route_again.tcl > $log_file 2>@1} result]} {
    puts "eco: attempt $attempt routed, see $log_file"
    set routed 1
  } elseif {[catch {exec grep -c {DRT-1231} $log_file} count] || $count == 0} {
    error "eco: the route in a session of its own stopped without DRT-1231, see $log_file"
  }
}
if {!$routed} {
  error "eco: the detailed route stops on pins without an access point, see $log_file"
}
file delete $out_dir/${eco_to}_unrouted.odb
