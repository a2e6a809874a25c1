# ----------------------------------------------------------------------------
# bus_plan.tcl
# Bus plan table of the cluster's spine links
# ----------------------------------------------------------------------------
#
# usage: BUS_DESIGN=build/rae_cluster/6_final.odb openroad -no_splash -exit scripts/bus_plan.tcl
#        BUS_GLOBAL_ROUTE=1 routes a placed database globally in the session,
#        with BUS_CONGESTION_ITERATIONS rip-up rounds (3), and takes the
#        parasitics from that route. Otherwise the database must be routed,
#        and its parasitics come from BUS_SPEF (the .spef beside it). The
#        header names the run BUS_RUN, where given. The link budget is
#        read from ENGINE_SDC and the latency limits from LIMITS_FILE. The
#        table goes to BUS_TABLE (doc/bus_plan.rst) only when every figure
#        is known, the bits to $OUT_DIR/bus_plan_bits.txt and the register
#        paths of every engine to $OUT_DIR/bus_plan_paths.txt.

set repository [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "bus_plan: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

setting FLOW_HOME           /opt/orfs/flow
setting PLATFORM_DIR        $::env(FLOW_HOME)/platforms/asap7
setting LIB_DIR             $repository/build/lib
setting FLOW_DIR            $repository/flow
setting OUT_DIR             $repository/build/bus
setting SDC_FILE            $repository/constraints/rae_cluster.sdc
setting EXTRA_LEFS          ""
setting EXTRA_LIBS          $repository/build/rae_engine/rae_engine_ss.lib
setting ENGINE_CLOCK_REPORT $repository/build/rae_engine/reports/final_clock.txt
setting THREADS             4

set design       [setting BUS_DESIGN $repository/build/rae_cluster/6_final.odb]
set global_route [expr {[setting BUS_GLOBAL_ROUTE 0] ne "0"}]
set table_file   [setting BUS_TABLE $repository/doc/bus_plan.rst]

foreach file [list $design $::env(SDC_FILE) {*}$::env(EXTRA_LIBS)] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

source $::env(FLOW_DIR)/cluster/setup.tcl
if {![engine_timing]} {
  fail "no rae_engine timing view in EXTRA_LIBS, so the link pins cannot be timed"
}
read_db $design
set block [ord::get_db_block]
if {[$block getName] ne "rae_cluster"} {
  fail "$design holds [$block getName], not rae_cluster"
}
if {!$global_route && ![grt::have_detailed_route $block]} {
  fail "$design has no detailed routing, and BUS_GLOBAL_ROUTE is not set"
}
set run_start [clock seconds]

# ----------------------------------------------------------------------------
# Link tracing
# ----------------------------------------------------------------------------

# Cell kinds: block, tie, register, repeater (buffer or inverter), logic
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![info exists ::cell_kinds($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set buffer 0
    if {$lib_cell ne ""} {
      set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    }
    if {[$master isBlock]} {
      set kind block
    } elseif {[string match TIE* $name]} {
      set kind tie
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {$buffer} {
      set kind repeater
    } else {
      set kind logic
    }
    set ::cell_kinds($name) $kind
  }
  return $::cell_kinds($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Spine blocks own the cells under their instance name. Repeaters and
# stations belong to no block.
proc owner {inst} {
  if {[[$inst getMaster] getName] eq "rae_engine"} {
    return engine
  }
  if {[regexp {^(u_hub|u_net_port|u_apb|u_reset_sync)[./]} [$inst getName] -> name]} {
    return $name
  }
  return top
}

# Scan stitching reuses link nets as chain connections, which are no part of the link
proc scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SI SE}}]
}

