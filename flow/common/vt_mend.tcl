# ----------------------------------------------------------------------------
# vt_mend.tcl
# Last setup misses mended by threshold swaps
# ----------------------------------------------------------------------------

# The ECO's repairs are timed before its legalization and reroute, which
# took the engine's worst path in the clean run of commit aa026e8 from the
# repair's +15.0 ps to -3.3 ps at SS. A cell of a faster threshold has the
# same footprint and pins in this kit, so this stage swaps cells on the
# paths still under MEND_SETUP_MARGIN (ps) on the routed database and moves
# no cell and no wire.
source $::env(FLOW_DIR)/common/backend.tcl
set mend_from $::env(MEND_FROM)
set mend_to $::env(MEND_TO)
set margin $::env(MEND_SETUP_MARGIN)
set hold_floor $::env(MEND_HOLD_FLOOR)
set reports $out_dir/reports

# Parasitics
set spef $out_dir/$mend_from.spef
set ::env(EXTRACT_FROM) $mend_from
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_splash -exit $::env(FLOW_DIR)/common/extract.tcl > $out_dir/logs/5_mend_extract.log 2>@1

open_stage $mend_from.odb
foreach corner {ss tt ff} {
  read_spef -corner $corner $spef
}
report_corner_timing $reports/mend_before.txt

# Faster flavour of a cell, RVT to LVT and LVT to SLVT
proc faster_cell {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  set name ${stem}[expr {$flavour eq "R" ? "L" : "SL"}]
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return $name
}

# Cells on a path with a faster flavour, slowest stage first
proc path_candidates {path} {
  set found {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {$previous ne "" && $inst ne "" && [get_property $pin direction] eq "output"} {
      set faster [faster_cell [get_property [get_lib_cells -of_objects $inst] name]]
      if {$faster ne ""} {
        lappend found [list [get_full_name $inst] $faster [expr {$arrival - $previous}] [get_full_name $pin]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $found]
}

set swapped 0
set undone 0
set left {}
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set changed 0
  set left {}
  foreach end $ends {
    set path [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1]
    if {[llength $path] == 0 || [get_property $path slack] >= $margin} {
      continue
    }
    foreach candidate [path_candidates $path] {
      lassign $candidate inst_name faster delay output
      set inst [get_cells $inst_name]
      set before [get_property [get_lib_cells -of_objects $inst] name]
      set hold_before [get_property [get_pins $output] slack_min]
      replace_cell $inst $faster
      set hold_after [get_property [get_pins $output] slack_min]
      # A swap that takes hold through the cell under the floor is undone
      if {$hold_after < $hold_floor && $hold_after < $hold_before} {
        replace_cell $inst $before
        incr undone
        continue
      }
      incr swapped
      incr changed
      if {[get_property [get_pins $end] slack_max] >= $margin} {
        break
      }
    }
    set slack [get_property [get_pins $end] slack_max]
    if {$slack < $margin} {
      lappend left [format "%s setup %.1f" $end $slack]
    }
  }
  puts "mend round $round: [llength $ends] endpoints under $margin ps, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}
foreach line $left {
  puts "mend left: $line"
}

# Slew misses that the reroute left, on nets whose driver has a faster
# flavour: the engine of the clean run of commit aa026e8 ended with 104
# loads of one completion-queue net at 336 to 343 ps at FF against the
# 320 ps limit, driven by an RVT BUFx24
proc slew_violators {file_name} {
  report_check_types -max_slew -violators > $file_name
  set found {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      lappend found $name
    }
  }
  close $file
  return [lsort -unique $found]
}

set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach name [slew_violators $reports/mend_slew_$round.txt] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  set changed 0
  foreach output [lsort -unique $drivers] {
    set inst [get_cells -of_objects [get_pins $output]]
    set before [get_property [get_lib_cells -of_objects $inst] name]
    set faster [faster_cell $before]
    if {$faster eq ""} {
      continue
    }
    set hold_before [get_property [get_pins $output] slack_min]
    replace_cell $inst $faster
    set hold_after [get_property [get_pins $output] slack_min]
    if {$hold_after < $hold_floor && $hold_after < $hold_before} {
      replace_cell $inst $before
      incr undone
      continue
    }
    incr slew_swaps
    incr changed
  }
  puts "mend slew round $round: [llength [lsort -unique $drivers]] drivers of nets over the slew limit, $changed swapped"
  if {$changed == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -violators > $reports/mend_electrical.txt
puts "mend: $swapped cells swapped for setup and $slew_swaps for slew to a faster threshold, $undone swaps undone for hold"

# The swaps leave the session's worst-slack figures stale (-352.8 ps at SS
# after two swaps, +6.3 ps read again in a new session), so the paths are
# reported here and the final stage gives the figures
report_checks -path_delay max -format end -group_path_count 10 > $reports/mend_after.txt
report_checks -path_delay min -format end -group_path_count 10 >> $reports/mend_after.txt
write_db $out_dir/$mend_to.odb
