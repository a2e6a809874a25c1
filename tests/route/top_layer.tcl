# ----------------------------------------------------------------------------
# top_layer.tcl
# Global route across one engine with a given routing range
# ----------------------------------------------------------------------------
#
# usage: ENGINE_LEF=... CEILING=M8|"" GUIDES=file openroad -exit top_layer.tcl
#
# One engine fills a die as wide as itself, and two nets run from the south
# to the north edge, so that every route crosses it. With CEILING empty the
# range is M2 to M7; with CEILING=M8 it is the flow's set_routing_range: M8
# joins the range at no capacity. The session prints M7's resources, the
# overflow and the guides by layer on one line.

set platform $::env(FLOW_HOME)/platforms/asap7
set ceiling  $::env(CEILING)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(ENGINE_LEF)
read_verilog [file dirname [file normalize [info script]]]/../cases/top_layer.v
link_design top_layer

set master [[ord::get_db] findMaster rae_engine]
set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0 + 15.12}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

set inst [odb::dbInst_create [ord::get_db_block] $master engine]
$inst setLocation 0 7560
$inst setPlacementStatus FIRM
foreach {name x y} [list a 50.016 0 b 50.016 $height c 150.0 0 d 150.0 $height] {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.5}
}

if {$ceiling eq ""} {
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
} else {
  set_routing_layers -signal M2-$ceiling
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment $ceiling 1.0
}

sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations 10 -guide_file $::env(GUIDES) -verbose
set log [sta::redirect_string_end]

if {![regexp -line {^M7\s+Vertical\s+\d+\s+(\d+)} $log -> resources] ||
    ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $log -> overflow]} {
  puts stderr "top_layer: router report not parsed"
  exit 2
}
set layers {}
set guides [open $::env(GUIDES)]
while {[gets $guides line] >= 0} {
  if {[llength $line] == 5} {
    dict incr layers [lindex $line 4]
  }
}
close $guides
puts "top_layer: m7_resources $resources overflow $overflow guides $layers"