proc data_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# From a driving pin through repeaters and stations to the loads in the blocks
proc trace_forward {driver} {
  set bit [dict create nets {} repeaters {} stations {} ends {}]
  set queue [list [$driver getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict lappend bit nets $net
    foreach bterm [$net getBTerms] {
      dict lappend bit ends $bterm
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [scan_pin $load]} {
        continue
      }
      set inst [$load getInst]
      set kind [cell_kind $inst]
      if {[owner $inst] ne "top" || $kind ni {repeater register}} {
        dict lappend bit ends $load
        continue
      }
      dict lappend bit [expr {$kind eq "repeater" ? "repeaters" : "stations"}] $inst
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $bit
}

# From a load pin back through repeaters and stations to its source
proc trace_backward {load} {
  set bit [dict create nets {} repeaters {} stations {} ends {}]
  set net [$load getNet]
  while {$net ne "NULL"} {
    dict lappend bit nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        dict lappend bit ends $bterm
      }
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {[owner $inst] ne "top" || $kind ni {repeater register}} {
      dict lappend bit ends $driver
      break
    }
    if {$kind eq "repeater"} {
      dict lappend bit repeaters $inst
      set input [single_input $inst]
    } else {
      dict lappend bit stations $inst
      set input [data_pin $inst]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $bit
}

proc end_owner {end} {
  if {[string match *dbBTerm* $end]} {
    return port
  }
  set inst [$end getInst]
  if {[cell_kind $inst] eq "tie"} {
    return tie
  }
  return [owner $inst]
}

# Reserved bits and the engine index are driven by tie cells, in the blocks
# or beside the engine, through buffers at most
proc tied {driver} {
  while {[cell_kind [$driver getInst]] eq "repeater"} {
    set input [single_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
  }
  return [expr {[cell_kind [$driver getInst]] eq "tie"}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# First stage
# ----------------------------------------------------------------------------

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "[pin_name $iterm] has no pin shape"
  }
  return [list $x $y]
}

proc distance {from to} {
  lassign [pin_location $from] x_from y_from
  lassign [pin_location $to] x_to y_to
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($x_from - $x_to) + abs($y_from - $y_to)) / $dbu}]
}

# Pin to pin, from the start to the farthest cell that the start's own wire
# reaches outside the sending block. That cell is a repeater, or the far
# block's pin where the bit has none.
proc first_stage {start net sender} {
  set reach ""
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [scan_pin $load] || [owner [$load getInst]] eq $sender} {
      continue
    }
    set length [distance $start $load]
    if {$reach eq "" || $length > $reach} {
      set reach $length
    }
  }
  if {$reach eq ""} {
    fail "[pin_name $start] reaches no repeater or load outside [string map {top {the top}} $sender]"
  }
  return $reach
}

# The driving register behind the block's own buffers and inverters, or the
# gate where the bit leaves the block from logic
proc driving_register {driver} {
  set sender [owner [$driver getInst]]
  while {[cell_kind [$driver getInst]] eq "repeater" && [owner [$driver getInst]] eq $sender} {
    set input [single_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set previous [net_driver [$input getNet]]
    if {$previous eq "NULL"} {
      break
    }
    set driver $previous
  }
  return $driver
}

# ----------------------------------------------------------------------------
# Register stages
# ----------------------------------------------------------------------------

# Data pins of registers, block inputs and ports reached from a net through
# logic. Scan pins and clock gate enables end a search, and every net is
# entered once per search.
proc logic_cone {net} {
  set cone [dict create registers {} blocks {} ports {}]
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists ::cone_seen($net)] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ::cone_seen($net) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict lappend cone ports [$bterm getName]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [scan_pin $load]} {
        continue
      }
      set inst [$load getInst]
      switch [cell_kind $inst] {
        block {
          dict lappend cone blocks [pin_name $load]
        }
        register {
          if {[[$load getMTerm] getName] eq "D"} {
            dict lappend cone registers $inst
          }
        }
        tie {}
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend queue [$iterm getNet]
            }
          }
        }
      }
    }
  }
  return $cone
}

# Shortest register path from a net to each target (port:NAME, or pin:PIN
# for a block input), counted in edges. A port takes the edge of the
# register that drives it, and a block input the next edge, as it is
# registered inside the block. Returns each target's edge and registers.
proc register_stages {start_net targets max_edges} {
  array unset ::cone_seen
  set predecessor [dict create]
  set found [dict create]
  set frontier [list [list "" [list $start_net]]]
  for {set edge 0} {$edge < $max_edges && [llength $frontier]} {incr edge} {
    set next {}
    foreach entry $frontier {
      lassign $entry source nets
      foreach net $nets {
        set cone [logic_cone $net]
        foreach target [concat [lmap name [dict get $cone ports] {string cat port: $name}] \
                               [lmap name [dict get $cone blocks] {string cat pin: $name}]] {
          if {$target in $targets && ![dict exists $found $target]} {
            set stages [expr {[string match pin:* $target] ? $edge + 1 : $edge}]
            dict set found $target [dict create edges $stages source $source]
          }
        }
        foreach register [dict get $cone registers] {
          if {[dict exists $predecessor $register]} {
            continue
          }
          dict set predecessor $register $source
          set outputs {}
          foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend outputs [$iterm getNet]
            }
          }
          lappend next [list $register $outputs]
        }
      }
    }
    if {[dict size $found] == [llength $targets]} {
      break
    }
    set frontier $next
  }

  foreach target $targets {
    if {![dict exists $found $target]} {
      fail "no register path from net [string map {\\ ""} [$start_net getName]] to [string range $target [string first : $target]+1 end]\
        within $max_edges edges"
    }
    set chain {}
    set register [dict get $found $target source]
    while {$register ne ""} {
      set chain [linsert $chain 0 $register]
      set register [dict get $predecessor $register]
    }
    dict set found $target registers $chain
  }
  return $found
}

