# ----------------------------------------------------------------------------
# backend.tcl
# Session setup of the routing and final stages
# ----------------------------------------------------------------------------

# The cluster reads the engine's view at each corner, the engine its SRAMs
if {$::env(LEVEL) eq "rae_cluster"} {
  set cluster_corners 1
  source $::env(FLOW_DIR)/cluster/setup.tcl
  setup_cluster_corners
} else {
  source $::env(FLOW_DIR)/engine/corners.tcl
  setup_corners
}

proc open_stage {database} {
  read_db $::out_dir/$database
  set_cell_choice
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_routing_range $::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_CEILING) \
    $::env(ROUTE_CLOCK_BOTTOM)
  if {$::env(LEVEL) eq "rae_cluster" && [info exists ::env(LINK_M2_ADJUSTMENT)]} {
    plan_link_layers $::env(LINK_M2_ADJUSTMENT) $::env(LINK_M3_ADJUSTMENT)
  }
}

# The kit has one set of extraction rules. It is read once for each corner,
# or the fast corner's hold is timed without it.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

# Hold repair stops at its buffer budget with an error. The endpoints left
# are counted in the log and stay for the next stage's repair.
# At the engine, the core inputs keep their setup headroom (corners.tcl).
proc repair_hold {margin buffer_percent} {
  set repair [list repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent]
  if {$::env(LEVEL) eq "rae_engine"} {
    set repair [list with_core_hold_headroom $repair]
  }
  if {[catch $repair message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at its budget of $buffer_percent % buffers: $message"
  }
}

# ----------------------------------------------------------------------------
# Hold mend
# ----------------------------------------------------------------------------

# The hold repair can stop short of its margin (RSZ-0064): the cluster's
# ECO left u_net_port.in_flit_q at -10.7 ps at FF in run
# rae_cluster-route-9, and sign-off read -16.1 ps there after the reroute.
# Each endpoint still under the margin gets a delay cell in front of its
# pin, where the pin's setup slack can take the cell's delay at SS
# (setup_per_hold times the hold that it still needs), up to four cells
# an endpoint, one round at a time. The cells are made by odb (insert_buffer
# stops with a segmentation fault in its name maker on this design) and
# stand at the pin until the legalization that follows.
proc mend_hold {margin cell setup_per_hold setup_margin limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "mend_hold: no cell $cell"
  }
  set made 0
  set serial 0
  set left {}
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
                 -slack_max $margin]
    # The paths are read before any edit, which stales them
    set ends {}
    foreach path $paths {
      lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set left {}
    set placed 0
    foreach end $ends {
      lassign $end name slack
      set need  [expr {$margin - $slack}]
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_per_hold * $need + $setup_margin} {
        lappend left [format "%s hold %.1f setup %.1f" $name $slack $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        lappend left [format "%s hold %.1f (no instance pin)" $name $slack]
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend left [format "%s hold %.1f (no net)" $name $slack]
        continue
      }
      # A net held from buffer removal (the link repeaters' inputs, whose
      # scan hops also end here: run rae_cluster-route-10 stopped on
      # ODB-0372) is released for the edit and held again after it
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      # A later round (the cluster's touch stage) finds the names of the
      # ECO's mend cells taken: dbInst_create then returns NULL, which
      # stopped the touch stage's mend in run rae_cluster-route-12
      while {[$block findInst hold_mend_$serial] ne "NULL" || [$block findNet hold_mend_net_$serial] ne "NULL"} {
        incr serial
      }
      set inst [odb::dbInst_create $block $master hold_mend_$serial]
      set output [odb::dbNet_create $block hold_mend_net_$serial]
      incr serial
      # The cell goes to the endpoint's pin. At the instance's origin, the
      # four cells that mended engine core inputs in the ECO of run
      # rae_cluster-route-14 stood 74 to 219 um from their pins, at the
      # engines' corners: hold_mend_146 drove 29 fF into engine 3's
      # core_cmd_data[86] at 673 ps of slew, and setup missed by 340.7 ps
      # at SS.
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      $iterm disconnect
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $iterm connect $output
      $net setDoNotTouch $held
      incr made
      incr placed
    }
    puts "hold mend round $round: [llength $ends] endpoints under $margin ps, $placed delay cells placed"
    if {$placed == 0} {
      break
    }
  }
  foreach line $left {
    puts "hold mend left: $line"
  }
  puts "hold mend: $made delay cells, [llength $left] endpoints left under $margin ps"
  return $made
}
