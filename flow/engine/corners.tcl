# ----------------------------------------------------------------------------
# corners.tcl
# Timing views of the kit corners
# ----------------------------------------------------------------------------

# Standard cells of the three flavours and the SRAM views at one kit corner
# (SS, TT or FF). The SRAM views are typical only and serve every corner.
proc read_corner_libraries {kit_corner args} {
  set lib_dir  $::env(LIB_DIR)
  set platform $::env(PLATFORM_DIR)
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_[format $group $vt $kit_corner].lib
    }
    read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  read_liberty {*}$args $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$args $platform/lib/NLDM/fakeregfile_64x64.lib
}

# Session at SS, TT and FF: SS for setup, FF for hold, TT for the clock
# figures. The shared setup reads SS without a corner, which a session with
# several corners refuses, so its reads are sent to corner ss.
proc setup_corners {} {
  define_corners ss tt ff
  rename ::read_liberty ::read_liberty_any
  proc ::read_liberty {args} {
    ::read_liberty_any -corner ss {*}$args
  }
  uplevel #0 {source $::env(FLOW_DIR)/common/setup.tcl}
  rename ::read_liberty ""
  rename ::read_liberty_any ::read_liberty
  read_corner_libraries TT -corner tt
  read_corner_libraries FF -corner ff
}

# ----------------------------------------------------------------------------
# Reports by corner
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, in ps, as a dict by corner
proc clock_arrivals {pin} {
  set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set arrivals $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrivals
}