proc register_name {inst} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""]
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# A link is a list of bits. Every bit holds its nets, repeaters, stations,
# the far ends found and the pins whose paths it reports.
proc engine_bits {inst pattern width far_blocks} {
  set bits {}
  set pins 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $pattern $pin]} {
      continue
    }
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      if {[$iterm isOutputSignal]} {
        lappend ::open_pins "[$inst getName]/$pin"
        continue
      }
      fail "[$inst getName]/$pin is not connected"
    }
    if {[$iterm isOutputSignal]} {
      set bit [trace_forward $iterm]
    } else {
      set bit [trace_backward $iterm]
    }
    if {[llength [dict get $bit ends]] == 0} {
      if {[$iterm isOutputSignal]} {
        lappend ::open_pins "[$inst getName]/$pin"
        continue
      }
      fail "[$inst getName]/$pin has no driver"
    }
    foreach end [dict get $bit ends] {
      if {[end_owner $end] ni $far_blocks} {
        fail "[$inst getName]/$pin reaches [end_owner $end], not [join $far_blocks { or }]"
      }
    }
    dict set bit name  $pin
    dict set bit pins  [list [sta_pin $iterm]]
    set source [lindex [dict get $bit ends] 0]
    dict set bit fixed [expr {[$iterm isInputSignal] && ![string match *dbBTerm* $source] && [tied $source]}]
    if {[dict get $bit fixed]} {
      lappend ::fixed_pins $pin
    } elseif {[$iterm isOutputSignal]} {
      dict set bit first [first_stage $iterm [$iterm getNet] engine]
    } else {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        fail "[$inst getName]/$pin has no driving cell"
      }
      dict set bit first [distance $iterm $driver]
    }

    # An input with no check in the engine view is not read inside the engine
    dict set bit unread 0
    if {[$iterm isInputSignal] && ![dict get $bit fixed]} {
      set clock_pin [sta::find_pin "[$inst getName]/clk"]
      if {[llength [get_timing_edges -from $clock_pin -to [sta_pin $iterm]]] == 0} {
        dict set bit unread 1
        lappend ::unread_pins $pin
      }
    }
    lappend bits $bit
  }
  if {$pins != $width} {
    fail "[$inst getName] has $pins pins matching $pattern, $width expected"
  }
  return $bits
}

# Bits from one spine block to another, found from the input pins of the
# receiving block. A bit is named by the net of its driving pin.
proc spine_bits {from to} {
  set bits [dict create]
  foreach inst [spine_block_cells $to] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [scan_pin $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set bit [trace_backward $iterm]
      set driver [lindex [dict get $bit ends] 0]
      if {$driver eq "" || [end_owner $driver] ne $from} {
        continue
      }
      set key [$driver getId]
      if {![dict exists $bits $key]} {
        set name [string map {\\ ""} [[$driver getNet] getName]]
        dict set bits $key [dict create name $name nets {} repeaters {} stations {} ends {} pins {} \
          fixed [tied $driver] unread 0]
        if {[tied $driver]} {
          incr ::fixed_spine_bits
        } else {
          set start [driving_register $driver]
          if {[cell_kind [$start getInst]] ne "register"} {
            lappend ::gate_driven_bits $name
          }
          dict set bits $key first [first_stage $start [$driver getNet] $from]
        }
      }
      foreach field {nets repeaters stations} {
        dict set bits $key $field [lsort -unique [concat [dict get $bits $key $field] [dict get $bit $field]]]
      }
      dict set bits $key ends [concat [dict get $bits $key ends] [list $driver]]
      dict set bits $key pins [concat [dict get $bits $key pins] [list [sta_pin $iterm]]]
    }
  }
  return [dict values $bits]
}

set open_pins {}
set fixed_pins {}
set fixed_spine_bits 0
set gate_driven_bits {}
set unread_pins {}
set links {}
foreach entry [engine_instances] {
  lassign $entry index inst
  lappend links [list "engine $index out" "engine to hub" \
    [engine_bits $inst {^(link_out_flit|link_out_valid|link_in_credit)} 83 {u_hub}]]
  # The hub's reserved flit bits reach the engine from tie cells
  lappend links [list "engine $index in" "hub to engine" \
    [engine_bits $inst {^(link_in_flit|link_in_valid|link_out_credit)} 83 {u_hub tie}]]
  lappend links [list "engine $index cfg" "both" \
    [engine_bits $inst {^cfg_} 13 {u_apb tie}]]
}
if {[llength $links] != 24} {
  fail "[expr {[llength $links] / 3}] engines found, 8 expected"
}
lappend links [list "network out" "hub to port" [spine_bits u_hub u_net_port]]
lappend links [list "network in"  "port to hub" [spine_bits u_net_port u_hub]]

foreach link $links {
  lassign $link name direction bits
  if {[llength $bits] == 0} {
    fail "no nets found for link $name"
  }
}

# ----------------------------------------------------------------------------
# Register stages between the engines and the network port
# ----------------------------------------------------------------------------

