# ----------------------------------------------------------------------------
# setup.tcl
# rae_cluster session setup and design queries
# ----------------------------------------------------------------------------

# Back-end stages set ::cluster_corners and read SS, TT and FF through
# setup_cluster_corners instead.
if {![info exists ::cluster_corners]} {
  source [file dirname [info script]]/../common/setup.tcl
}

# The engine view is read when the engine flow has written one. Until then
# the engine is a black box and only the spine's own paths are timed.
proc engine_timing {} {
  return [expr {[llength [get_lib_cells -quiet */rae_engine]] > 0}]
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_cell_choice
  set_wire_rc -clock -layer M5
  model_engine_latency
}

# ----------------------------------------------------------------------------
# Engine clock latency
# ----------------------------------------------------------------------------

# Mean clock arrival at the engine's flops at SS, behind its clk pin, with
# the pin driven by the trunk's column tap, from the engine's final clock
# report
proc engine_clock_latency {} {
  set file_name $::env(ENGINE_CLOCK_REPORT)
  set report [open $file_name]
  set latency ""
  while {[gets $report line] >= 0} {
    if {[regexp {^ss\s+flops_at_tap\s+\d+\s+\S+\s+(\S+)} $line -> mean]} {
      set latency $mean
    }
  }
  close $report
  if {![string is double -strict $latency]} {
    error "no SS flop latency at the tap's drive in $file_name"
  }
  return $latency
}

# Before the tree, the spine's registers take the engine's internal latency
# as ideal latency and the engine pins none, as the tree will build it.
proc model_engine_latency {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return
  }
  set_clock_latency [engine_clock_latency] [get_clocks clk]
  foreach entry [engine_instances] {
    set_clock_latency 0 [engine_clock_pin [lindex $entry 1]]
  }
}

proc engine_clock_pin {inst} {
  return [sta::find_pin "[$inst getName]/clk"]
}

# Sessions at SS, TT and FF, with the engine view of each corner
proc setup_cluster_corners {} {
  uplevel #0 {source $::env(FLOW_DIR)/engine/corners.tcl}
  setup_corners
  read_liberty -corner tt $::env(ENGINE_VIEW_TT)
  read_liberty -corner ff $::env(ENGINE_VIEW_FF)

  # The cluster's detailed route stops after DRT_END_ITER rounds. Past its
  # 16th round the last 54 violations at the hub took 2 to 3 minutes a round
  # on one thread without falling (run rae_cluster-route-4).
  if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    proc ::detailed_route_range {drc_report} {
      set top $::env(MAX_ROUTING_LAYER)
      set_routing_layers -signal M2-$top -clock $::env(ROUTE_CLOCK_BOTTOM)-$top
      detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITER) -verbose 1
    }
  }
}

# ----------------------------------------------------------------------------
# Design objects
# ----------------------------------------------------------------------------

