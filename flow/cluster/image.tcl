# ----------------------------------------------------------------------------
# image.tcl
# Pictures of the placed rae_cluster
# ----------------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
read_db $out_dir/4_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Cell outlines only. Taps and wires would hide the spine's fill, and cells
# are drawn only when they are at least a pixel tall.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Without an explicit area the whole-die picture is not written
save_image -width 4000 $out_dir/reports/place.png \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Centre of the spine band, with the hub
set x_centre [expr {[$die xMax] / 2.0 / $dbu}]
set y_centre [expr {[$die yMax] / 2.0 / $dbu}]
save_image -width 2400 $out_dir/reports/place_hub.png \
  -area [list [expr {$x_centre - 120}] [expr {$y_centre - 45}] [expr {$x_centre + 120}] [expr {$y_centre + 45}]]