# Every copy shares one engine view, so its link valid pins are checked once
set engines [engine_instances]
set engine_name [[lindex $engines 0 1] getName]
set clock_pin [sta::find_pin "$engine_name/clk"]
set valid_out [sta::find_pin "$engine_name/link_out_valid"]
set valid_in  [sta::find_pin "$engine_name/link_in_valid"]
if {[llength [get_timing_edges -from $clock_pin -to $valid_out]] == 0} {
  fail "link_out_valid has no arc from clk in the engine view"
}
foreach iterm [[lindex $engines 0 1] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"
      && [llength [get_timing_edges -from [sta_pin $iterm] -to $valid_out]]} {
    fail "link_out_valid depends on [[$iterm getMTerm] getName] within a cycle in the engine view"
  }
}
if {[llength [get_timing_edges -from $clock_pin -to $valid_in]] == 0} {
  fail "link_in_valid has no check in the engine view, so it is not registered at the pin"
}

foreach port {net_out_valid net_in_valid} {
  if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
    fail "no net on port $port"
  }
}

# The valid bit is followed, because the flit's data registers load only on
# the grant that the valid bit's head state has won.
set max_edges 10
set outbound_paths [dict create]
set inbound_targets {}
foreach entry $engines {
  lassign $entry index inst
  if {[[$inst findITerm link_out_valid] getNet] eq "NULL"} {
    fail "[$inst getName]/link_out_valid is not connected"
  }
  set path [register_stages [[$inst findITerm link_out_valid] getNet] {port:net_out_valid} $max_edges]
  dict set outbound_paths $index [dict get $path port:net_out_valid]
  lappend inbound_targets "pin:[$inst getName]/link_in_valid"
}
set path [register_stages [[$block findBTerm net_in_valid] getNet] $inbound_targets $max_edges]
set inbound_paths [dict create]
foreach entry $engines target $inbound_targets {
  dict set inbound_paths [lindex $entry 0] [dict get $path $target]
}