# Engines are found by master, with the index taken from g_engine[e]
proc engine_instances {} {
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rae_engine"} {
      regexp {g_engine\\?\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend engines [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $engines]
}

# Flattened names keep the spine instance as a prefix (u_hub.* or u_hub/*)
proc spine_block_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "${prefix}.*" $name] || [string match "${prefix}/*" $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Arrival at the engine pins and at the spine's registers by corner, and
# the spine's registers against the engine pins plus the engine's latency
proc report_cluster_clock {file_name engine_pins register_pins} {
  set target [engine_clock_latency]
  sta::worst_slack_cmd max
  set file [open $file_name w]
  puts $file [format "%-6s %-10s %6s %8s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps spread_ps]
  foreach corner {ss tt ff} {
    foreach group {engines registers} pins [list $engine_pins $register_pins] {
      set mean [arrival_row $file $corner $group 10 [lmap pin $pins {clock_arrivals $pin}]]
      if {$mean eq ""} {
        close $file
        error "no clock arrival at $corner on the $group"
      }
      dict set means $corner $group $mean
    }
  }
  set ss_offset [expr {[dict get $means ss registers] - [dict get $means ss engines] - $target}]
  puts $file [format "registers trail the engine pins by %.1f ps at SS, %+.1f ps off the engine's %.1f ps" \
    [expr {[dict get $means ss registers] - [dict get $means ss engines]}] $ss_offset $target]
  close $file
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner >> $file_name
  }
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# Clock buffer on a new net from a driver net, placed at (x, y) in dbu
proc add_clock_buffer {name master input_net x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}


# Net at the end of the delay chain of one kind (regs or engines) that
# hangs from the trunk's centre, and the pins that it feeds
proc chain_end {kind} {
  set net [[ord::get_db_block] findNet clknet_trunk_centre]
  if {$net eq "NULL"} {
    error "no clock trunk centre net"
  }
  while {1} {
    set next ""
    foreach iterm [input_pins $net] {
      if {[string match clkbuf_delay_${kind}_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc chain_loads {kind} {
  set loads {}
  foreach iterm [input_pins [chain_end $kind]] {
    set name [[$iterm getInst] getName]
    set branch [string match clkbuf_branch_* $name]
    if {[string match clkbuf_delay_* $name] || ($kind eq "regs") == $branch} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Delay buffers are added and removed next to the centre, so that each one
# drives the next and the step is one small cell's delay. Each chain's first
# buffer is a strong one at its loads, since the engines' chain drives the
# H-tree's branch legs.
proc first_in_chain {kind} {
  foreach iterm [input_pins [[ord::get_db_block] findNet clknet_trunk_centre]] {
    if {[string match clkbuf_delay_${kind}_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc grow_chain {kind} {
  set block  [ord::get_db_block]
  set centre [$block findNet clknet_trunk_centre]
  set index 0
  while {[$block findInst clkbuf_delay_${kind}_$index] ne "NULL"} {
    incr index
  }
  set first [first_in_chain $kind]
  if {$first eq ""} {
    set loads [chain_loads $kind]
    set master $::env(CTS_ROOT_BUFFER)
    lassign [centre_of $loads] x y
  } else {
    set loads [list [$first findITerm A]]
    set master $::env(CTS_DELAY_BUFFER)
    lassign [[net_driver $centre] getLocation] x y
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [add_clock_buffer clkbuf_delay_${kind}_$index $master $centre $x $y]
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Takes a clock buffer out and joins its loads to its input net. The name
# is the cluster's own: the engine's bypass_buffer (corners.tcl), sourced
# after this file, leaves the cell in place with its output open until the
# engine's ECO removes it, and the cluster's clock trim under that name left
# 45 open buffer outputs that stopped the detailed route of run
# rae_cluster-route-13 (DRT-0222).
proc bypass_clock_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads  [input_pins $output]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

proc shrink_chain {kind} {
  bypass_clock_buffer [first_in_chain $kind]
}

proc chain_length {kind} {
  set length 0
  set net [chain_end $kind]
  while {$net ne [[ord::get_db_block] findNet clknet_trunk_centre]} {
    incr length
    set net [[[net_driver $net] findITerm A] getNet]
  }
  return $length
}

# Mean clock arrival at SS over a list of pins, in ps
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals ss]} {
      set total [expr {$total + [dict get $arrivals ss]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at SS on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc engine_clock_pins {} {
  return [lmap entry [engine_instances] {engine_clock_pin [lindex $entry 1]}]
}

proc spine_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match g_engine* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The spine's registers are to trail the engine pins by the engine's own
# latency. Each chain starts with a strong buffer and grows by small ones.
proc balance_clock {tolerance estimate {bias 0.0}} {
  set target [expr {[engine_clock_latency] + $bias}]
  set engine_pins   [engine_clock_pins]
  set register_pins [spine_register_pins]
  set undo ""
  for {set step 0} {$step < 40} {incr step} {
    eval $estimate
    set engine_arrival   [mean_arrival $engine_pins]
    set register_arrival [mean_arrival $register_pins]
    set offset [expr {$register_arrival - $engine_arrival - $target}]
    puts [format "balance step %2d: engines %.1f ps, registers %.1f ps, offset %+.1f ps, chains %d and %d" \
      $step $engine_arrival $register_arrival $offset [chain_length regs] [chain_length engines]]
    if {abs($offset) <= $tolerance} {
      return $offset
    }

    # One delay buffer can be a larger step than the tolerance. Once the
    # offset changes sign, the better of the last two states is kept.
    if {$undo ne "" && $offset * $last_offset < 0} {
      if {abs($last_offset) < abs($offset)} {
        eval $undo
        set offset $last_offset
      }
      puts [format "balance kept at offset %+.1f ps, one delay buffer apart" $offset]
      return $offset
    }
    set last_offset $offset
    # A late spine first loses delay buffers of its own, so that the
    # insertion falls rather than the engines' rising to it
    if {$offset < 0} {
      if {[chain_length engines] > 0} {
        shrink_chain engines
        set undo {grow_chain engines}
      } else {
        grow_chain regs
        set undo {shrink_chain regs}
      }
    } elseif {[chain_length regs] > 0} {
      shrink_chain regs
      set undo {grow_chain regs}
    } else {
      grow_chain engines
      set undo {shrink_chain engines}
    }
  }
  error [format "the spine's registers stay %+.1f ps off the engine's latency" $offset]
}

# ----------------------------------------------------------------------------
# Subtree delays
# ----------------------------------------------------------------------------

# Delay buffers in front of one clock input pin, added one at a time until
# the pins behind it arrive no earlier than a target less a tolerance. Of
# the last two states the one nearer the target is kept. The target is a
# script, evaluated after each estimate.
proc delay_subtree {name load estimate measure_pins target tolerance} {
  set block [ord::get_db_block]
  set count 0
  set last_offset ""
  for {set step 0} {$step < 40} {incr step} {
    eval $estimate
    set arrival [mean_arrival $measure_pins]
    set goal    [eval $target]
    set offset  [expr {$arrival - $goal}]
    puts [format "%s step %2d: %.1f ps against %.1f ps, offset %+.1f ps, %d delay buffers" \
      $name $step $arrival $goal $offset $count]
    if {$offset >= -$tolerance} {
      if {$last_offset ne "" && abs($last_offset) < abs($offset)} {
        incr count -1
        set buffer [$block findInst clkbuf_${name}_$count]
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $load disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $load connect $input
        puts [format "%s kept at offset %+.1f ps, %d delay buffers" $name $last_offset $count]
        return $last_offset
      }
      return $offset
    }
    set net [$load getNet]
    lassign [$load getAvgXY] found x y
    $load disconnect
    set output [add_clock_buffer clkbuf_${name}_$count $::env(CTS_DELAY_BUFFER) $net $x $y]
    $load connect $output
    incr count
    set last_offset $offset
  }
  error [format "%s stays %+.1f ps early" $name $offset]
}

# Delay buffers in front of an end block's register tree (clkbuf_NAME_regs),
# added or removed one at a time on a routed database until the pins behind
# it arrive within a tolerance of a target, a script evaluated after each
# step. New buffers stand at the tree's root and continue the numbering of
# delay_subtree; the one next to the root goes first. Of the last two
# states the one nearer the target is kept.
proc chain_buffers {name} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clkbuf_${name}_$index] ne "NULL"} {
    incr index
  }
  return $index
}

proc remove_subtree_buffer {name} {
  bypass_clock_buffer [[ord::get_db_block] findInst clkbuf_${name}_[expr {[chain_buffers $name] - 1}]]
}

proc add_subtree_buffer {name} {
  set load [[[ord::get_db_block] findInst clkbuf_${name}_regs] findITerm A]
  set net  [$load getNet]
  lassign [$load getAvgXY] found x y
  $load disconnect
  set output [add_clock_buffer clkbuf_${name}_[chain_buffers $name] $::env(CTS_DELAY_BUFFER) $net $x $y]
  $load connect $output
}

proc trim_subtree {name measure_pins target tolerance} {
  set last_offset ""
  for {set step 0} {$step < 20} {incr step} {
    set arrival [mean_arrival $measure_pins]
    set goal    [eval $target]
    set offset  [expr {$arrival - $goal}]
    puts [format "%s trim %2d: %.1f ps against %.1f ps, offset %+.1f ps, %d delay buffers" \
      $name $step $arrival $goal $offset [chain_buffers $name]]
    if {abs($offset) <= $tolerance} {
      return $offset
    }
    if {$last_offset ne "" && $offset * $last_offset < 0} {
      if {abs($last_offset) < abs($offset)} {
        eval $undo
        set offset $last_offset
      }
      puts [format "%s kept at offset %+.1f ps, one delay buffer apart" $name $offset]
      return $offset
    }
    if {$offset < 0} {
      add_subtree_buffer $name
      set undo [list remove_subtree_buffer $name]
    } elseif {[chain_buffers $name] > 0} {
      remove_subtree_buffer $name
      set undo [list add_subtree_buffer $name]
    } else {
      puts [format "%s stays %+.1f ps late with no delay buffer left" $name $offset]
      return $offset
    }
    set last_offset $offset
  }
  error [format "%s stays %+.1f ps off its target" $name $offset]
}

# The clock balance again on the routed database's extracted parasitics.
# The tree stage times every clock wire as the trunk's M6, while the leaf
# wires route on M4 and M5: on the extracted layout of run
# rae_cluster-route-7 the hub's registers came 47 ps later than the tree
# stage's estimate, 35 ps past the engine's own latency, and the network
# port's registers, balanced to them at the tree stage, 77 ps ahead of
# them. The spine is balanced to the engines again, then each end block to
# the spine. Nets that the steps touch keep no parasitics until the
# reroute, which is right for the buffers beside each other at a chain.
proc trim_cluster_clock {tolerance bias} {
  set west_sinks [sinks_below [[[ord::get_db_block] findInst clkbuf_west_regs] findITerm A]]
  set east_sinks [sinks_below [[[ord::get_db_block] findInst clkbuf_east_regs] findITerm A]]
  set end_names [lmap pin [concat $west_sinks $east_sinks] {get_full_name $pin}]
  set ::trim_spine_sinks {}
  foreach pin [spine_register_pins] {
    if {[get_full_name $pin] ni $end_names} {
      lappend ::trim_spine_sinks $pin
    }
  }
  if {[info exists ::env(ECO_GATE_TRIM)] && $::env(ECO_GATE_TRIM)} {
    trim_gates $::trim_spine_sinks
  }
  balance_clock $tolerance {} $bias
  trim_subtree west $west_sinks {mean_arrival $::trim_spine_sinks} $tolerance
  trim_subtree east $east_sinks {mean_arrival $::trim_spine_sinks} $tolerance
}

# The hub's clock gates again on the extracted parasitics. The tree stage
# balances the gates on its estimate, and on the routed layout of run
# make-signoff-7 their registers' means spread from 561 to 618 ps at SS
# (gates' own registers within 5 ps): the gates that the estimate had
# given delay buffers came out latest, 29 to 45 ps past the 573 ps mean
# of the ungated registers, and left the spine 66.8 ps of skew. Each gate
# whose registers' mean lies more than half a delay buffer from the
# ungated registers' mean loses or gains the buffers in front of its clock
# pin that bring it nearest. A gate without a chain cannot come earlier.
# The chain of a gate is the run of clkbuf_gate<index>_<n> buffers in
# front of its clock pin (grow_gate_chain); a gate without one takes a new
# index. Returns the index and the chain's length.
proc gate_chain {gate} {
  set index ""
  set count 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {![regexp {^clkbuf_gate(\d+)_\d+$} [$driver getName] -> found]} break
    if {$index ne "" && $found ne $index} break
    set index $found
    incr count
    set net [[$driver findITerm A] getNet]
  }
  if {$count == 0} {
    return ""
  }
  return [list $index $count]
}

# A chain buffer more at the gate's clock pin, under the next free name
proc add_gate_buffer {gate index} {
  set n 0
  while {[[ord::get_db_block] findInst clkbuf_gate${index}_$n] ne "NULL"} {
    incr n
  }
  grow_gate_chain $gate $index $n
}

# A gate's clock pin moves in front of the tree builder's delay buffer that
# drives it; the buffer goes where the gate was its only load. Returns 1
# where the gate moved.
proc advance_gate {gate} {
  set pin    [$gate findITerm CLK]
  set driver [net_driver [$pin getNet]]
  if {![string match delaybuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  if {[llength [input_pins [$pin getNet]]] == 1} {
    bypass_clock_buffer $driver
  } else {
    set input [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $input
  }
  return 1
}

proc trim_gates {spine_sinks} {
  set block  [ord::get_db_block]
  set groups [gate_groups $spine_sinks]
  set gated  [dict create]
  dict for {name pins} $groups {
    foreach pin $pins {
      dict set gated [get_full_name $pin] 1
    }
  }
  set ungated {}
  foreach pin $spine_sinks {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend ungated $pin
    }
  }
  if {[llength $ungated] == 0} {
    error "trim_gates: no ungated register in the spine"
  }
  set names [lsort [dict keys $groups]]
  set next_index 0
  foreach name $names {
    set chain [gate_chain [$block findInst $name]]
    if {$chain ne ""} {
      set next_index [expr {max($next_index, [lindex $chain 0] + 1)}]
    }
  }
  set step 15.0
  set last_means ""
  for {set round 0} {$round < 4} {incr round} {
    set target [mean_arrival $ungated]
    set means [dict create]
    foreach name $names {
      dict set means $name [mean_arrival [dict get $groups $name]]
    }
    # The delay of one buffer, from the gates that changed in the last round
    if {$last_means ne ""} {
      set gain 0.0
      set moved 0
      dict for {name delta} $changes {
        set sign  [expr {$delta > 0 ? 1 : -1}]
        set gain  [expr {$gain + $sign * ([dict get $means $name] - [dict get $last_means $name])}]
        incr moved [expr {abs($delta)}]
      }
      if {$moved > 0 && $gain / $moved > 2.0} {
        set step [expr {$gain / $moved}]
      }
    }
    set values [lsort -real [dict values $means]]
    puts [format "gate trim round %d: %d gates, %.1f to %.1f ps, ungated registers %.1f ps, %.1f ps a buffer" \
      $round [llength $names] [lindex $values 0] [lindex $values end] $target $step]
    set last_means $means
    set changes [dict create]
    foreach name $names {
      set gate   [$block findInst $name]
      set offset [expr {[dict get $means $name] - $target}]
      set delta  [expr {-round($offset / $step)}]
      set chain  [gate_chain $gate]
      if {$chain eq ""} {
        lassign [list $next_index 0] index count
      } else {
        lassign $chain index count
      }
      # A late gate without a chain of its own can still skip the tree
      # builder's delay buffer in front of it (delaybuf_*), one a round: in
      # run rae_cluster-route-14 the latest gate, hub output 0's, had no
      # chain and its registers ended the spine at 589.4 ps at SS
      if {$count == 0 && $delta < 0} {
        if {[advance_gate $gate]} {
          dict set changes $name -1
        }
        continue
      }
      set delta [expr {max($delta, -$count)}]
      if {$delta == 0} continue
      if {$chain eq ""} {
        incr next_index
      }
      for {set i 0} {$i < $delta} {incr i} {
        add_gate_buffer $gate $index
      }
      for {set i 0} {$i < -$delta} {incr i} {
        bypass_clock_buffer [net_driver [[$gate findITerm CLK] getNet]]
      }
      dict set changes $name $delta
    }
    if {[dict size $changes] == 0} {
      break
    }
    puts "gate trim round $round: [dict size $changes] gates changed"
  }
}

# Sink pins below a clock input pin, through the tree's buffers, as timing
# pins
proc sinks_below {iterm} {
  set sinks {}
  set queue [list $iterm]
  while {[llength $queue] > 0} {
    set pin   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst  [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend queue {*}[input_pins $net]
      }
    } else {
      lappend sinks [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------

# Registers below each clock gate, through the tree's buffers, as a dict
# from the gate's name to timing pins; only pins in the given list count
proc gate_groups {sinks} {
  set wanted [dict create]
  foreach pin $sinks {
    dict set wanted [get_full_name $pin] 1
  }
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [concat {*}[lmap iterm [input_pins $net] {sinks_below $iterm}]] {
      if {[dict exists $wanted [get_full_name $pin]]} {
        dict lappend groups [$inst getName] $pin
      }
    }
  }
  return $groups
}

# One delay buffer more or less in front of a clock gate's clock pin. The
# buffers are named clkbuf_gate<index>_<n>, the last one at the pin.
proc grow_gate_chain {gate index count} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  $clock_pin disconnect
  $clock_pin connect [add_clock_buffer clkbuf_gate${index}_$count $::env(CTS_DELAY_BUFFER) $net $x $y]
}

proc shrink_gate_chain {gate index count} {
  set block  [ord::get_db_block]
  set buffer [$block findInst clkbuf_gate${index}_[expr {$count - 1}]]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $clock_pin connect $input
}

# Each clock gate whose registers arrive earlier than the given percentile
# of the gates' mean arrivals at SS before the balance, less a tolerance, gets delay buffers at
# its clock pin; a gate that then overshoots loses them again. A few rounds,
# each with one estimate; the delay of one buffer is measured as it goes.
proc balance_gates {sinks estimate percentile tolerance} {
  set groups [gate_groups $sinks]
  set block [ord::get_db_block]
  set names [lsort [dict keys $groups]]
  set counts [dict create]
  foreach name $names {
    dict set counts $name 0
  }
  set step 15.0
  set last_means ""
  for {set round 0} {$round < 6} {incr round} {
    eval $estimate
    set means [dict create]
    foreach name $names {
      dict set means $name [mean_arrival [dict get $groups $name]]
    }
    set values [lsort -real [dict values $means]]

    # The target is taken once: the delay buffers load the tree's leaves,
    # which makes every gate later, and a target taken again each round
    # followed them up by 40 ps in five rounds.
    if {$round == 0} {
      set target [lindex $values [expr {int(floor($percentile * ([llength $values] - 1)))}]]
    }

    # The delay of one buffer, from the gates that changed in the last round
    if {$last_means ne ""} {
      set gain 0.0
      set added 0
      foreach name $names {
        set delta [expr {[dict get $counts $name] - [dict get $last_counts $name]}]
        if {$delta != 0} {
          set gain  [expr {$gain + [dict get $means $name] - [dict get $last_means $name]}]
          incr added $delta
        }
      }
      if {$added != 0 && $gain / $added > 2.0} {
        set step [expr {$gain / $added}]
      }
    }
    puts [format "gate balance round %d: %d gates, %.1f to %.1f ps, target %.1f ps, %d delay buffers, %.1f ps each" \
      $round [llength $names] [lindex $values 0] [lindex $values end] $target \
      [tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[dict values $counts]]] $step]

    set last_means  $means
    set last_counts $counts
    set changed 0
    foreach name $names {
      set offset [expr {[dict get $means $name] - $target}]
      set count  [dict get $counts $name]
      set gate   [$block findInst $name]
      set index  [lsearch -exact $names $name]
      if {$offset < -$tolerance} {
        set add [expr {max(1, round(-$offset / $step))}]
        for {set i 0} {$i < $add} {incr i} {
          grow_gate_chain $gate $index $count
          incr count
        }
      } elseif {$offset > $tolerance && $count > 0} {
        set remove [expr {min($count, max(1, round($offset / $step)))}]
        for {set i 0} {$i < $remove} {incr i} {
          shrink_gate_chain $gate $index $count
          incr count -1
        }
      } else {
        continue
      }
      dict set counts $name $count
      set changed 1
    }
    if {!$changed} {
      return
    }
  }
  eval $estimate
}

# ----------------------------------------------------------------------------
# Link layers
# ----------------------------------------------------------------------------

# The band between the engine rows, in database units: from the top of the
# mirrored south row to the bottom of the north row
proc band_bounds {} {
  set band_low  0
  set band_high [[[ord::get_db_block] getDieArea] yMax]
  foreach entry [engine_instances] {
    set box [[lindex $entry 1] getBBox]
    if {[[lindex $entry 1] getOrient] eq "MX"} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
  return [list $band_low $band_high]
}

# The long links run through the band between the end blocks and the hub,
# where the cells are repeaters and clock buffers. Left to itself the
# global router took 80% of their wire to M2, at 46 ohm/um against 20 on
# M4, so M2 and M3 keep only part of their capacity there.
proc plan_link_layers {m2_adjustment m3_adjustment} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [band_bounds] band_low band_high

  # Each block's extent along the band, from its own cells
  foreach prefix {u_apb u_hub u_net_port} {
    set low  ""
    set high ""
    foreach inst [spine_block_cells $prefix] {
      set box [$inst getBBox]
      if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
      if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    set extent($prefix) [list $low $high]
    set ::link_extent($prefix) $extent($prefix)
  }

  # The band's stretches between the blocks and from the last block to the
  # die's east edge, where the network port's pins are
  set margin [expr {5 * $dbu}]
  set edges {}
  foreach prefix [lsort -command {apply {{a b} {
      expr {[lindex $::link_extent($a) 0] < [lindex $::link_extent($b) 0] ? -1 : 1}}}} {u_apb u_hub u_net_port}] {
    lappend edges {*}$extent($prefix)
  }
  set gaps [concat [lrange $edges 1 end] [[$block getDieArea] xMax]]
  foreach {x_low x_high} $gaps {
    if {$x_high - $x_low < 4 * $margin} {
      continue
    }
    set box [list [expr {($x_low + $margin) / double($dbu)}] [expr {$band_low / double($dbu)}] \
                  [expr {($x_high - $margin) / double($dbu)}] [expr {$band_high / double($dbu)}]]
    set_global_routing_region_adjustment $box -layer M2 -adjustment $m2_adjustment
    set_global_routing_region_adjustment $box -layer M3 -adjustment $m3_adjustment
    lassign $box x0 y0 x1 y1
    puts [format "links: M2 at %.2f and M3 at %.2f over x %.1f .. %.1f um, y %.1f .. %.1f um" \
      $m2_adjustment $m3_adjustment $x0 $x1 $y0 $y1]
  }
}

# ----------------------------------------------------------------------------
# First repeaters at the engine pins
# ----------------------------------------------------------------------------

# The engine's output budget assumes about 50 um of wire to the first
# repeater. Where the placed net's farthest load lies beyond that, a
# repeater goes in beside the pin, 2 um into the band, and its input net
# is kept from later buffer removal.
proc place_first_repeaters {limit_um master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set count 0
  foreach entry [engine_instances] {
    set engine [lindex $entry 1]
    set step   [expr {([$engine getOrient] eq "MX" ? 2 : -2) * $dbu}]
    foreach iterm [$engine getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isOutputSignal] || ![regexp {^(link_out_|link_in_credit|cfg_stale_drop)} $name]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] found x_load y_load
        set far [expr {max($far, abs($x_load - $x) + abs($y_load - $y))}]
      }
      if {$far <= $limit} {
        continue
      }
      # insert_buffer stops with a segmentation fault in its name maker
      # here, so the repeater is made by odb
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] link_repeater_$count]
      set output [odb::dbNet_create $block link_repeater_net_$count]
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          $load disconnect
          $load connect $output
        }
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {int($x)}] [expr {int($y + $step)}]
      $buffer setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "links: $count first repeaters placed within $limit_um um of the engine pins"
}

# ----------------------------------------------------------------------------
# Repeaters on the inbound links
# ----------------------------------------------------------------------------

# The hub's output registers drive the engines' link_in and link_out_credit
# pins across the band, up to 320 um away for the far columns, and the
# placement estimate saw no slew to repair there. On the routed cluster of
# run rae_cluster-route-9, 40 of the 53 slew misses were such register
# outputs (439 ps against 320), left by the ECO's repair when its full
# reroute lengthened other bits than the ones it buffered. Each inbound net
# whose engine pin lies more than span_um from its driver gets repeaters
# evenly along the straight line between them, at most span_um apart; the
# driver keeps its other loads, such as the next scan flop. A net shorter
# than the span but at least min_um long gets one repeater at its middle:
# in run rae_cluster-route-10, 79 inbound nets of 74 to 116 um without a
# repeater, driven by the hub's SDFHx1 output registers, stood over 200 ps
# at SS by the flow's extraction after the ECO's reroute, the worst at
# 345 ps (334 ps in sign-off, hub_out_flit[445], 82 um).
proc place_inbound_repeaters {span_um master {min_um 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set span  [expr {$span_um * $dbu}]
  set count 0
  set nets  0
  foreach entry [engine_instances] {
    set engine [lindex $entry 1]
    foreach iterm [$engine getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![regexp {^(link_in_|link_out_credit)} $name]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x_pin y_pin
      lassign [$driver getAvgXY] found x_drv y_drv
      set distance [expr {abs($x_pin - $x_drv) + abs($y_pin - $y_drv)}]
      set stages [expr {int(ceil(double($distance) / $span)) - 1}]
      if {$stages < 1 && $min_um > 0 && $distance >= $min_um * $dbu} {
        set stages 1
      }
      if {$stages < 1} {
        continue
      }
      # The engine pin leaves the driver's net for the chain's last net
      $iterm disconnect
      set input $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] inbound_repeater_$count]
        set output [odb::dbNet_create $block inbound_repeater_net_$count]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($x_drv + $fraction * ($x_pin - $x_drv))}] \
                            [expr {int($y_drv + $fraction * ($y_pin - $y_drv))}]
        $buffer setPlacementStatus PLACED
        $input setDoNotTouch 1
        set input $output
        incr count
      }
      $iterm connect $input
      $input setDoNotTouch 1
      incr nets
    }
  }
  puts "links: $count inbound repeaters on $nets nets, at most $span_um um apart, one on nets from $min_um um"
}
