# ----------------------------------------------------------------------------
# cts.tcl
# rae_cluster clock trunk, H-tree, register tree and repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/backend.tcl

read_db $out_dir/4_place.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $out_dir/reports

set_routing_range $::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_CEILING) \
  $::env(ROUTE_CLOCK_BOTTOM)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Engine clock pins
# ----------------------------------------------------------------------------

# The engines come off the register tree before it is built. They get the
# trunk and H-tree below, and the spine's registers are balanced to them.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
foreach entry [engine_instances] {
  [[lindex $entry 1] findITerm clk] disconnect
}

# The APB block's clk registers stand at the band's west end, 360 um from
# the centre, where the register tree reached them 85 ps after the hub. The
# network port's stand at the east end, and on the register tree they drew
# its root 135 um east of the hub, whose registers it then reached through
# long leaf wires, up to 80 ps late and at up to 110 ps of slew (run
# rae_cluster-route-5). Both groups come off it, and hang from the taps of
# columns 0 and 3 below.
proc detach_block_pins {prefix} {
  set pins {}
  foreach iterm [$::clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match ${prefix}.* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "cts: [llength $pins] clk registers of $prefix off the register tree"
  return $pins
}
set west_pins [detach_block_pins u_apb]
set east_pins [detach_block_pins u_net_port]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(CTS_TREE_ARGS) -repair_clock_nets

# The builder joins the port to its tree with a buffered wire. That wire is
# replaced by the trunk: the buffers that feed one pin each are removed, and
# the pins of the first net that fans out are the tree's top.
set top_net $clock_net
set feed_buffers {}
while {[llength [input_pins $top_net]] == 1} {
  set inst [[lindex [input_pins $top_net] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend feed_buffers $inst
  set top_net [[$inst findITerm Y] getNet]
}
set tree_top [input_pins $top_net]
foreach iterm $tree_top {
  $iterm disconnect
}
foreach inst $feed_buffers {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
if {[llength [$clock_net getITerms]] != 0} {
  error "the clock port still drives [llength [$clock_net getITerms]] pins besides the trunk"
}
puts "cts: [llength $feed_buffers] feed buffers removed, [llength $tree_top] pins at the tree's top"

proc connect_top {net} {
  foreach iterm $::tree_top {
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------------

proc add_buffer {name master input_net x y} {
  set net [add_clock_buffer $name $master $input_net [um $x] [um $y]]
  lappend ::trunk_nets $net
  return $net
}

set trunk_nets {}
lassign [band_bounds] band_low band_high
set band_centre [microns [expr {($band_low + $band_high) / 2}]]
set die_centre  [microns [expr {[[$block getDieArea] xMax] / 2}]]

# Buffers along a leg from (x0, y0) to (x1, y1), at most CTS_TRUNK_SPAN apart,
# the last at the leg's end. Returns the last buffer's net.
proc add_leg {name input_net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $::env(CTS_TRUNK_SPAN))))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set suffix [expr {$i == $count ? "" : "_$i"}]
    set net [add_buffer clkbuf_${name}${suffix} $::env(CTS_TRUNK_BUFFER) $net $x $y]
  }
  return $net
}

# The clock enters at the southwest corner. The first buffer stands in the
# south margin and the next at the west end of the band, straight above
# it, so the wire between them crosses engine 4 on M7. From there the
# trunk runs east along the band to the centre.
set south_row [lindex [engine_instances] 4]
set trunk_x   [expr {[microns [[[lindex $south_row 1] getBBox] xMin]] + 20.0}]
set net [add_buffer clkbuf_trunk_0 $::env(CTS_TRUNK_BUFFER) $clock_net $trunk_x 2.7]
set net [add_buffer clkbuf_trunk_1 $::env(CTS_TRUNK_BUFFER) $net $trunk_x $band_centre]
set centre_net [add_leg trunk_centre $net $trunk_x $band_centre $die_centre $band_centre]

# H-tree: one branch a half, one tap a column, each tap feeding the two
# engines of its column at their clk pins
set column_x {}
foreach entry [lrange [engine_instances] 0 3] {
  set box [[lindex $entry 1] getBBox]
  lappend column_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
foreach half {west east} columns {{0 1} {2 3}} {
  set x [expr {([lindex $column_x [lindex $columns 0]] + [lindex $column_x [lindex $columns 1]]) / 2}]
  set branch_net [add_leg branch_$half $centre_net $die_centre $band_centre $x $band_centre]
  foreach column $columns {
    set north [lindex [engine_instances] $column 1]
    set south [lindex [engine_instances] [expr {$column + 4}] 1]
    lassign [[$north findITerm clk] getAvgXY] found pin_x
    set tap_net [add_leg tap_$column $branch_net $x $band_centre [microns $pin_x] $band_centre]
    [$north findITerm clk] connect $tap_net
    [$south findITerm clk] connect $tap_net
  }
}

# The end blocks' registers: a strong buffer at their centre, fed from the
# tap of the column next to them through the delay chain that the balance
# below grows, and below it one buffer for each CTS_LEAF_SIZE registers in
# rows, since one buffer for all of the APB block's 167 reached 160 ps of
# slew at TT against the limit of 60 (run rae_cluster-route-5). Returns the
# strong buffer's input pin.
proc add_local_tree {name input_net iterms} {
  lassign [centre_of $iterms] x y
  set root_net [add_clock_buffer clkbuf_${name}_regs $::env(CTS_ROOT_BUFFER) $input_net $x $y]
  set sorted {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend sorted [list $pin_y $pin_x $iterm]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
  set size $::env(CTS_LEAF_SIZE)
  set leaves [expr {int(ceil([llength $sorted] / double($size)))}]
  set per_leaf [expr {int(ceil([llength $sorted] / double($leaves)))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lmap entry [lrange $sorted [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]] {lindex $entry 2}]
    lassign [centre_of $group] leaf_x leaf_y
    set leaf_net [add_clock_buffer clkbuf_${name}_leaf_$leaf $::env(CTS_LEAF_BUFFER) $root_net $leaf_x $leaf_y]
    foreach iterm $group {
      $iterm connect $leaf_net
    }
  }
  puts "cts: $name registers: [llength $iterms] on $leaves leaf buffers"
  return [[[ord::get_db_block] findInst clkbuf_${name}_regs] findITerm A]
}
set tap_0_net [[[$block findInst clkbuf_tap_0] findITerm Y] getNet]
set tap_3_net [[[$block findInst clkbuf_tap_3] findITerm Y] getNet]
set west_load [add_local_tree west $tap_0_net $west_pins]
set east_load [add_local_tree east $tap_3_net $east_pins]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The balance times the clock on the trunk's wire, M6 at its default width
# as the extraction sees it. The trunk's long legs carry most of the wire
# delay to the engines; the register trees' short leaf wires are timed a
# little fast by it.
# At the legal wide width (CTS_TRUNK_WIDTH = 0.16 um) the resistance falls
# with the width; the capacitance is an estimate, since the ECO balances
# the clock again on the extracted wires.
proc set_trunk_wire_rc {} {
  set width $::env(CTS_TRUNK_WIDTH)
  set resistance [expr {1.18619e-02 * 0.032 / $width}]
  set capacitance [expr {$width > 0.032 ? 2.2e-01 : 1.76146e-01}]
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_trunk_wire_rc
unset_clock_latency [get_clocks clk]
foreach entry [engine_instances] {
  unset_clock_latency [engine_clock_pin [lindex $entry 1]]
}

connect_top $centre_net
balance_clock 8.0 {estimate_parasitics -placement} $::env(CTS_BALANCE_BIAS)

# The stock tree's top has two pins: the tree of the hub's clock gates and
# the tree of the ungated registers, which the builder left about 60 ps
# ahead of the gated ones. The ungated tree gets a delay chain up to the
# gated registers' mean, and the engines are balanced again.
proc timing_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}
set west_sinks  [timing_pins $west_pins]
set east_sinks  [timing_pins $east_pins]
set gated_sinks {}
set ungated_top ""
foreach iterm $tree_top {
  set sinks [sinks_below $iterm]
  set gates [lsearch -all -inline -glob [lmap pin $sinks {get_property [get_cells -of_objects $pin] ref_name}] ICG*]
  if {[llength $gates] > 0} {
    continue
  }
  if {$ungated_top ne ""} {
    error "more than one ungated register tree at the tree's top"
  }
  set ungated_top   $iterm
  set ungated_sinks $sinks
}
if {$ungated_top eq ""} {
  error "no ungated register tree at the tree's top"
}
set ungated_names [lmap pin $ungated_sinks {get_full_name $pin}]
set end_names     [lmap pin [concat $west_sinks $east_sinks] {get_full_name $pin}]
foreach pin [spine_register_pins] {
  set name [get_full_name $pin]
  if {$name ni $ungated_names && $name ni $end_names} {
    lappend gated_sinks $pin
  }
}
puts "cts: [llength $ungated_sinks] ungated, [llength $gated_sinks] gated, [llength $west_sinks] u_apb and [llength $east_sinks] u_net_port clk registers"

# Below the gated tree the hub's clock gates reached their registers
# between 585 and 644 ps at SS, each gate's own registers within 10 ps
# (run rae_cluster-route-5). Each gate that is early gets delay buffers at
# its clock pin, up to the later gates.
balance_gates $gated_sinks {estimate_parasitics -placement} $::env(CTS_GATE_PERCENTILE) 5.0

delay_subtree ungated $ungated_top {estimate_parasitics -placement} $ungated_sinks \
  {mean_arrival $::gated_sinks} 8.0
balance_clock 8.0 {estimate_parasitics -placement} $::env(CTS_BALANCE_BIAS)

# The end blocks' registers to the mean of the others
set spine_sinks [concat $gated_sinks $ungated_sinks]
delay_subtree west $west_load {estimate_parasitics -placement} $west_sinks \
  {mean_arrival $::spine_sinks} 8.0
delay_subtree east $east_load {estimate_parasitics -placement} $east_sinks \
  {mean_arrival $::spine_sinks} 8.0

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------

# The trunk, branches and taps carry double spacing on M6 and M7, at the
# width CTS_TRUNK_WIDTH. The kit's width tables allow only 0.032 or 0.16 um
# and up on M6 and M7 (0.024 or 0.12 um on M4 and M5): a rule at double
# width left 143 RECTONLY violations on the trunk nets, 121 of them on M5,
# after the detailed route of run rae_cluster-route-7. The layers below M6
# keep their default width. A wire wider than 0.032 um needs 0.072 um of
# spacing, which the rule doubles. The values go in as layer and value
# pairs, since a "layer:value" list is read as a layer range.
set trunk_width $::env(CTS_TRUNK_WIDTH)
if {$trunk_width ni {0.032 0.16 0.288}} {
  error "cts: CTS_TRUNK_WIDTH is $trunk_width um, not a width that the kit allows on M6 and M7"
}
set trunk_spacing [expr {$trunk_width > 0.032 ? 0.144 : 0.064}]
set width   [list M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 $trunk_width M7 $trunk_width]
set spacing [list M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 $trunk_spacing M7 $trunk_spacing]
create_ndr -name clock_trunk -width $width -spacing $spacing
foreach layer {M6 M7} {
  set rule [[[ord::get_db_block] findNonDefaultRule clock_trunk] getLayerRule [[ord::get_db_tech] findLayer $layer]]
  if {[$rule getSpacing] < 2 * [[[ord::get_db_tech] findLayer $layer] getSpacing]} {
    error "cts: clock_trunk has [ord::dbu_to_microns [$rule getSpacing]] um spacing on $layer, less than double"
  }
  if {abs([ord::dbu_to_microns [$rule getWidth]] - $trunk_width) > 1e-6} {
    error "cts: clock_trunk is [ord::dbu_to_microns [$rule getWidth]] um wide on $layer, not $trunk_width"
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
check_placement -verbose

# The port budgets follow the built tree, so the constraints are read again
read_sdc $::env(SDC_FILE)
set_trunk_wire_rc
estimate_parasitics -placement
report_cluster_clock $reports/cts_clock_before_repair.txt [engine_clock_pins] [spine_register_pins]
report_corner_timing $reports/cts_timing_before_repair.txt
write_db $out_dir/objects/5_0_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup waits for the global route, whose layers the spine's long links
# depend on: the placement estimate times them on an average layer, three
# times the resistance of M6, and repair here only loaded them with buffers.
repair_hold $::env(HOLD_MARGIN) 25
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cluster_clock $reports/cts_clock.txt [engine_clock_pins] [spine_register_pins]
report_corner_timing $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $out_dir/5_cts.odb