set paths_file [open $::env(OUT_DIR)/bus_plan_paths.txt w]
foreach entry $engines {
  lassign $entry index inst
  foreach direction {outbound inbound} paths [list $outbound_paths $inbound_paths] {
    set path [dict get $paths $index]
    puts $paths_file "engine $index $direction [dict get $path edges]\
      [join [lmap register [dict get $path registers] {register_name $register}] { > }]"
  }
}
close $paths_file

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The spine band overflows in the placed database, where every rip-up round
# takes up to a minute. A few rounds settle the layer assignment.
if {$global_route} {
  set_routing_range M7 0.16 M8
  global_route -allow_congestion -congestion_iterations [setting BUS_CONGESTION_ITERATIONS 3] -verbose
  set route_source "global route of this session"
} else {
  set route_source "detailed route"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The tree exists when the clock port's net, past any single input buffer,
# drives buffers only. Before the tree it meets the registers directly.
proc clock_tree_exists {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while 1 {
    set loads {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[cell_kind [$iterm getInst]] eq "repeater"} {
          incr buffers
        }
      }
    }
    if {[llength $loads] == 0 || $buffers < [llength $loads]} {
      return 0
    }
    if {[llength $loads] != 1} {
      return 1
    }
    set net [output_net [[lindex $loads 0] getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

set ::clock_tree_built [clock_tree_exists]
read_constraints
if {$global_route} {
  estimate_parasitics -global_routing
  set parasitics "parasitics from the global route"
} else {
  set spef [setting BUS_SPEF [file rootname $design].spef]
  if {![file readable $spef]} {
    fail "$spef not found, the routed database needs its extracted parasitics"
  }
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
}
if {!$::clock_tree_built} {
  append parasitics ", ideal clocks"
}

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------

set all_nets {}
foreach link $links {
  foreach bit [lindex $link 2] {
    lappend all_nets {*}[dict get $bit nets]
  }
}
set all_nets [lsort -unique $all_nets]

if {!$global_route} {
  foreach net $all_nets {
    if {[$net getWire] eq "NULL"} {
      fail "net [$net getName] has no routed wire"
    }
  }
}

# The per-layer columns come only with the per-net listing, which goes to a log
set length_file $::env(OUT_DIR)/bus_plan_lengths.csv
file delete $length_file
grt::create_wl_report_file $length_file 1
utl::redirectFileBegin $::env(OUT_DIR)/bus_plan_lengths.log
foreach net $all_nets {
  grt::report_net_wire_length $net $global_route [expr {!$global_route}] 1 $length_file
}
utl::redirectFileEnd

# Columns: tool, net, total, pins, vias, then one length per layer
set lengths [open $length_file]
set header [regexp -all -inline {\S+} [gets $lengths]]
while {[gets $lengths line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set net_lengths([lindex $fields 1]) {}
  foreach column [lrange $header 5 end] value [lrange $fields 5 end] {
    if {[regexp {^(M\d+)_wl$} $column -> layer] && $value > 0} {
      dict set net_lengths([lindex $fields 1]) $layer $value
    }
  }
}
close $lengths

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc worst {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc most_edges {paths} {
  return [tcl::mathfunc::max {*}[lmap {index path} $paths {dict get $path edges}]]
}

set rows {}
set used_layers {}
set detail [open $::env(OUT_DIR)/bus_plan_bits.txt w]
puts $detail [format "%-13s %-60s %9s %8s %8s %9s %9s" link bit repeaters stations first_um setup_ps hold_ps]
foreach link $links {
  lassign $link name direction bits

  set nets {}
  set repeaters {}
  set stations {}
  set per_bit_repeaters 0
  set per_bit_stations 0
  set setup {}
  set hold {}
  set first {}
  array unset bit_slacks
  foreach bit $bits {
    lappend nets {*}[dict get $bit nets]
    lappend repeaters {*}[dict get $bit repeaters]
    lappend stations {*}[dict get $bit stations]
    set bit_repeaters [llength [lsort -unique [dict get $bit repeaters]]]
    set bit_stations  [llength [lsort -unique [dict get $bit stations]]]
    set per_bit_repeaters [expr {max($per_bit_repeaters, $bit_repeaters)}]
    set per_bit_stations  [expr {max($per_bit_stations, $bit_stations)}]

    # Every bit that is neither tied nor unread must lie on timed paths
    set bit_slack {setup {} hold {}}
    if {[dict get $bit fixed]} {
      set bit_slack {setup tied hold tied}
    } elseif {[dict get $bit unread]} {
      set bit_slack {setup unread hold unread}
    } else {
      foreach pin [dict get $bit pins] {
        if {$pin eq "" || $pin eq "NULL"} {
          fail "link $name: no timing pin for bit [dict get $bit name]"
        }
        foreach property {slack_max slack_min} list {setup hold} {
          set slack [get_property $pin $property]
          if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "link $name: no timed path through [get_full_name $pin] ($property $slack)"
          }
          lappend $list $slack
          dict lappend bit_slack $list $slack
        }
      }
      foreach check {setup hold} {
        dict set bit_slack $check [format %.0f [worst [dict get $bit_slack $check]]]
        lappend bit_slacks($check) [list [dict get $bit_slack $check] [dict get $bit name]]
      }
    }
    set bit_first tied
    if {[dict exists $bit first]} {
      lappend first [dict get $bit first]
      set bit_first [format %.1f [dict get $bit first]]
    }
    puts $detail [format "%-13s %-60s %9d %8d %8s %9s %9s" $name [dict get $bit name] \
      $bit_repeaters $bit_stations $bit_first [dict get $bit_slack setup] [dict get $bit_slack hold]]
  }
  if {[llength $first] == 0} {
    fail "link $name: no first stage measured on any bit"
  }
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    fail "link $name: no timed path through any bit"
  }

  # Layer use over every net of the link, shared nets once
  set layer_length [dict create]
  set total 0.0
  foreach net [lsort -unique $nets] {
    set net_name [$net getName]
    if {![info exists net_lengths($net_name)]} {
      fail "link $name: no wire length for net $net_name"
    }
    dict for {layer value} $net_lengths($net_name) {
      if {![dict exists $layer_length $layer]} {
        dict set layer_length $layer 0.0
      }
      dict set layer_length $layer [expr {[dict get $layer_length $layer] + $value}]
      set total [expr {$total + $value}]
      lappend used_layers $layer
    }
  }
  if {$total <= 0} {
    fail "link $name: no routed wire length"
  }

  # Engine rows take their own engine's path, the network rows the longest
  # over the engines, and the cfg bundles carry no flits
  if {[regexp {^engine (\d+) out$} $name -> index]} {
    set path_cycles [dict get $outbound_paths $index edges]
  } elseif {[regexp {^engine (\d+) in$} $name -> index]} {
    set path_cycles [dict get $inbound_paths $index edges]
  } elseif {$name eq "network out"} {
    set path_cycles [most_edges $outbound_paths]
  } elseif {$name eq "network in"} {
    set path_cycles [most_edges $inbound_paths]
  } else {
    set path_cycles n/a
  }

  set stations [lsort -unique $stations]
  lappend rows [dict create name $name direction $direction bits [llength $bits] \
    length $total layers $layer_length repeaters [llength [lsort -unique $repeaters]] \
    per_bit $per_bit_repeaters stations [llength $stations] cycles [expr {1 + $per_bit_stations}] \
    first_worst [tcl::mathfunc::max {*}$first] first_median [median $first] path_cycles $path_cycles \
    setup [worst $setup] hold [worst $hold] setup_bit [lindex [lsort -integer -index 0 $bit_slacks(setup)] 0 1] \
    hold_bit [lindex [lsort -integer -index 0 $bit_slacks(hold)] 0 1]]
}
close $detail
set used_layers [lsort -dictionary -unique $used_layers]

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

# Link budget of the engine's own constraints
set engine_sdc [setting ENGINE_SDC $repository/constraints/rae_engine.sdc]
if {![file readable $engine_sdc]} {
  fail "$engine_sdc not found"
}
set sdc_file [open $engine_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {\nset_output_delay\s+\S+\s+-max\s+([0-9.]+)\s+[^\n]*\$link_outputs} $sdc_text -> output_budget]
    || ![regexp {\nset_input_delay\s+\S+\s+-max\s+([0-9.]+)\s+\$link_inputs} $sdc_text -> input_budget]
    || ![regexp {\nset_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> uncertainty]} {
  fail "no link budget or setup uncertainty found in $engine_sdc"
}
set period [get_property [get_clocks clk] period]
set outside [expr {max($output_budget, $input_budget)}]
set inside  [expr {$period - $outside - $uncertainty}]

# Latency limits of the cluster
set limits_file [setting LIMITS_FILE $repository/signoff/rae_cluster.limits.toml]
if {![file readable $limits_file]} {
  fail "$limits_file not found"
}
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
foreach direction {outbound inbound} {
  if {![regexp "figure\\s*=\\s*\"bench_${direction}_latency_cycles\"\\s*\\nmax\\s*=\\s*(\\d+)" \
        $limits_text -> limit($direction)]} {
    fail "no limit on bench_${direction}_latency_cycles in $limits_file"
  }
}

# Layer use over every link net once
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set all_length 0.0
array set all_layers {}
foreach net $all_nets {
  dict for {layer value} $net_lengths([$net getName]) {
    if {![info exists all_layers($layer)]} {
      set all_layers($layer) 0.0
    }
    set all_layers($layer) [expr {$all_layers($layer) + $value}]
    set all_length [expr {$all_length + $value}]
  }
}
proc layer_share {layers} {
  set sum 0.0
  foreach layer $layers {
    if {[info exists ::all_layers($layer)]} {
      set sum [expr {$sum + $::all_layers($layer)}]
    }
  }
  return [format %.0f [expr {100.0 * $sum / $::all_length}]]
}
set vertical_layers {}
foreach layer [array names all_layers] {
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    lappend vertical_layers $layer
  }
}
foreach layer {M2 M4 M6} {
  set layer_width($layer) [expr {round(1000.0 * [[$tech findLayer $layer] getWidth] / $dbu)}]
}

# Path counts over the engines
set outbound_edges [lsort -integer -unique [lmap {index path} $outbound_paths {dict get $path edges}]]
set inbound_edges  [lsort -integer -unique [lmap {index path} $inbound_paths {dict get $path edges}]]

proc spare_text {count limit} {
  set spare [expr {$limit - $count}]
  if {$spare < 0} {
    return "is [expr {-$spare}] over the limit"
  } elseif {$spare == 0} {
    return "has none to spare"
  }
  return "has $spare [expr {$spare == 1 ? "edge" : "edges"}] to spare"
}

# Worst slack by group of rows, with the row and bit
proc worst_row {rows check pattern} {
  set chosen ""
  foreach row $rows {
    if {[regexp $pattern [dict get $row name]]
        && ($chosen eq "" || [dict get $row $check] < [dict get $chosen $check])} {
      set chosen $row
    }
  }
  if {$chosen eq ""} {
    fail "no link matches $pattern"
  }
  return $chosen
}

proc slack_text {row check} {
  return "[format %.0f [expr {abs([dict get $row $check])}]] ps ([dict get $row name],\
    bit [dict get $row ${check}_bit])"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc first_text {row} {
  return "[format %.0f [dict get $row first_worst]]/[format %.0f [dict get $row first_median]]"
}

set columns [list Link Direction Bits "Wire um" {*}[lmap layer $used_layers {string cat $layer " %"}] \
  Stations Repeaters "Per bit" "First um" "Link cycles" "Path cycles" "Setup ps" "Hold ps"]
set links_table [list $columns]
foreach row $rows {
  set cells [list [dict get $row name] [dict get $row direction] [dict get $row bits] \
    [format %.0f [dict get $row length]]]
  foreach layer $used_layers {
    set share 0.0
    if {[dict exists $row layers $layer]} {
      set share [expr {100.0 * [dict get $row layers $layer] / [dict get $row length]}]
    }
    lappend cells [format %.0f $share]
  }
  lappend cells [dict get $row stations] [dict get $row repeaters] [dict get $row per_bit] \
    [first_text $row] [dict get $row cycles] [dict get $row path_cycles] \
    [format %.0f [dict get $row setup]] [format %.0f [dict get $row hold]]
  lappend links_table $cells
}

# Registers of the first engine's paths, edge by edge
lassign [lindex $engines 0] shown_index shown_engine
set shown_name [string map {\\ ""} [$shown_engine getName]]
set stages_table [list {Path Edge Register}]
set outbound [dict get $outbound_paths $shown_index]
set inbound  [dict get $inbound_paths $shown_index]
lappend stages_table [list outbound 0 "$shown_name, link_out register"]
set edge 0
foreach register [dict get $outbound registers] {
  lappend stages_table [list outbound [incr edge] [register_name $register]]
}
lappend stages_table [list inbound 0 "router, driving net_in_valid"]
set edge 0
foreach register [dict get $inbound registers] {
  lappend stages_table [list inbound [incr edge] [register_name $register]]
}
lappend stages_table [list inbound [incr edge] "$shown_name, link_in register"]

proc table_lines {table} {
  set widths [lmap cell [lindex $table 0] {string length $cell}]
  foreach cells $table {
    set index 0
    foreach cell $cells {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
  set lines {}
  foreach cells $table {
    set padded {}
    foreach cell $cells width $widths {
      lappend padded [format "%-${width}s" $cell]
    }
    lappend lines "   [string trimright [join $padded {  }]]"
  }
  return [list $rule [lindex $lines 0] $rule {*}[lrange $lines 1 end] $rule]
}

set commit [exec git -C $::repository rev-parse --short HEAD]
if {[exec git -C $::repository status --porcelain --untracked-files=no] ne ""} {
  append commit " with uncommitted changes"
}
set design_name $design
if {[string first $repository/ $design] == 0} {
  set design_name [string range $design [string length $repository/] end]
}

# Bus bits as ranges, link_in_flit[64] to [67] as link_in_flit[67:64]
proc bus_ranges {names} {
  set buses [dict create]
  foreach name [lsort -unique $names] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set ranges {}
  dict for {base indices} $buses {
    if {[llength $indices] == 0} {
      lappend ranges $base
      continue
    }
    set indices [lsort -integer -decreasing $indices]
    set high [lindex $indices 0]
    set low  $high
    foreach index [lrange $indices 1 end] {
      if {$index == $low - 1} {
        set low $index
        continue
      }
      lappend ranges [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
      set high $index
      set low  $index
    }
    lappend ranges [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
  }
  return [join $ranges ", "]
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

set temporary $table_file.tmp
set out [open $temporary w]
puts $out "Spine bus plan"
puts $out "=============="
puts $out ""
set run_time   [clock format $run_start -format {%Y-%m-%d %H:%M}]
set saved_time [clock format [file mtime $design] -format {%Y-%m-%d %H:%M}]
set run_name [setting BUS_RUN ""]
set run_note [expr {$run_name eq "" ? "" : " of run $run_name"}]
puts $out [join [list "Written by scripts/bus_plan.tcl on $run_time from $design_name$run_note (saved $saved_time)," \
  "with the $route_source, $parasitics, at commit $commit."]]
puts $out ""

# Plan
set layout_name [expr {$run_name eq "" ? "this layout" : "the layout of run $run_name"}]
puts $out "1 Plan"
puts $out "------"
puts $out ""
set budget_text [expr {$output_budget == $input_budget ? "[format %.0f $outside] ps" :
  "[format %.0f $input_budget] ps on inputs and [format %.0f $output_budget] ps on outputs"}]
puts $out "Each link between an engine and the hub is a single cycle of [format %.0f $period] ps. The engine's\
  constraints give every link_* port $budget_text outside the engine, for the spine's wire to or from\
  a hub register, and leave [format %.0f $inside] ps inside for the engine's pin register and output\
  buffer after the [format %.0f $uncertainty] ps setup uncertainty. The links run east and west along\
  the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider\
  than M2 ($layer_width(M4) and $layer_width(M6) nm against $layer_width(M2) nm), while M5 carries the\
  engine pins and M7 is kept for the routes that cross the engines. In $layout_name\
  [layer_share {M4 M6}]% of the links' [format %.1f [expr {$all_length / 1000.0}]] mm of wire is on M4\
  and M6, [layer_share M2]% on M2 and [layer_share $vertical_layers]% on the vertical layers."
puts $out ""

set same_text [expr {[llength $outbound_edges] == 1 && [llength $inbound_edges] == 1 ?
  "the same for every engine" : "depending on the engine"}]
set limit_text [expr {$limit(outbound) == $limit(inbound) ? "a limit of $limit(outbound) each way" :
  "limits of $limit(outbound) outbound and $limit(inbound) inbound"}]
set outbound_most [lindex $outbound_edges end]
set inbound_most  [lindex $inbound_edges end]
set paragraph "No link has a station. In the netlist a flit takes [join $outbound_edges { to }] edges from an\
  engine's link_out register to net_out and [join $inbound_edges { to }] from net_in to an engine's\
  link_in register, $same_text, against $limit_text. A station adds an edge to its path and two to\
  its credit loop. The outbound path [spare_text $outbound_most $limit(outbound)], and the inbound\
  path [spare_text $inbound_most $limit(inbound)]."
set engine_setup [worst_row $rows setup {^engine \d+ (out|in)$}]
if {[dict get $engine_setup setup] >= 0} {
  append paragraph " No station is needed, because the repeated wire of every engine link meets setup at SS\
    within its cycle, the worst by [slack_text $engine_setup setup]."
} else {
  append paragraph " The repeated wire of [dict get $engine_setup name] misses setup at SS by\
    [slack_text $engine_setup setup]."
}
foreach row $rows {
  if {[regexp {^engine \d+ (out|in)$} [dict get $row name]] || [dict get $row setup] >= 0} {
    continue
  }
  append paragraph " The [dict get $row name] link misses setup at SS by\
    [format %.0f [expr {-[dict get $row setup]}]] ps (bit [dict get $row setup_bit])"
  set full [expr {[string match *out [dict get $row name]] ? $outbound_most >= $limit(outbound) :
    $inbound_most >= $limit(inbound)}]
  if {$full} {
    append paragraph ", and a station there would break the limit, so the path must close within its cycle"
  }
  append paragraph "."
}
set network_setup [worst_row $rows setup {^network}]
if {[dict get $network_setup setup] >= 0} {
  append paragraph " The links between the hub and the network port meet setup, the worst by\
    [slack_text $network_setup setup]."
}
set hold_row [worst_row $rows hold {.}]
if {[dict get $hold_row hold] >= 0} {
  append paragraph " Hold is met on every link at SS, the least margin [slack_text $hold_row hold]."
} else {
  append paragraph " The worst hold slack at SS is -[slack_text $hold_row hold]."
}
puts $out $paragraph
puts $out ""

# Links
puts $out "2 Links"
puts $out "-------"
puts $out ""
puts $out "Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of\
  each engine, and both directions between the hub and the network port."
puts $out ""
puts $out ".. table:: Table 1. Spine links"
puts $out ""
puts $out [join [table_lines $links_table] \n]
puts $out ""

# Register stages
puts $out "3 Register stages"
puts $out "-----------------"
puts $out ""
puts $out "Table 2 lists the registers that $shown_name's paths to and from the network port pass, as\
  found in the netlist, one per edge. Names are those of the final netlist."
puts $out ""
puts $out ".. table:: Table 2. Register stages of $shown_name"
puts $out ""
puts $out [join [table_lines $stages_table] \n]
puts $out ""

# Notes
puts $out "4 Notes"
puts $out "-------"
puts $out ""
puts $out "The layer columns give each layer's share of the link's wire length. Nets shared between\
  links, such as the cfg fanout trees, count in each. Stations are registers between the two ends.\
  Repeaters are the buffers and inverters between the end pins or registers, as a total and as the\
  most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through\
  the receiving block's pins between the hub and the network port."
puts $out ""
set gate_note ""
if {[llength $gate_driven_bits]} {
  set gate_note " The [llength $gate_driven_bits] bits that leave their block from a gate instead\
    ([bus_ranges $gate_driven_bits]) are measured from the gate's output pin."
}
puts $out "First um gives the worst and the median over the link's bits of the distance, pin to pin in x\
  plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin\
  of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the\
  network port the distance starts at the driving register's output pin.$gate_note"
puts $out ""
puts $out "Link cycles is one more than the stations on a bit. Path cycles counts the edges of the\
  Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row\
  counts from the edge that loads the engine's link_out register to the edge that loads net_out, and\
  an in row from the edge at which the router drives net_in to the edge that loads the engine's\
  link_in register. The network rows give the most over the eight engines, and the cfg bundles\
  carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load\
  only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs\
  or clock gate enables, and takes the engine's link valid pins as registered, as its timing view\
  shows."
puts $out ""
puts $out "A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and\
  cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These\
  are [llength $fixed_pins] engine input bits ([bus_ranges $fixed_pins]) and $fixed_spine_bits bits\
  between the hub and the network port."
puts $out ""
set open_names [lmap pin $open_pins {lindex [split $pin /] end}]
puts $out "[llength $open_pins] engine output pins have no load ([bus_ranges $open_names])\
  and are not counted as bits. [llength $unread_pins] engine input bits ([bus_ranges $unread_pins]) are\
  driven by the hub but have no check in the engine's timing view, so they are not read inside\
  the engine and have no slack."
close $out
file rename -force $temporary $table_file

puts "bus_plan: [llength $rows] links written to $table_file, bits in $::env(OUT_DIR)/bus_plan_bits.txt,\
  register paths in $::env(OUT_DIR)/bus_plan_paths.txt"
puts [join [table_lines $links_table] \n]
puts [join [table_lines $stages_table] \n]
