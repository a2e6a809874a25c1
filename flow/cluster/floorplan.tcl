# ----------------------------------------------------------------------------
# floorplan.tcl
# rae_cluster die, engine placement, pins, fences and taps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_layouts
read_verilog $out_dir/1_synth.v
link_design rae_cluster

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid - 1e-9)) * $grid}]
}

# ----------------------------------------------------------------------------
# Die from the engine abstract
# ----------------------------------------------------------------------------

set engine_master [[ord::get_db] findMaster rae_engine]
set engine_width  [$engine_master getWidth]
set engine_height [$engine_master getHeight]

# Engine origins sit on the site and M5 track grid in x (0.432 um), which
# MX leaves alone, so every engine pin lands on a cluster M5 track. In y
# they sit on row pairs (0.54 um): the engine is a whole number of row
# pairs tall, so an MX copy keeps the rows and the rail order.
set grid_x [um 0.432]
set grid_y [um 0.54]

set channel_min [um 5.0]
set margin_min  [um 5.0]
set spine_min   [um 54.0]

set margin_x      [snap_up $margin_min $grid_x]
set column_pitch  [snap_up [expr {$engine_width + $channel_min}] $grid_x]
set margin_y      [snap_up $margin_min $grid_y]
set north_row_y   [snap_up [expr {$margin_y + $engine_height + $spine_min}] $grid_y]

set die_width  [expr {2 * $margin_x + 3 * $column_pitch + $engine_width}]
set die_height [expr {$north_row_y + $engine_height + $margin_y}]

# Core inset of four rows keeps port buffers off the die edge.
set core_inset [um 1.08]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$core_inset / double($dbu)}] [expr {$core_inset / double($dbu)}] \
                   [expr {($die_width - $core_inset) / double($dbu)}] \
                   [expr {($die_height - $core_inset) / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

# Engines 0 to 3 form the north row in R0 and engines 4 to 7 the south row
# in MX, engine i+4 below engine i, so every link edge faces the spine.
foreach entry [engine_instances] {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$margin_x + $column * $column_pitch}]
  if {$index < 4} {
    set y           $north_row_y
    set orientation R0
  } else {
    set y           $margin_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

set spine_bottom [expr {$margin_y + $engine_height}]
set spine_top    $north_row_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc place_edge_pins {names layer edge centre pitch} {
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $start $::die_height]; set size {0.024 0.5} }
      south { set location [list $start 0];             set size {0.024 0.5} }
      east  { set location [list $::die_width $start];  set size {0.5 0.024} }
      west  { set location [list 0 $start];             set size {0.5 0.024} }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary -pin_size $size \
      -location [list [expr {[lindex $location 0] / double($::dbu)}] \
                      [expr {[lindex $location 1] / double($::dbu)}]]
    set start [expr {$start + $pitch}]
  }
}

proc ports_on_pin {inst pattern} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Core pins stand on the outer edge straight over their engine pin, so
# the join is one short M5 wire across the margin.
foreach entry [engine_instances] {
  lassign $entry index inst
  set edge [expr {$index < 4 ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    if {![string match core_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach bterm [$net getBTerms] {
      place_edge_pins [list [$bterm getName]] M5 $edge $x 0
    }
  }
}

# Network port at the east end and APB at the west end of the spine band,
# on M4 at four tracks apart.
set band_centre [expr {($spine_bottom + $spine_top) / 2}]
set pin_pitch   [um 0.192]

set net_pins {}
set apb_pins {scan_in[36] scan_out[36]}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match net_* $name]} { lappend net_pins $name }
  if {[string match apb_* $name]} { lappend apb_pins $name }
}
place_edge_pins [lsort -dictionary $net_pins] M4 east $band_centre $pin_pitch
place_edge_pins [lsort -dictionary $apb_pins] M4 west $band_centre $pin_pitch

# Each engine's scan pins enter at the mouth of the channel on its outer
# side (west for columns 0 and 1, east for 2 and 3), on its core edge, and
# run down that channel to the engine's south-edge scan pins.
proc channel_centre {column side} {
  set left [expr {$::margin_x + $column * $::column_pitch}]
  if {$side eq "west"} {
    set gap [expr {$column == 0 ? $::margin_x : $::column_pitch - $::engine_width}]
    return [expr {$left - $gap / 2}]
  }
  set gap [expr {$column == 3 ? $::margin_x : $::column_pitch - $::engine_width}]
  return [expr {$left + $::engine_width + $gap / 2}]
}

