# ----------------------------------------------------------------------------
# setup.tcl
# OpenROAD session setup shared by every stage
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(LIB_DIR)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir/reports $out_dir/logs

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
