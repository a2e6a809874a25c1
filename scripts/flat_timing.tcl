# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat cluster timing and engine port budgets
# ----------------------------------------------------------------------------
#
# usage: FLAT_CORNER=SS FLAT_MODE=func sta -no_splash -exit scripts/flat_timing.tcl
#        CLUSTER_NETLIST, CLUSTER_SPEF (none: no cluster parasitics), ENGINE_NETLIST,
#        ENGINE_SPEF and FLAT_OUT override the defaults below.

set root [file normalize [file dirname [info script]]/..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail_input {message} {
  puts stderr "flat: $message"
  exit 2
}

# Seconds to ps
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set corner          [string toupper [setting FLAT_CORNER SS]]
set mode            [setting FLAT_MODE func]
set cluster_netlist [setting CLUSTER_NETLIST $root/build/rae_cluster/6_final.v]
set cluster_spef    [setting CLUSTER_SPEF $root/build/rae_cluster/6_final.spef]
set engine_netlist  [setting ENGINE_NETLIST $root/build/rae_engine/6_final.v]
set engine_spef     [setting ENGINE_SPEF $root/build/rae_engine/6_final.spef]
set ::env(LIB_DIR)      [setting LIB_DIR $root/build/lib]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

if {$corner ni {SS TT FF}} {
  fail_input "corner $corner is not SS, TT or FF"
}
if {$mode ni {func shift}} {
  fail_input "mode $mode is not func or shift"
}
set inputs [list $cluster_netlist $engine_netlist $engine_spef $root/constraints/rae_cluster.sdc \
              /opt/signoff/sdc.tcl $::env(LIB_DIR) $::env(PLATFORM_DIR)]
if {$cluster_spef ne "none"} {
  lappend inputs $cluster_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail_input "missing input $file"
  }
}

set engines {}
for {set e 0} {$e < 8} {incr e} {
  lappend engines "g_engine\[$e\].u_engine"
}
set start [clock seconds]

proc elapsed {step} {
  puts "flat: $step after [expr {[clock seconds] - $::start}] s"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

sta::set_thread_count [setting THREADS 4]

# Fill, decap and tap cells have no timing view and are linked as black
# boxes, so their warnings are held back and the census below looks for any
# other cell without one.
suppress_msg 198 1212

source $root/flow/engine/corners.tcl
read_corner_libraries $corner
read_verilog $cluster_netlist
read_verilog $engine_netlist
link_design rae_cluster

set missing {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    set cell [[$instance cell] name]
    if {![string match FILLER* $cell] && ![string match DECAP* $cell] && ![string match TAPCELL* $cell]} {
      dict incr missing $cell
    }
  }
}
if {[dict size $missing]} {
  fail_input "cells without a timing view: $missing"
}
foreach engine $engines {
  set instance [sta::find_instance $engine]
  if {$instance eq "NULL" || [$instance is_leaf]} {
    fail_input "$engine is not a hierarchical instance of the engine netlist"
  }
}
elapsed linked

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF whose names do not match the netlist reads with warnings only, so
# every read is captured and any warning counts as a failed read.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$failed || $warnings} {
    puts stderr [join [lrange [split $text \n] 0 9] \n]
    if {$failed} {
      fail_input "[join [concat $file $args]] failed to read: $message"
    }
    fail_input "[join [concat $file $args]] read with $warnings warnings"
  }
}

