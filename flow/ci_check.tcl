# ----------------------------------------------------------------------------
# ci_check.tcl
# Placed engine against its floorplan and scan targets
# ----------------------------------------------------------------------------

set out_dir  $::env(OUT_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/4_place.odb"}]
read_db $database

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set misses 0

proc result {ok message} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $message]
  if {!$ok} {
    incr ::misses
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Placed cells, taps and macros over the core. Routing adds the clock tree
# and hold buffers, so the placed figure lies a few points under the routed
# target of 54%.
set util_low  44.0
set util_high 56.0
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilization >= $util_low && $utilization <= $util_high}] \
  [format "utilization %.1f%% (placed, window %.0f to %.0f%%)" $utilization $util_low $util_high]

# ----------------------------------------------------------------------------
# Macros: orientation, order and keep-outs
# ----------------------------------------------------------------------------

set planned {
  {u_local_store[./]u_bank0[./]} R0
  {u_local_store[./]u_bank1[./]} MY
  {u_local_store[./]u_bank2[./]} R0
  {u_local_store[./]u_bank3[./]} MY
  {u_tracker[./]u_table0[./]}    R0
  {u_tracker[./]u_table1[./]}    MY
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 6}] "[llength $macros] macros (4 banks, 2 tables)"

set bank_x {}
dict for {pattern orient} $planned {
  set found ""
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    result 0 "no macro matches $pattern"
    continue
  }
  result [expr {[$found getOrient] eq $orient}] "[$found getName] in [$found getOrient], planned $orient"
  result [expr {[$found getPlacementStatus] in {FIRM LOCKED COVER}}] "[$found getName] fixed"
  if {[string match *bank* $pattern]} {
    lappend bank_x [[$found getBBox] xMin]
  }
}
result [expr {$bank_x eq [lsort -integer $bank_x]}] "banks B0 to B3 from west to east"

# Inside the core and clear of each other
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set area [$other getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      incr illegal
    }
  }
}
result [expr {$illegal == 0}] "macros outside the core or overlapping: $illegal"

# No row and no standard cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intrusions
    }
  }
}
result [expr {$intrusions == 0}] "rows inside macro halos: $intrusions"

# ----------------------------------------------------------------------------
# Mirror symmetry
# ----------------------------------------------------------------------------

# The cluster places four copies in MX, so rows and horizontal tracks must
# map onto themselves when y becomes height - y.
set height [$die yMax]
set rows [$block getRows]
set row_low  [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set row_height [[lindex $rows 0] getBBox]
set row_count [expr {($row_high - $row_low) / [$row_height dy]}]
result [expr {$row_low == $height - $row_high && $row_count % 2 == 0}] \
  "rows symmetric under MX ($row_count rows, margins [microns $row_low] and [microns [expr {$height - $row_high}]] um)"
set asymmetric {}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  set ys [$grid getGridY]
  if {![llength $ys]} continue
  set mirrored [lsort -integer [lmap y $ys {expr {$height - $y}}]]
  if {$mirrored ne [lsort -integer $ys]} {
    lappend asymmetric $layer
  }
}
result [expr {![llength $asymmetric]}] "track grids not symmetric under MX: [llength $asymmetric] $asymmetric"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set wrong_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [expr {[string match core_* $name] ? "north" : "south"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6}} {
        lappend wrong_layer $name
      }
      set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$on_edge} {
        lappend wrong_edge $name
      }
    }
  }
}
result [expr {![llength $wrong_edge]}] "pins off their edge: [llength $wrong_edge] [lrange $wrong_edge 0 4]"
result [expr {![llength $wrong_layer]}] "pins off M4 to M6: [llength $wrong_layer] [lrange $wrong_layer 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next scan input reached from a net through buffers, inverters and the
# port gates only
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match AND2* $master] && [[$iterm getMTerm] getName] eq "A")} {
        # An AND2 is the port gate at a chain's end, open while scan_en is high
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ending ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set next [lindex $next 0]
    if {[string match "*dbBTerm*" $next]} {
      set ending [$next getName]
      break
    }
    set last [$next getInst]
    incr length
    if {$length > $scan_flops} {
      set ending "a loop"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
  result [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain: $length flops, ends at $ending"
  if {$last ne ""} {
    result [expr {![regexp {stage1\$} [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
  }
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {$spread <= 2}] "chains balanced within 2 flops ($lengths)"

set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] "flops without scan: $plain_flops"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_supplies
    }
  }
}
result [expr {$open_supplies == 0}] "supply pins not on VDD or VSS: $open_supplies"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

result [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "signal routing up to $::env(MAX_ROUTING_LAYER), limit M6"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        incr high_shapes
      }
    }
  }
}
result [expr {$high_shapes == 0}] "supply shapes above M6: $high_shapes"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "check: $misses misses in $database"
  exit 1
}
puts "check: all targets met in $database"
