# ----------------------------------------------------------------------------
# place.tcl
# rae_cluster placement, repair and placed timing at SS
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $out_dir/3_pdn.odb
read_constraints

set block [ord::get_db_block]

# Repairs use LVT, as synthesis does. SLVT is left to timing repair.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# One tie cell for every few loads, placed with them
repair_tie_fanout -separation 5 -max_fanout 8 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 -max_fanout 8 TIEHIx1_ASAP7_75t_L/H

set_routing_range $::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_CEILING) \
  $::env(ROUTE_CLOCK_BOTTOM)

set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
puts "global placement [expr {[clock seconds] - $start}] s"

# Timing-driven placement keeps the buffers of its own trial repairs. They
# join no fence's group, so the placer puts them outside the fences, away
# from the loads they were made for: a scan-enable buffer for 112 hub flops
# stood in the north margin, 134 um from them, at 1,373 ps of slew. Every
# buffer, synthesis's too, is removed here, and the repair below buffers the
# nets again, with the fences' buffers in their groups.
remove_buffers
write_db $out_dir/objects/4_1_global_place.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain 36 holds the APB block's apb_pclk flops, chains 32 to 35 the spine's
# clk flops, so that no chain crosses between the clocks.
proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

stitch_scan_chains {scan_in[36]} {scan_out[36]} 5.0 [domain_flops apb_pclk]
stitch_scan_chains {scan_in[32] scan_in[33] scan_in[34] scan_in[35]} \
                   {scan_out[32] scan_out[33] scan_out[34] scan_out[35]} 5.0 [domain_flops clk]

# Each chain then takes the flops of one clock net at a time, in the order
# that the chain first meets them. In location order the chains stepped
# between the hub's free and gated clocks at almost every flop, and the
# tree put the gated ones late: 4,604 of the tree's 5,176 hold buffers
# (run make-signoff-1) stood on such shift paths, at the hub.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

proc order_chain_by_clock {in_port} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $in_port] getNet]

  # Units in chain order, a synchronizer's first stage with its follower
  set units {}
  set unit {}
  set net $in_net
  while {[set load [scan_load $net]] ne "NULL"} {
    set inst [$load getInst]
    lappend unit $inst
    if {![regexp {stage1\$} [$inst getName]]} {
      lappend units $unit
      set unit {}
    }
    set net [[$inst findITerm QN] getNet]
  }
  set gate_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match scan_out*_gate [[$iterm getInst] getName]]} {
      lappend gate_pins $iterm
    }
  }
  if {[llength $gate_pins] != 1} {
    error "scan: $in_port ends without its scan_out gate"
  }

  # Groups by the clock net of the unit's last flop, in order of first use
  set groups [dict create]
  foreach unit $units {
    set clock [[[lindex $unit end] findITerm CLK] getNet]
    dict lappend groups [$clock getName] $unit
  }
  set ordered {}
  dict for {clock members} $groups {
    foreach unit $members {
      lappend ordered {*}$unit
    }
  }

  set previous_net $in_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $previous_net
  }
  puts "scan: $in_port reordered, [llength $ordered] flops in [dict size $groups] clock groups"
}

foreach port {scan_in[32] scan_in[33] scan_in[34] scan_in[35]} {
  order_chain_by_clock $port
}

# ----------------------------------------------------------------------------
# Electrical repair and legalisation
# ----------------------------------------------------------------------------

# Port buffers stand at their pins, in the edge margins and band ends
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
place_first_repeaters $::env(LINK_FIRST_REPEATER_UM) $::env(LINK_REPEATER_CELL)
place_inbound_repeaters $::env(LINK_INBOUND_SPAN_UM) $::env(LINK_REPEATER_CELL) $::env(LINK_INBOUND_MIN_UM)
global_connect

# Repair buffers join no group. Those that land inside a fence go into its
# group, so that legalisation keeps them where they were put.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box   [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

detailed_placement
optimize_mirroring

proc rect_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

set fence_fill {}
foreach region [$block getRegions] {
  set box  [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lappend fence_fill [format "fence %-12s  %5.1f %% of %.1f um2" [$region getName] \
    [expr {100.0 * $area / [rect_area $box]}] [expr {[rect_area $box] / [$block getDbUnitsPerMicron] ** 2}]]
}

# check_placement stops on a fence when the rows under it do not start at
# the core's bottom edge. The fences have done their work once the cells
# are legal, so they are removed before the check and the checkpoint.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose

# Setup repair at SS, once the cells are legal. Its buffer removal can
# leave a long net unrepeated (a 44.6 fF net at 421 ps of slew between the
# network port and the hub, run rae_cluster-route-7), so the electrical
# repair follows it again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

write_db $out_dir/4_place.odb

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing [open $out_dir/reports/place_timing.txt w]
if {[engine_timing]} {
  puts $timing "engine view: $::env(EXTRA_LIBS)"
} else {
  puts $timing "engine view: none, the engines are black boxes and only spine paths are timed"
}
close $timing
report_worst_slack -max > $out_dir/reports/place_wns.txt
report_tns >> $out_dir/reports/place_wns.txt
report_worst_slack -min >> $out_dir/reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $out_dir/reports/place_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out_dir/reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/place_drv.txt


# ----------------------------------------------------------------------------
# Spine band use
# ----------------------------------------------------------------------------

# The band lies between the engine rows. Cells and rows are counted by
# their centre, with taps and the margins' port buffers apart.
set dbu [$block getDbUnitsPerMicron]
lassign [band_bounds] band_low band_high

proc in_band {y} {
  return [expr {$y > $::band_low && $y < $::band_high}]
}

foreach kind {band_cells band_taps margin_cells} {
  set band_area($kind)  0.0
  set band_count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![in_band $centre]} {
    set kind margin_cells
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind band_taps
  } else {
    set kind band_cells
  }
  incr band_count($kind)
  set band_area($kind) [expr {$band_area($kind) + [rect_area $box]}]
}
set band_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_band [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    set band_rows [expr {$band_rows + [rect_area $box]}]
  }
}

set area_report [open $out_dir/reports/place_area.txt w]
puts $area_report [format "spine band            %.3f .. %.3f um" [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]
puts $area_report [format "band rows             %10.1f um2" [expr {$band_rows / $dbu / $dbu}]]
puts $area_report [format "band cells            %10.1f um2  %6d cells" [expr {$band_area(band_cells) / $dbu / $dbu}] $band_count(band_cells)]
puts $area_report [format "band taps             %10.1f um2  %6d cells" [expr {$band_area(band_taps) / $dbu / $dbu}] $band_count(band_taps)]
puts $area_report [format "band utilization      %10.1f %%" [expr {100.0 * ($band_area(band_cells) + $band_area(band_taps)) / $band_rows}]]
puts $area_report [format "edge margin cells     %10.1f um2  %6d cells" [expr {$band_area(margin_cells) / $dbu / $dbu}] $band_count(margin_cells)]
puts $area_report [join $fence_fill "\n"]

# Where the hub settled, by the x of its cells
set hub_x {}
foreach inst [spine_block_cells u_hub] {
  set box [$inst getBBox]
  lappend hub_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set hub_x [lsort -real $hub_x]
set hub_count [llength $hub_x]
puts $area_report [format "hub cells x           %.1f .. %.1f um (10%% and 90%%), median %.1f um, die centre %.1f um" \
  [lindex $hub_x [expr {$hub_count / 10}]] [lindex $hub_x [expr {$hub_count * 9 / 10}]] \
  [lindex $hub_x [expr {$hub_count / 2}]] [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]]
close $area_report