# The cluster's SPEF goes first, because OpenSTA joins each engine's
# networks to the cluster's at the engine pins only in this order. Read the
# other way round, the nets across the boundary are timed without wire.
if {$cluster_spef ne "none"} {
  read_parasitics $cluster_spef
}
foreach engine $engines {
  read_parasitics $engine_spef -path $engine
}
if {$cluster_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    fail_input "parasitics do not cover every load: [string trim $annotation]"
  }
}

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed {}
set expected ""
set reading 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> expected]} {
    set reading 1
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set reading 0
  } elseif {$reading && [string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
if {$expected eq "" || [llength $listed] != $expected} {
  fail_input "annotation report not understood: [llength $listed] drivers listed, count '$expected'"
}

# A driver whose net has no load has no wire in the SPEF. The writer leaves
# out nets of a single pin, and an open cell output (a clock tree's dummy
# load) has no net at all. These drivers start no timing path, so they are
# listed apart and not counted. Any other driver without parasitics fails.
set unannotated {}
set unloaded [dict create port {} open {} single {}]
foreach name $listed {
  set pin [sta::find_pin [string map {\\ ""} $name]]
  if {$pin eq "NULL"} {
    fail_input "unannotated driver $name not found in the netlist"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend unannotated $name
  } elseif {[$pin is_top_level_port]} {
    dict lappend unloaded port $name
  } elseif {[$pin net] eq "NULL"} {
    dict lappend unloaded open $name
  } else {
    dict lappend unloaded single $name
  }
}
set unloaded_titles [dict create port "input ports without a load" open "open cell outputs" \
                       single "nets with a driver only"]

proc write_annotation {file_name} {
  set file [open $file_name w]
  puts $file "Drivers with a load and no parasitics: [llength $::unannotated]"
  foreach name $::unannotated {
    puts $file "  $name"
  }
  dict for {kind names} $::unloaded {
    puts $file ""
    puts $file "Not counted, [dict get $::unloaded_titles $kind]: [llength $names]"
    foreach name $names {
      puts $file "  $name"
    }
  }
  close $file
}

proc unloaded_text {} {
  set total 0
  set parts {}
  dict for {kind names} $::unloaded {
    incr total [llength $names]
    lappend parts "[dict get $::unloaded_titles $kind] [llength $names]"
  }
  return "$total without a load and not counted ([join $parts {, }])"
}
elapsed "parasitics read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $root/constraints/rae_cluster.sdc

# The constraints hold scan_en at 1 on its port, and OpenSTA passes no rising
# edge through an ICG whose SE pin is held at 1, so the flops behind the
# hub's clock gates would have no clock. The constant is moved instead to the
# ends of the scan_en tree (the scan flops' SE pins and the scan_out gates),
# each with the value the port gave it. The gates' SE pins are left free,
# where they only keep the gate open, so the gates pass the clock as in func.
#
# The scan flop and ICG views also check D and ENA without a condition on SE,
# which case analysis leaves in place. With SE at 1 the flop takes SI and the
# gate stays open, so paths to those pins are false in this mode.
if {$mode eq "shift"} {
  set held {}
  set gates 0
  set functional {}
  foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs all] {
    if {![$pin is_leaf] || [get_property $pin direction] ne "input"} continue
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} continue
    set instance [$pin instance]
    set passes 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && [sta::pin_sim_logic_value $other] in {0 1}} {
        set passes 1
      }
    }
    $pins finish
    if {$passes} continue
    set port [get_property $pin lib_pin_name]
    if {[string match ICG* [[$instance liberty_cell] name]]} {
      incr gates
      lappend functional [$instance find_pin ENA]
    } else {
      dict lappend held $value $pin
      if {$port eq "SE"} {
        lappend functional [$instance find_pin D]
      }
    }
  }
  if {[dict size $held] == 0 || "NULL" in $functional} {
    fail_input "scan_en reaches no scan flop, or a scan flop or clock gate without D or ENA"
  }
  unset_case_analysis [get_ports scan_en]
  dict for {value pins} $held {
    set_case_analysis $value $pins
    puts "flat: scan_en case $value moved to [llength $pins] pins, $gates clock gate SE pins left free"
  }
  set_false_path -to $functional
  puts "flat: paths to [llength $functional] scan flop D and clock gate ENA pins false"
}
sta::worst_slack_cmd max
elapsed timed

# Latency of the rising clock edge at a register clock pin, ps, as a dict
# {clock {min early max late}}
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [ps [$path arrival]]
        if {[dict exists $found $clock $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
        }
        dict set found $clock $side $time
      }
    }
    $paths finish
  }
  return $found
}

# Instance at the top of a pin's name, which is an engine copy or spine
proc pin_group {pin} {
  set name [get_full_name $pin]
  set top [string range $name 0 [expr {[string first / $name] - 1}]]
  return [expr {$top in $::engines ? $top : "spine"}]
}

