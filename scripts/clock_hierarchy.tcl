# ----------------------------------------------------------------------------
# clock_hierarchy.tcl
# Clock insertion delay and skew across both levels
# ----------------------------------------------------------------------------
#
# usage: FLAT_CORNER=TT FLAT_MODE=func sta -no_splash -exit scripts/clock_hierarchy.tcl
#        Inputs as for flat_timing.tcl. INSERTION_LIMIT_PS and SKEW_LIMIT_PS set the limits.

set flat_session_only 1
source [file dirname [info script]]/flat_timing.tcl

set out_dir         [setting FLAT_OUT $root/build/flat/clocks/${mode}_$corner]
set insertion_limit [setting INSERTION_LIMIT_PS 600]
set skew_limit      [setting SKEW_LIMIT_PS 100]
file mkdir $out_dir
write_annotation $out_dir/annotation.rpt

# ----------------------------------------------------------------------------
# Latency at every register
# ----------------------------------------------------------------------------

# Insertion delay is the late latency of the rising edge, from the clock
# port to the clock pin of every flop and SRAM
set latencies {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set group [pin_group $pin]
  set latency [clock_latency $pin]
  if {[dict size $latency] == 0} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock sides} $latency {
    if {[dict exists $sides max]} {
      dict lappend latencies [list $clock $group] [dict get $sides max]
      dict lappend latencies [list $clock all] [dict get $sides max]
    }
  }
}
elapsed "latencies measured"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
set csv     [open $out_dir/clock_hierarchy.csv w]
puts $summary "Clock insertion delay of rae_cluster, mode $mode, corner $corner"
puts $summary "cluster netlist    $cluster_netlist"
puts $summary "cluster parasitics $cluster_spef"
puts $summary "engine netlist     $engine_netlist"
puts $summary "engine parasitics  $engine_spef"
puts $summary "unannotated nets   [llength $unannotated] drivers with a load, [unloaded_text], listed in annotation.rpt"
puts $summary ""
puts $summary "Late latency of the rising edge at the register clock pins (ps), limits $insertion_limit ps insertion and $skew_limit ps skew"
puts $summary ""
puts $summary [format "%-9s %-22s %9s %8s %8s %8s %8s %s" clock group registers min mean max skew status]
puts $csv "mode,corner,clock,group,registers,min_ps,mean_ps,max_ps,skew_ps,insertion_limit_ps,skew_limit_ps,status"

set failures 0
set unmeasured {}
foreach clock {clk apb_pclk} groups [list [concat spine $engines all] {spine all}] {
  foreach group $groups {
    if {![dict exists $latencies [list $clock $group]]} {
      lappend unmeasured "$clock at $group"
      continue
    }
    set values [dict get $latencies [list $clock $group]]
    set min  [tcl::mathfunc::min {*}$values]
    set max  [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$max - $min}]
    if {$max <= $insertion_limit && $skew <= $skew_limit} {
      set status pass
    } else {
      set status FAIL
      incr failures
    }
    puts $summary [format "%-9s %-22s %9d %8.1f %8.1f %8.1f %8.1f %s" $clock $group [llength $values] \
      $min $mean $max $skew $status]
    puts $csv [join [list $mode $corner $clock $group [llength $values] [format %.1f $min] [format %.1f $mean] \
      [format %.1f $max] [format %.1f $skew] $insertion_limit $skew_limit $status] ,]
  }
}

# Flops behind a clock gate lose their clock when case analysis disables
# the gate's arcs, so a register without a clock fails the run.
puts $summary ""
set problems {}
if {$failures} {
  lappend problems "$failures groups over a limit"
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] unannotated drivers"
  puts $summary "FAIL: unannotated drivers with a load: [llength $unannotated] (for example [lindex $unannotated 0])"
  puts $csv [join [list $mode $corner none unannotated [llength $unannotated] "" "" "" "" "" "" FAIL] ,]
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] registers without a clock"
  puts $summary "FAIL: registers without a clock: [llength $unclocked] (for example [lindex $unclocked 0])"
  puts $csv [join [list $mode $corner none unclocked [llength $unclocked] "" "" "" "" "" "" FAIL] ,]
}
if {[llength $unmeasured]} {
  set result "FAIL (no propagated clock measured: [join $unmeasured {, }])"
} elseif {[llength $problems]} {
  set result "FAIL ([join $problems {, }])"
} else {
  set result PASS
}
puts $summary "clock hierarchy $mode $corner: $result"
close $summary
close $csv
puts "clock hierarchy $mode $corner: $result, reports in $out_dir"
exit [expr {[llength $unmeasured] ? 2 : ([llength $problems] ? 1 : 0)}]
