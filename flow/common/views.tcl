# ----------------------------------------------------------------------------
# views.tcl
# Timing view of the engine or the cluster at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/engine/corners.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the level above.
set out_dir $::env(OUT_DIR)
set corner  $::env(VIEW_CORNER)
set level   $::env(LEVEL)
set_thread_count $::env(THREADS)
read_corner_libraries $corner

# The cluster reads its engines' view of the same corner
if {$level eq "rae_cluster"} {
  read_liberty $::env(ENGINE_VIEW_$corner)
}

read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef

# The constraints are read without the port drivers, because the model
# would count the clock driver's delay into every arc, and the cluster
# times its own buffers at the engine pins.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set views_sdc $out_dir/objects/views_[string tolower $corner].sdc
file mkdir [file dirname $views_sdc]
set sdc [open $views_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc

set ::clock_tree_built 1
read_sdc $views_sdc

write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level \
  $out_dir/${level}_[string tolower $corner].lib