if {[info exists ::flat_session_only]} {
  return
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out_dir [setting FLAT_OUT $root/build/flat/timing/${mode}_$corner]
file mkdir $out_dir
sta::find_requireds
write_sdc -no_timestamp $out_dir/constraints.sdc
write_annotation $out_dir/annotation.rpt

# The uncertainties are read back from the constraints as linked, since the
# port budgets below are split around them.
set uncertainty {}
set sdc [open $out_dir/constraints.sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (.*)$} $line -> side value objects]
      && "clk" in [string map {\{ " " \} " " \[ " " \] " "} $objects]} {
    dict set uncertainty $side $value
  }
}
close $sdc
if {![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  fail_input "no setup and hold uncertainty found for clk in $out_dir/constraints.sdc"
}

set csv [open $out_dir/flat_timing.csv w]
puts $csv "mode,corner,check,object,item,value_ps,limit_ps,status"
set failures 0

proc record {check object item value limit passed} {
  set status [expr {$passed ? "pass" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts $::csv [join [list $::mode $::corner $check $object $item [format %.1f $value] $limit $status] ,]
  return $status
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------

# Worst slack, total negative slack over endpoints and failing endpoints
proc clock_slack {clock min_max} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -to [get_clocks $clock] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $min_max -to [get_clocks $clock] -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  set total 0.0
  dict for {pin slack} $endpoints {
    set total [expr {$total + min($slack, 0.0)}]
  }
  return [list $worst $total [dict size $endpoints]]
}

set summary [open $out_dir/summary.txt w]
puts $summary "Flat timing of rae_cluster, mode $mode, corner $corner"
puts $summary "cluster netlist    $cluster_netlist"
puts $summary "cluster parasitics $cluster_spef"
puts $summary "engine netlist     $engine_netlist"
puts $summary "engine parasitics  $engine_spef"
puts $summary "unannotated nets   [llength $unannotated] drivers with a load, [unloaded_text], listed in annotation.rpt"
set faults {}
record unannotated_drivers all "" [llength $unannotated] 0 [expr {[llength $unannotated] == 0}]
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] unannotated drivers"
  puts $summary "FAIL: unannotated drivers with a load: [llength $unannotated] (for example [lindex $unannotated 0])"
}
puts $summary ""
puts $summary [format "%-9s %10s %13s %6s %10s %13s %6s" clock setup_wns setup_tns fail hold_wns hold_tns fail]
foreach clock {clk apb_pclk} {
  set line [format "%-9s" $clock]
  foreach min_max {max min} check {setup hold} {
    lassign [clock_slack $clock $min_max] worst total count
    if {$worst eq ""} {
      fail_input "no $check check found for $clock"
    }
    record ${check}_wns $clock "" $worst 0 [expr {$worst >= 0}]
    record ${check}_tns $clock "" $total 0 [expr {$total >= 0}]
    append line [format " %10.1f %13.1f %6d" $worst $total $count]
  }
  puts $summary $line
}

# Failing clk endpoints by class, from each endpoint and its worst path's
# startpoint
proc endpoint_class {start end_pin} {
  set end_name [get_full_name $end_pin]
  if {[string match */SI $end_name]} {
    return "scan hops"
  }
  set start_name [get_full_name $start]
  set start_port [expr {![string match */* $start_name]}]
  if {[string match g_engine* $end_name]} {
    if {$start_port && [string match core_* $start_name]} {
      return "engine core inputs"
    }
    if {[regexp {^(g_engine\[\d+\])} $end_name -> engine] && [string match ${engine}* $start_name]} {
      return "inside an engine"
    }
    return "engine link, configuration and other inputs"
  }
  if {![string match */* $end_name]} {
    return "cluster outputs"
  }
  if {[string match g_engine* $start_name]} {
    return "spine registers from engine links"
  }
  if {$start_port} {
    return "spine registers from cluster ports"
  }
  return "spine registers"
}

foreach min_max {max min} check {setup hold} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max 0 -to [get_clocks clk]] {
    set class [endpoint_class [get_property $path startpoint] [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict incr classes $class
    if {![dict exists $classes $class,worst] || $slack < [dict get $classes $class,worst]} {
      dict set classes $class,worst $slack
    }
  }
  set parts {}
  dict for {class count} $classes {
    if {[string match *,worst $class]} continue
    lappend parts [format "%s %d (worst %.1f)" $class $count [dict get $classes $class,worst]]
  }
  puts $summary "clk $check failing endpoints by class: [expr {[llength $parts] ? [join $parts {, }] : {none}}]"
}
elapsed "slack reported"

# ----------------------------------------------------------------------------
# Engine port budgets
# ----------------------------------------------------------------------------

# Arrivals and requireds of the data launched by a clock at a leaf pin, ps,
# as a dict {late early setup hold}, each present only where a path has it.
# Key paths counts the paths of any launch.
proc data_times {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {paths 0}
  foreach side {max min} arrival {late early} check {setup hold} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        dict incr found paths
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> launch] || $launch ne $clock} continue
        dict lappend found $arrival [ps [$path arrival]]
        set required [$path required]
        if {abs($required) < 1e-6} {
          dict lappend found $check [ps $required]
        }
      }
      $paths finish
    }
  }
  set times [dict create paths [dict get $found paths]]
  foreach {key pick} {late max early min setup min hold max} {
    if {[dict exists $found $key]} {
      dict set times $key [tcl::mathfunc::$pick {*}[dict get $found $key]]
    }
  }
  return $times
}