# The clock and core reset enter at the southwest corner, west of engine
# 4's scan pins in the same margin.
foreach entry [engine_instances] {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set side   [expr {$column < 2 ? "west" : "east"}]
  set edge   [expr {$index < 4 ? "north" : "south"}]
  set names  [concat [ports_on_pin $inst scan_in*] [ports_on_pin $inst scan_out*]]
  if {$index == 4} {
    set names [concat {clk rst_n} $names]
  }
  place_edge_pins $names M5 $edge [channel_centre $column $side] $pin_pitch
}

# Spine chains and scan enable at the north mouth of the centre channel
set spine_scan_pins {scan_en}
foreach bit {32 33 34 35} {
  lappend spine_scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_edge_pins $spine_scan_pins M5 north [channel_centre 1 east] $pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: [lrange $unplaced 0 20]"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap makes new instances, so it comes before the fences take their
# cells into groups.
replace_scan_flops scan_en

# ----------------------------------------------------------------------------
# Spine fences
# ----------------------------------------------------------------------------

# Rows stop one 1.08 um halo short of every engine.
set halo       [um 1.08]
set band_low   [expr {$spine_bottom + $halo}]
set band_high  [expr {$spine_top - $halo}]
set band_rows  [expr {$band_high - $band_low}]

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Each fence spans the band's rows and is as wide as its cells need at the
# given fill, at least 20 um. Clock and repair buffers join no group, so the
# band between fences stays free for them.
proc make_fence {name anchor fill} {
  set cells [spine_block_cells $name]
  if {[llength $cells] == 0} {
    puts "fence $name: no cells"
    return
  }
  set width [expr {max([um 20.0], [cell_area $cells] / ($::band_rows * $fill))}]
  set width [snap_up $width [um 0.432]]
  switch $anchor {
    west   { set x_low [expr {$::core_inset}];                 set x_high [expr {$x_low + $width}] }
    centre { set x_low [expr {($::die_width - $width) / 2}];   set x_high [expr {$x_low + $width}] }
    east   { set x_high [expr {$::die_width - $::core_inset}]; set x_low [expr {$x_high - $width}] }
    beside_hub { set x_low [expr {$::fence_high(u_hub) + [um 10.0]}]; set x_high [expr {$x_low + $width}] }
  }
  set ::fence_high($name) $x_high
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int($x_low)}] $::band_low [expr {int($x_high)}] $::band_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "fence %-10s %5d cells  x %.3f .. %.3f um" $name [llength $cells] \
    [expr {$x_low / double($::dbu)}] [expr {$x_high / double($::dbu)}]]
}

# Without its fence the hub spread along the band and global placement
# diverged (GPL-0305) once routability had doubled its cells' area. The hub
# is filled denser than the end blocks, because its one-cycle paths cross
# it twice and shorter wires are worth more than the room left for repair.
make_fence u_apb      west   0.50
make_fence u_hub      centre 0.55

# The network port stands beside the hub, not at its pins on the east
# edge. Its pin paths are plain register inputs and outputs with 450 ps of
# budget inside, while its paths into the hub's network FIFO have logic at
# both ends and missed setup by 207 ps at the clock tree with the port at
# the east end (run rae_cluster-route-7).
make_fence u_net_port beside_hub 0.50

# The spine's reset synchronizer stands in the hub's fence, so that its
# runs to the reset stages of the end blocks are half the band each and
# the hub's eighteen stages are local.
foreach inst [spine_block_cells u_reset_sync] {
  [$block findGroup u_hub] addInst $inst
}
puts "fence u_hub: [llength [spine_block_cells u_reset_sync]] reset synchronizer cells added"

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows shorter than 4 um are dropped, which leaves the channels and the
# east and west margins as plain routing channels. The taps are the
# engine's own master: with another one at the top, sign-off's well check
# on the merged layout found none of the engines' 4,832 n-wells tied (run
# make-signoff-1), since it knows a tap by the masters of the top.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 4

write_db $out_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "die               %.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
puts $report [format "engine            %.3f x %.3f um" [expr {$engine_width / double($dbu)}] [expr {$engine_height / double($dbu)}]]
puts $report [format "channels          %.3f um" [expr {($column_pitch - $engine_width) / double($dbu)}]]
puts $report [format "margins           %.3f um east and west, %.3f um north and south" [expr {$margin_x / double($dbu)}] [expr {$margin_y / double($dbu)}]]
puts $report [format "spine band        %.3f .. %.3f um (%.3f um)" [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}] [expr {($spine_top - $spine_bottom) / double($dbu)}]]
foreach entry [engine_instances] {
  lassign $entry index inst
  set box [$inst getBBox]
  puts $report [format "engine %d  %-3s  x %8.3f  y %8.3f" $index [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts $report [format "fence %-10s x %8.3f .. %8.3f  y %8.3f .. %8.3f  cells %d" [$region getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [llength [[lindex [$region getGroups] 0] getInsts]]]
}
close $report
