# ----------------------------------------------------------------------------
# pdn.tcl
# rae_cluster power grid and assumed bump array
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $out_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band positions from the engine rows
# ----------------------------------------------------------------------------

set south_bottom [$die yMax]
set south_top    0
set north_bottom [$die yMax]
set north_top    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rae_engine"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top    [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top    [expr {max($north_top, [$box yMax])}]
  }
}
set core_low  [microns [$core yMin]]
set core_high [microns [$core yMax]]
set south_low [microns $south_bottom]
set spine_low [microns $south_top]
set spine_high [microns $north_bottom]
set north_high [microns $north_top]

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and local straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0

# M6 straps only where rows are: one pair in each edge margin and nine
# across the spine band. The rest of M6 in the band is left to the links.
# At 10.8 um with five pairs the hub's cells dropped 18.1 mV, over the
# cluster's 2% share (tree database of run rae_cluster-cts-3).
set pair_height 0.672
set strap_pitch 10.8
set band_pitch  5.4
set band_straps 9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -number_of_straps 1 \
  -offset [expr {($south_low - $core_low - $pair_height) / 2.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -number_of_straps $band_straps \
  -offset [expr {$spine_low - $core_low + ($spine_high - $spine_low - ($band_straps - 1) * $band_pitch - $pair_height) / 2.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -number_of_straps 1 \
  -offset [expr {$north_high - $core_low + ($core_high - $north_high - $pair_height) / 2.0}]

# Upper mesh. M7 crosses the engines' M6 pins and the band's M6 straps.
# M9 interleaves the rails at 5 um so that every bump pad covers a strap of
# its own rail. M8 does so at 2.5 um, which shortens the M7 runs between
# M8 crossings over the engines: the engines' drop went from 14.59 to
# 11.22 mV on the tree database of run rae_cluster-cts-3, against 14 mV.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart against 45 nm in the rule deck, and
# default V8 arrays break the deck's wire checks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Engine pins
# ----------------------------------------------------------------------------

# The grid's halo is smaller than the rows' (1.08 um), so that M5 straps
# reach past the last rail of each row band and hold it.
define_pdn_grid -name engine -macro -cells rae_engine -voltage_domains CORE \
  -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Assumed bump array
# ----------------------------------------------------------------------------

# Bumps stand on a 25 um lattice in a checkerboard of VDD and VSS, so each
# rail's bumps are 50 um apart along rows and columns. A 16 um pad feeds
# every M9 strap of its rail under it, at three points along the strap.
set bump_pitch 25.0
set pad_size   16.0
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set columns    [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows       [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set x_first    [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_first    [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

proc strap_centres {net layer low high} {
  set centres {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x >= $low && $x <= $high} {
        lappend centres $x
      }
    }
  }
  return [lsort -real -unique $centres]
}

set bumps         [open $out_dir/reports/bumps.txt w]
set sources(VDD)  [open $out_dir/reports/bumps_VDD.vsrc w]
set sources(VSS)  [open $out_dir/reports/bumps_VSS.vsrc w]
puts $bumps [format "%-4s %9s %9s  %s" net x_um y_um "M9 source points"]
set source_count(VDD) 0
set source_count(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x   [expr {$x_first + $column * $bump_pitch}]
    set y   [expr {$y_first + $row * $bump_pitch}]
    set points {}
    foreach strap [strap_centres $net M9 [expr {$x - $pad_size / 2}] [expr {$x + $pad_size / 2}]] {
      foreach dy {-5.0 0.0 5.0} {
        lappend points [format "{M9 %.3f %.3f}" $strap [expr {$y + $dy}]]
        puts $sources($net) [format "%.3f, %.3f, 1.6, %.2f" $strap [expr {$y + $dy}] [expr {$net eq "VDD" ? 0.7 : 0.0}]]
        incr source_count($net)
      }
    }
    puts $bumps [format "%-4s %9.3f %9.3f  %s" $net $x $y [join $points " "]]
  }
}
close $bumps
close $sources(VDD)
close $sources(VSS)

# The same points as power.sources for the sign-off configuration
set toml [open $out_dir/reports/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set vsrc [open $out_dir/reports/bumps_$net.vsrc r]
  while {[gets $vsrc line] >= 0} {
    lassign [split $line ,] x y
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $toml
puts "bump array: $columns x $rows at $bump_pitch um, sources VDD $source_count(VDD), VSS $source_count(VSS)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform. The values follow the
# extraction rules, so that the flow's own drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
