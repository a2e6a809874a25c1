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
      set values {}
      foreach arrivals $sinks {
        if {[dict exists $arrivals $corner]} {
          lappend values [dict get $arrivals $corner]
        }
      }
      if {[llength $values] == 0} continue
      set min  [tcl::mathfunc::min {*}$values]
      set max  [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $file [format "%-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $values] \
        $min $mean $max [expr {$max - $min}]]
    }
  }
  close $file
  foreach corner {ss tt ff} {
    report_clock_skew -setup -scenes $corner >> $file_name
    report_clock_skew -hold -scenes $corner >> $file_name
  }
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
