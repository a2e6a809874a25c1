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
#        header names the run BUS_RUN, where given. The
#        table goes to BUS_TABLE (doc/bus_plan.rst) only when every figure
#        is known, and the bits to $OUT_DIR/bus_plan_bits.txt.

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

set rows {}
set used_layers {}
set detail [open $::env(OUT_DIR)/bus_plan_bits.txt w]
puts $detail [format "%-13s %-60s %9s %8s %9s %9s" link bit repeaters stations setup_ps hold_ps]
foreach link $links {
  lassign $link name direction bits

  set nets {}
  set repeaters {}
  set stations {}
  set per_bit_repeaters 0
  set per_bit_stations 0
  set setup {}
  set hold {}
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
      }
    }
    puts $detail [format "%-13s %-60s %9d %8d %9s %9s" $name [dict get $bit name] \
      $bit_repeaters $bit_stations [dict get $bit_slack setup] [dict get $bit_slack hold]]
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

  set stations [lsort -unique $stations]
  lappend rows [dict create name $name direction $direction bits [llength $bits] \
    length $total layers $layer_length repeaters [llength [lsort -unique $repeaters]] \
    per_bit $per_bit_repeaters stations [llength $stations] cycles [expr {1 + $per_bit_stations}] \
    setup [worst $setup] hold [worst $hold]]
}
close $detail
set used_layers [lsort -dictionary -unique $used_layers]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set columns [list Link Direction Bits "Wire um" {*}[lmap layer $used_layers {string cat $layer " %"}] \
  Stations Repeaters "Per bit" Cycles "Setup ps" "Hold ps"]
set table [list $columns]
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
    [dict get $row cycles] [format %.0f [dict get $row setup]] [format %.0f [dict get $row hold]]
  lappend table $cells
}

set widths {}
foreach column $columns {
  lappend widths 0
}
foreach cells $table {
  set index 0
  foreach cell $cells {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {cells widths} {
  set padded {}
  foreach cell $cells width $widths {
    lappend padded [format "%-${width}s" $cell]
  }
  return [string trimright [join $padded "  "]]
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
puts $out "1 Links"
puts $out "-------"
puts $out ""
puts $out "Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of\
  each engine, and both directions between the hub and the network port."
puts $out ""
puts $out ".. table:: Table 1. Spine links"
puts $out ""
puts $out "   $rule"
puts $out "   [table_line [lindex $table 0] $widths]"
puts $out "   $rule"
foreach cells [lrange $table 1 end] {
  puts $out "   [table_line $cells $widths]"
}
puts $out "   $rule"
puts $out ""
puts $out "2 Notes"
puts $out "-------"
puts $out ""
puts $out "The layer columns give each layer's share of the link's wire length. Nets shared between\
  links, such as the cfg fanout trees, count in each. Stations are registers between the two ends.\
  Repeaters are the buffers and inverters between the end pins or registers, as a total and as the\
  most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through\
  the receiving block's pins between the hub and the network port."
puts $out ""
puts $out "A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and\
  cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks. These are\
  [llength $fixed_pins] engine input bits ([bus_ranges $fixed_pins]) and $fixed_spine_bits bits between\
  the hub and the network port."
puts $out ""
set open_names [lmap pin $open_pins {lindex [split $pin /] end}]
puts $out "[llength $open_pins] engine output pins have no load ([bus_ranges $open_names])\
  and are not counted as bits. [llength $unread_pins] engine input bits ([bus_ranges $unread_pins]) are\
  driven by the hub but have no check in the engine's timing view, so they are not read inside\
  the engine and have no slack."
close $out
file rename -force $temporary $table_file

puts "bus_plan: [llength $rows] links written to $table_file, bits in $::env(OUT_DIR)/bus_plan_bits.txt"
foreach cells $table {
  puts [table_line $cells $widths]
}
