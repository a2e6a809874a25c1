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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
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