# One row of a clock report: the count, least, mean, most and spread of
# the arrivals (dicts from clock_arrivals) at one corner. Returns the
# mean, or "" where none of them has that corner.
proc arrival_row {file corner label width arrivals} {
  set values {}
  foreach arrival $arrivals {
    if {[dict exists $arrival $corner]} {
      lappend values [dict get $arrival $corner]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  set min  [tcl::mathfunc::min {*}$values]
  set max  [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $file [format "%-6s %-${width}s %6d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $values] \
    $min $mean $max [expr {$max - $min}]]
  return $mean
}

# Clock arrival at the flops, the banks and the tables, and the tree's skew
proc report_clock_figures {file_name} {
  sta::worst_slack_cmd max
  set groups [dict create flops {} banks {} tables {}]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set arrivals [clock_arrivals $pin]
    switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
      fakeram_*     { dict lappend groups banks $arrivals }
      fakeregfile_* { dict lappend groups tables $arrivals }
      default       { dict lappend groups flops $arrivals }
    }
  }
  set file [open $file_name w]
  puts $file [format "%-6s %-7s %6s %8s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps spread_ps]
  foreach corner {ss tt ff} {
    dict for {group sinks} $groups {
      arrival_row $file $corner $group 7 $sinks
    }
  }
  close $file
  foreach corner {ss tt ff} {
    report_clock_skew -setup -scenes $corner >> $file_name
    report_clock_skew -hold -scenes $corner >> $file_name
  }
}

# The flops' clock arrival with the clk port driven by another cell,
# appended to a clock report as the group flops_at_tap
proc report_flops_as_driven {file_name driver} {
  set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
  sta::worst_slack_cmd max
  set flops {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops [clock_arrivals $pin]
    }
  }
  set file [open $file_name a]
  puts $file "Flops with the clk port driven by $driver"
  foreach corner {ss tt ff} {
    if {[arrival_row $file $corner flops_at_tap 7 $flops] eq ""} {
      close $file
      error "no clock arrival at $corner on the flops"
    }
  }
  close $file
}

# Setup at SS and FF, hold at FF and SS, with the worst paths
proc report_corner_timing {file_name} {
  set file [open $file_name w]
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-3s setup wns %8.1f  tns %10.1f  hold wns %8.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  close $file
  report_checks -corner ss -path_delay max -group_path_count 5 -format end >> $file_name
  report_checks -corner ff -path_delay min -group_path_count 5 -format end >> $file_name
  report_checks -corner ss -path_delay max -fields {slew cap fanout} -digits 1 >> $file_name
  report_checks -corner ff -path_delay min -fields {slew cap fanout} -digits 1 >> $file_name
}

# Fill and decap in every row, in each threshold flavour, since the placer
# matches each gap's implant
proc place_fill {} {
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Setup headroom at the core inputs during hold repair
# ----------------------------------------------------------------------------

# In the cluster, a core input reaches the engine pin through the cluster's
# port buffer, from the cluster's reference register, late, to the engine
# pin's clock, early, with no common path credited: about 72 ps of the
# engine's own setup slack at its core inputs are lost between the levels
# (18 ps buffer and wire, 40 ps of derates on the clock paths, 14 ps of
# offset after the clock trim; rae_engine-backend-8). The hold repair put
# the delay that the -40 ps hold budget asks for on the shared input nets,
# where it took that slack: on the final database of run
# rae_engine-backend-7, core_cmd_valid met its budget by 14.6 ps at SS, and
# by 126.7 ps with its two hold buffers ahead of the input buffer and the
# one after it taken out.
# So the engine's hold repairs run with the core inputs' setup budget
# raised by CORE_HOLD_HEADROOM (ps), and only where the setup paths keep
# that headroom does hold delay go in; the budget is set back after. Setup
# repair and sign-off keep the budget of the constraints.
proc with_core_hold_headroom {script} {
  set headroom 0
  if {[info exists ::env(CORE_HOLD_HEADROOM)] && $::env(CORE_HOLD_HEADROOM) ne ""} {
    set headroom $::env(CORE_HOLD_HEADROOM)
  }
  if {$headroom > 0} {
    if {![info exists ::core_input_budget] || ![info exists ::core_inputs] || ![info exists ::outside]} {
      error "CORE_HOLD_HEADROOM is set, but the constraints set no core_input_budget, core_inputs or outside"
    }
    set_input_delay {*}$::outside -max [expr {$::core_input_budget + $headroom}] $::core_inputs
    puts "hold repair with the core inputs' setup budget at [expr {$::core_input_budget + $headroom}] ps"
  }
  set failed [catch {uplevel 1 $script} message options]
  if {$headroom > 0} {
    set_input_delay {*}$::outside -max $::core_input_budget $::core_inputs
  }
  if {$failed} {
    return -options $options $message
  }
}

# The tree stage's hold repair times the core inputs on placement
# estimates, which read their setup 100 ps better than the routed layout
# (+119.2 ps at the tree stage against +14.6 ps on the final database of run
# rae_engine-backend-7), so its hold buffers still take the headroom: on
# run rae_engine-backend-9's routed engine, core_cmd_valid reached
# beat_storage[1][76] through a hold buffer after its write-enable gate and
# one at the flop's D pin, which its data bit shares. After routing, on
# extracted parasitics, every hold buffer on a setup path from a core input
# with less slack than the headroom is bypassed, ahead of the hold repair
# with the headroom, which then puts the delay where setup can take it: the
# loads of each bypassed buffer move to its input net, inside the global
# router's incremental session (remove_buffers there stopped the router's
# update with GRT-0703, run rae_engine-backend-9). Returns the bypassed
# cells, left unconnected until remove_bypassed takes them out after the
# session.
proc bypass_core_hold_buffers {headroom} {
  set block [ord::get_db_block]
  # The paths are read before any edit, which stales them
  set paths [find_timing_paths -from $::core_inputs -path_delay max -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $headroom]
  set names [dict create]
  foreach path $paths {
    foreach name [path_hold_buffers $path] {
      dict set names $name 1
    }
  }
  set bypassed {}
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {[bypass_buffer $inst]} {
      lappend bypassed $inst
    }
  }
  puts "core inputs: [llength $bypassed] hold buffers bypassed on [llength $paths] setup paths under $headroom ps"
  return $bypassed
}

# The hold buffers (hold*, BUF*) along a timing path, from its start
proc path_hold_buffers {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match hold* $name] && [string match BUF* [get_property $cell ref_name]]} {
      lappend names $name
    }
  }
  return $names
}

# Hold repair puts its buffers between an output's port buffer and the pin,
# so that a weak hold buffer drives the cluster's wire: in the flat session
# of run rae_cluster-route-14 with run rae_engine-backend-12's engine, an RVT
# BUFx2 behind the LVT port buffer made link_out_flit of engines 0, 3 and 7
# up to 45.6 ps late at SS. Where single-load buffers stand between the port
# buffer and an output pin that matches one of the patterns, the port
# buffer's cell and the pin driver's cell trade places, so that the strong
# cell drives the pin. Returns the number of outputs changed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc strengthen_port_drivers {patterns} {
  set block [ord::get_db_block]
  set changed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set wanted 1
      }
    }
    set net [$bterm getNet]
    if {!$wanted || $net eq "NULL"} continue

    # Buffers from the pin back to the port buffer
    set inst [net_driver $net]
    set chain {}
    while {$inst ne "NULL" && ![string match output* [$inst getName]]} {
      if {![string match {[BH][UB]*} [[$inst getMaster] getName]]} {
        set inst NULL
        break
      }
      lappend chain $inst
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] > 0} {
        set inst NULL
        break
      }
      set inst [net_driver $input]
    }
    if {$inst eq "NULL" || [llength $chain] == 0} continue

    set last [lindex $chain 0]
    set port_master [$inst getMaster]
    set last_master [$last getMaster]
    $inst swapMaster $last_master
    $last swapMaster $port_master
    puts "port driver: $port [$last getName] now [$port_master getName], [$inst getName] now [$last_master getName], [llength $chain] buffers behind the port buffer"
    incr changed
  }
  return $changed
}

