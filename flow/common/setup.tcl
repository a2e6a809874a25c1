# ----------------------------------------------------------------------------
# setup.tcl
# OpenROAD session setup shared by every stage
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(LIB_DIR)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir/reports $out_dir/logs $out_dir/objects

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

proc read_layouts {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing views at SS
# ----------------------------------------------------------------------------

# Cell libraries come first, so that the session units are ps and fF
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Cell choice and parasitics, once the design is linked
# ----------------------------------------------------------------------------

# The platform bars the smallest drives to ease routing. Flops stay on the
# DFFHQN and SDFH families, and clock gates come from the RTL only.
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
  source $::platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Global routing takes the highest layer of its range as blocked over a
# hard macro. On a test die of one engine (183 x 140 um), M7 offered 77,169
# units of resource with M2 to M7 and 355,956 with M2 to M8, and a net
# across the engine went to the blocked M5 rather than M7. A level that
# routes over its macros on its top layer therefore names the layer above
# as its ceiling: that layer joins the range with no capacity, so the top
# layer keeps its tracks over the macros and no signal goes above it. The
# detailed router is held to the top layer by its own arguments.
proc set_routing_range {top adjustment {ceiling ""} {clock_bottom M4}} {
  set upper [expr {$ceiling eq "" ? $top : $ceiling}]
  set_routing_layers -signal M2-$upper -clock $clock_bottom-$upper
  set_global_routing_layer_adjustment M2-$top $adjustment
  if {$ceiling ne ""} {
    set_global_routing_layer_adjustment $ceiling 1.0
  }
}

# Detailed routing of the signal layers M2 to the top layer. The detailed
# router takes its range from set_routing_layers (its own layer arguments
# stop with DRT-0509), so the ceiling is taken off once global routing is
# done.
proc detailed_route_range {drc_report} {
  set top $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top -clock $::env(ROUTE_CLOCK_BOTTOM)-$top
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Mean location of a list of pins, in database units
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x_pin y_pin
    set x [expr {$x + $x_pin}]
    set y [expr {$y + $y_pin}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
