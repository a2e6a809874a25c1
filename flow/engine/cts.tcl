# ----------------------------------------------------------------------------
# cts.tcl
# Engine clock tree, SRAM clock branches and timing repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/engine/corners.tcl
setup_corners

read_db $out_dir/4_place.odb
set_cell_choice
read_sdc $::env(SDC_FILE)

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire is 51 ohm/um, about three times what the tree
# sees on M5, where its trunks are routed.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAM clock pins come off the register tree, so that the builder
# neither balances the macros against the flops nor puts them on a macro
# tree of its own. They get their own branch after the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The builder's obstruction handling kept the last tree level away from the
# west column, whose leaves then trailed by 45 ps of wire, so it is off.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -no_obstruction_aware

# ----------------------------------------------------------------------------
# Tree buffers displaced by the macros
# ----------------------------------------------------------------------------

# Without obstruction handling, a branch point that falls on a macro is
# legalised to the macro's nearest edge, which can be the side away from
# its loads. In run make-signoff-3, clkbuf_3_7_0_clk stood 50 um west of
# its four loads, across the banks, and its routed net (320 um against 76
# on its twin) left 500 flops 40 ps late. A tree buffer that stands more
# than CTS_DISPLACED_UM from the centre of its loads moves to the nearest
# point outside every macro's halo to that centre.
proc outside_macros {x y boxes} {
  set candidates [list [list $x $y]]
  for {set round 0} {$round < 3} {incr round} {
    set next {}
    foreach point $candidates {
      lassign $point px py
      set inside ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} {
        lappend next $point
        continue
      }
      lassign $inside x0 y0 x1 y1
      lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
    }
    set candidates $next
  }
  set best ""
  foreach point $candidates {
    lassign $point px py
    set free 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        set free 0
      }
    }
    if {!$free} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

proc relocate_displaced_clock_buffers {limit_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  # Macro outlines with their halo and a micron for the buffer itself
  set margin [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_sram* [$driver getName]]} continue
    lassign [centre_of $loads] cx cy
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
    if {$distance <= $limit_um} continue
    lassign [outside_macros $cx $cy $boxes] nx ny
    if {$nx eq ""} {
      puts "cts: no place outside the macros for [$driver getName]"
      continue
    }
    set nx [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $nx))}]
    set ny [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, $ny))}]
    puts [format "cts: %s moved from (%.1f %.1f) to (%.1f %.1f), %.1f um from its %d loads' centre" \
      [$driver getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}] $distance [llength $loads]]
    $driver setLocation [expr {round($nx)}] [expr {round($ny)}]
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "cts: $moved tree buffers moved towards their loads"
  if {$moved > 0} {
    detailed_placement
  }
}
relocate_displaced_clock_buffers $::env(CTS_DISPLACED_UM)

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------

# Each SRAM clock pin loads 25 fF, as much as 40 flops, so every SRAM gets a
# buffer of its own beside its pins.
proc add_clock_buffer {name master input_net loads x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $::block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}


# Clock pins by SRAM instance
set srams [dict create]
foreach iterm $sram_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}

# The banks are clocked a little early, from the root buffer's output
# through a buffer of their own and a delay chain, so that the atomic loop
# from rd_out gets some of the time that the bank inputs have to spare.
set root_buffer [[lindex [$clock_net getITerms] 0] getInst]
set root_net    [[$root_buffer findITerm Y] getNet]
set bank_pins {}
dict for {name pins} $srams {
  if {[string match *u_bank* $name]} {
    lappend bank_pins {*}$pins
  }
}
lassign [centre_of $bank_pins] x y
set bank_net [add_clock_buffer clkbuf_sram_banks $::env(CTS_ROOT_BUFFER) $root_net {} $x [expr {$y - 10 * $dbu}]]

# The tables get a buffer of their own from the root too. Hung on a net of
# the register tree instead, they loaded it and left the 451 registers
# below it up to 50 ps late after the route (run rae_engine-backend-5).
set table_pins {}
dict for {name pins} $srams {
  if {[string match *u_table* $name]} {
    lappend table_pins {*}$pins
  }
}
lassign [centre_of $table_pins] x y
set table_net [add_clock_buffer clkbuf_sram_tables $::env(CTS_ROOT_BUFFER) $root_net {} $x [expr {$y - 10 * $dbu}]]

# One buffer beside the clock pins of each SRAM, 4 um off its edge
dict for {name pins} $srams {
  set inst [[lindex $pins 0] getInst]
  set box  [$inst getBBox]
  lassign [centre_of $pins] x y
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 4 * $dbu}]
  }
  set input [expr {[string match *u_bank* $name] ? $bank_net : $table_net}]
  set short [regsub -all {[^A-Za-z0-9]+} [regsub {^.*(u_bank\d|u_table\d).*$} $name {\1}] _]
  add_clock_buffer clkbuf_sram_[string range $short 2 end] $::env(CTS_SRAM_BUFFER) $input $pins $x $y
}
puts "cts: banks from [$root_net getName], tables from [$table_net getName]"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock balance
# ----------------------------------------------------------------------------

proc mean_ss_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals ss]} {
      error "cts: no clock arrival at SS on [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrivals ss]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc sram_clock_pins {pattern} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]] && [string match $pattern [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set flop_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
  }
}
set flop_mean  [mean_ss_arrival $flop_pins]
set bank_pins  [sram_clock_pins *u_bank*]
set table_pins [sram_clock_pins *u_table*]

# Each group's buffer takes delay buffers ahead of it while its pins stay
# at or before the group's target: the tables go to the flops' mean, the
# banks lead it by SRAM_BANK_LEAD.
proc delay_to_target {group pins target} {
  set block  [ord::get_db_block]
  set buffer [$block findInst clkbuf_sram_$group]
  set delays 0
  while {1} {
    estimate_parasitics -placement
    set mean [mean_ss_arrival $pins]
    puts [format "cts: %s at %.1f ps after %d delay buffers, target %.1f ps" $group $mean $delays $target]
    if {$mean > $target} {
      if {$delays > 0} {
        # One buffer too many: the last one comes out again
        set last   [$block findInst clkbuf_sram_${group}_delay_[expr {$delays - 1}]]
        set input  [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        incr delays -1
        estimate_parasitics -placement
      }
      break
    }
    if {$delays >= 8} {
      break
    }
    set input [$buffer findITerm A]
    set feed  [$input getNet]
    $input disconnect
    lassign [$buffer getLocation] x y
    add_clock_buffer clkbuf_sram_${group}_delay_$delays $::env(CTS_DELAY_BUFFER) $feed [list $input] \
      $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}]
    incr delays
  }
  puts [format "cts: %s at %.1f ps with %d delay buffers" $group [mean_ss_arrival $pins] $delays]
}

delay_to_target tables $table_pins $flop_mean
delay_to_target banks  $bank_pins  [expr {$flop_mean - $::env(SRAM_BANK_LEAD)}]

report_clock_figures $out_dir/reports/cts_clock_before_repair.txt

# Hold is repaired with margin, since flat timing with the cluster read
# 4 to 6 ps worse than the engine alone.
repair_timing -setup -setup_margin 0 -max_passes 10
with_core_hold_headroom {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
}
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_figures $out_dir/reports/cts_clock.txt
report_corner_timing $out_dir/reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/cts_electrical.txt

write_db $out_dir/5_cts.odb