# A buffer's loads move to its input net, and its input is left open.
# Returns 0, with nothing changed, where the buffer drives a port or has
# an open pin.
proc bypass_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  return 1
}

proc remove_bypassed {bypassed} {
  foreach inst $bypassed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# What hold delay the repairs leave on a core input beyond its need is
# setup delay that the cluster cannot take back: on run
# rae_engine-backend-9's final database, core_ls_valid reached its worst
# register through five hold buffers (186 ps at SS) and still held by 29.8
# ps at FF, with 58.5 ps of setup slack against the 75 ps of headroom that
# the cluster needs there. On the extracted layout, before the ECO's
# repairs, each hold buffer on a setup path from a core input with less
# slack than the headroom, worst path first and from the pin inwards, is
# bypassed where the hold through it at FF, less the buffer's own delay
# there, keeps hold_floor ps. Timing is read again after every bypass
# (the changed net is then timed without its wire, which reads hold
# early). Returns the bypassed cells, for remove_bypassed.
proc trim_core_hold_surplus {headroom hold_floor} {
  set block [ord::get_db_block]
  set tried [dict create]
  set bypassed {}
  set log {}
  while {1} {
    set paths [find_timing_paths -from $::core_inputs -path_delay max -corner ss \
                 -group_path_count 5000 -endpoint_path_count 1 -slack_max $headroom]
    set found ""
    foreach path $paths {
      foreach name [path_hold_buffers $path] {
        if {[dict exists $tried $name]} {
          continue
        }
        set found $name
        set setup [get_property $path slack]
        break
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      break
    }
    dict set tried $found 1
    set inst [$block findInst $found]
    # Hold through the buffer at FF, and its delay on that path
    set early [lindex [find_timing_paths -through [get_pins $found/Y] -path_delay min -corner ff] 0]
    if {$early eq ""} {
      continue
    }
    set hold [get_property $early slack]
    set at_a ""
    set at_y ""
    foreach point [get_property $early points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$found/A"} {
        set at_a [get_property $point arrival]
      } elseif {$pin_name eq "$found/Y"} {
        set at_y [get_property $point arrival]
      }
    }
    if {$at_a eq "" || $at_y eq ""} {
      continue
    }
    set delay [expr {$at_y - $at_a}]
    if {$hold - $delay < $hold_floor} {
      lappend log [format "%s kept: setup %.1f, hold %.1f, delay %.1f at FF" $found $setup $hold $delay]
      continue
    }
    if {![bypass_buffer $inst]} {
      lappend log "$found kept: it drives a port or has an open pin"
      continue
    }
    lappend bypassed $inst
    lappend log [format "%s bypassed: setup %.1f, hold %.1f, delay %.1f at FF" $found $setup $hold $delay]
  }
  puts "core inputs: [llength $bypassed] surplus hold buffers bypassed of [dict size $tried] on setup paths under $headroom ps"
  foreach line $log {
    puts "  $line"
  }
  return $bypassed
}

# A hold repair that finds a core input's shared nets free still puts its
# delay there while the path has the headroom by the repair's own timing,
# and the repair times its new nets without parasitics (EST-0027): in run
# rae_engine-backend-10 it put three hold buffers (127 ps at SS) on
# core_ls_valid's input at a headroom of 100 ps, and the path ended 56 ps
# over its budget after the reroute. A core input that reaches more than
# fanout_limit registers drives enables or state, whose long paths share
# its input: its nets from the pin through the input buffer to the first
# gate are held (dont_touch) during the hold repair, so that the hold delay
# goes on the branches behind that gate. A data bit, which reaches a few
# registers, keeps its hold delay on its own input, where it delays no
# enable path. Returns the held nets, for release_core_inputs.
proc hold_core_inputs {fanout_limit} {
  set block [ord::get_db_block]
  set held {}
  set ports {}
  foreach port $::core_inputs {
    set reached [find_timing_paths -from $port -path_delay max -endpoint_path_count 1 \
                   -group_path_count [expr {$fanout_limit + 1}]]
    if {[llength $reached] <= $fanout_limit} {
      continue
    }
    lappend ports [get_full_name $port]
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {1} {
      lappend held $net
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "core inputs: [llength $held] nets of [llength $ports] inputs held during the hold repair: $ports"
  return $held
}
proc release_core_inputs {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}
