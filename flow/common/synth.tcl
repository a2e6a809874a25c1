# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of either level at SS
# ----------------------------------------------------------------------------

yosys -import

set top        $::env(LEVEL)
set out_dir    $::env(OUT_DIR)
set lib_dir    $::env(LIB_DIR)
set platform   $::env(PLATFORM_DIR)
set period_ps  $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir/reports $out_dir/objects

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavour gives the flops; ABC may use all of them.
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib
set icg_lib  $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

foreach lib [lsort -unique [concat $cell_libs [list $icg_lib] $macro_libs]] {
  read_liberty -lib $lib
}

# Cells ABC and the flop mapper leave alone. Flops keep to DFFHQN, whose
# SDFH twin is swapped in at the floorplan, so DFFHQx4 is barred too.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Read RTL
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register arrays become flops before any optimization, so that each element
# keeps its RTL name (tile_q[17][3]). A widened memory renumbers its words, and
# the sign-off RTL comparison then pairs flops of different entries.
yosys proc
memory_collect
memory_map

# Every flop gets a zero initial value, which the RTL comparison assumes for
# flops without reset. Otherwise Yosys ties a flop that is only ever loaded
# with one constant to that constant, and the RTL flop has no partner.
setundef -zero -init {t:$*dff*}

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------

# State machines keep their RTL encoding and state bit names
synth -top $top -run :fine -nofsm
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after their outputs, so that reports and the scan
# stitching see RTL names
yosys rename -wire

# The kit's flops have no initial value
setattr -unset init

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set main_vt [regsub {VT$} [lindex $::env(SYNTH_VT) 0] {}]
set constraints [open $out_dir/objects/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$main_vt"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/objects/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$main_vt H -locell TIELOx1_ASAP7_75t_$main_vt L

# Ports fed by a constant or by another port get a buffer, so that the
# netlist has no assign statements
insbuf -buf BUFx2_ASAP7_75t_$main_vt A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_args $liberty_args
foreach lib [concat [list $icg_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat -top $top -hierarchy {*}$stat_args

# Cells by module, from the report above. Instances of one module are
# uniquified by Yosys, so they are summed under the module's own name.
set report [open $out_dir/reports/synth_stat.txt r]
set module ""
set modules {}
while {[gets $report line] >= 0} {
  if {[regexp {^=== (\S+) ===} $line -> module]} continue
  if {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+(\d+)\s+\S+\s+cells$} $line -> total local]} {
    set name [lindex [split $module $] 0]
    dict incr modules $name,instances
    dict incr modules $name,cells $local
    if {$name eq $top} {
      set top_cells $total
    }
    set module ""
  }
}
close $report

set summary [open $out_dir/reports/synth_modules.txt w]
puts $summary [format "%-24s %10s %12s" module instances "own cells"]
foreach key [lsort [dict keys $modules *,instances]] {
  set name [lindex [split $key ,] 0]
  puts $summary [format "%-24s %10d %12d" $name [dict get $modules $key] [dict get $modules $name,cells]]
}
puts $summary [format "%-24s %10s %12d" "$top, all levels" "" $top_cells]
close $summary

# Mapped cells get public names before flattening, so that every cell keeps
# its instance path as a prefix (u_hub.*) for the floorplan's fences.
yosys rename -enumerate t:*

flatten
opt_clean -purge
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat_flat.txt stat {*}$stat_args

# OpenROAD reads no parameter list on a cell. The engine is instantiated
# with its defaults, so its black box is written without them.
foreach module $::env(SYNTH_BLACKBOXES) {
  setparam -unset TABLE_DEPTH t:$module
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