# Mean of the middle of early and late latency over each copy's registers,
# without the SRAMs, as the engine's own constraints take it. A register
# that no clock reaches has none of its paths timed.
set sums {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set latency [clock_latency $pin]
  if {[dict size $latency] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set group [pin_group $pin]
  if {$group eq "spine" || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[dict exists $latency clk max] && [dict exists $latency clk min]} {
    dict lappend sums $group [expr {([dict get $latency clk min] + [dict get $latency clk max]) / 2}]
  }
}
record unclocked_registers all "" [llength $unclocked] 0 [expr {[llength $unclocked] == 0}]
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] unclocked registers"
  puts $summary ""
  puts $summary "FAIL: registers without a clock: [llength $unclocked] (for example [lindex $unclocked 0])"
}
set means {}
foreach engine $engines {
  if {![dict exists $sums $engine]} {
    fail_input "no clock arrival measured at the registers of $engine"
  }
  set values [dict get $sums $engine]
  dict set means $engine [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The engine pin has no timing node of its own, so the net across the
# boundary is charged to the side under check. Late arrivals and hold
# requireds are taken at the net's loads, early arrivals and setup
# requireds at its driver. Clock uncertainty belongs to the engine's share.
set period     [get_property [get_clocks clk] period]
set outside    [setting BUDGET_OUTSIDE_PS 600]
set config_in  [setting BUDGET_CONFIG_INPUT_PS 800]
set hold_after [setting BUDGET_HOLD_PS 40]
set setup_edge [expr {$period - $outside - [dict get $uncertainty setup]}]
set hold_edge  [expr {$hold_after + [dict get $uncertainty hold]}]

# Each core, link and scan input of an engine may change the hold budget
# before its mean edge, as the engine's own constraints allow
# (Specification, section 11.3); the configuration inputs may not
set input_early [expr {-$hold_after}]

# Configuration inputs go straight into registers inside the engine, so
# they may arrive later than the links
set limits [dict create \
  in_config [list late [list $config_in max] early [list 0.0 min]] \
  in  [list late  [list $outside max] early [list $input_early min]] \
  out [list late  [list $setup_edge max] early [list $hold_edge min] \
            setup [list $setup_edge min] hold  [list $hold_edge max]]]

puts $summary ""
puts $summary "Engine link and configuration ports against the mean register clock arrival of each copy (ps)."
puts $summary "Inputs arrive at most $outside ps ($config_in ps for cfg_*) and at least $input_early ps (0 ps for cfg_*) after it. Outputs arrive at most $setup_edge ps and"
puts $summary "at least $hold_edge ps after it, and the cluster requires them no earlier (setup) and no later (hold)."
puts $summary ""
puts $summary [format "%-22s %-18s %-3s %4s %9s %9s %9s %9s %9s %9s %s" instance port dir bits mean late early \
  setup hold margin status]

set untimed 0
foreach engine $engines {
  set mean [dict get $means $engine]
  set ports {}
  set pins [[sta::find_instance $engine] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_name $pin]
    if {[string match link_* $name] || [string match cfg_* $name]} {
      regsub {\[\d+\]$} $name "" port
      dict lappend ports $port $pin
    }
  }
  $pins finish

  foreach port [lsort [dict keys $ports]] {
    set worst {}
    set margin ""
    set idle {}
    foreach pin [dict get $ports $port] {
      set name [get_name $pin]
      set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
      set driver ""
      set loads {}
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set leaf [$connected next]
        if {![$leaf is_leaf]} continue
        set inside [string equal -length [string length $engine/] $engine/ [get_full_name $leaf]]
        if {[$leaf is_driver] && $inside == ($direction eq "out")} {
          set driver $leaf
        } elseif {[$leaf is_load] && $inside == ($direction eq "in")} {
          lappend loads $leaf
        }
      }
      $connected finish

      # Tied and unread bits carry no data and are listed only
      if {$driver eq ""} {
        set state undriven
      } else {
        set driven [data_times $driver clk]
        if {[dict get $driven paths] == 0} {
          set state tied
        } elseif {[llength $loads] == 0} {
          set state unread
        } else {
          set state timed
        }
      }
      if {$state in {tied unread}} {
        dict incr idle $state
        puts $csv [join [list $mode $corner budget_$direction $engine $name "" "" $state] ,]
        continue
      }

      set times {}
      foreach key {early setup} {
        if {[dict exists $driven $key]} {
          dict set times $key [expr {[dict get $driven $key] - $mean}]
        }
      }
      foreach load $loads {
        set loaded [data_times $load clk]
        foreach key {late hold} {
          if {[dict exists $loaded $key]} {
            set value [expr {[dict get $loaded $key] - $mean}]
            if {![dict exists $times $key] || $value > [dict get $times $key]} {
              dict set times $key $value
            }
          }
        }
      }
      if {$state eq "undriven" || ![dict exists $times late] || ![dict exists $times early]} {
        incr untimed
        dict incr idle untimed
        record budget_${direction}_untimed $engine $name 0 "" 0
        continue
      }

      set rule $direction
      if {$direction eq "in" && [string match cfg_* $name]} {
        set rule in_config
      }
      dict for {key limit} [dict get $limits $rule] {
        if {![dict exists $times $key]} continue
        lassign $limit edge bound
        set value [dict get $times $key]
        set slack [expr {$bound eq "max" ? $edge - $value : $value - $edge}]
        record budget_${direction}_$key $engine $name $value $edge [expr {$slack >= 0}]
        if {$margin eq "" || $slack < $margin} {
          set margin $slack
        }
        set pick [expr {$bound eq "max" ? "max" : "min"}]
        if {[dict exists $worst $key]} {
          set value [tcl::mathfunc::$pick $value [dict get $worst $key]]
        }
        dict set worst $key $value
      }
    }

    set line [format "%-22s %-18s %-3s %4d %9.1f" $engine $port $direction [llength [dict get $ports $port]] $mean]
    foreach key {late early setup hold} {
      if {[dict exists $worst $key]} {
        append line [format " %9.1f" [dict get $worst $key]]
      } else {
        append line [format " %9s" -]
      }
    }
    if {$margin ne ""} {
      append line [format " %9.1f %s" $margin [expr {$margin >= 0 ? "pass" : "FAIL"}]]
    } else {
      append line [format " %9s" -]
    }
    dict for {state count} $idle {
      append line " $count $state"
    }
    puts $summary $line
  }
}
elapsed "budgets reported"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts $summary ""
if {$untimed} {
  puts $summary "$untimed engine port bits carry no clk data path"
}
set result [expr {$failures ? "FAIL ([join [linsert $faults 0 "$failures checks"] {, }])" : "PASS"}]
puts $summary "flat timing $mode $corner: $result"
close $summary
close $csv
puts "flat timing $mode $corner: $result, reports in $out_dir"
exit [expr {$failures ? 1 : 0}]
