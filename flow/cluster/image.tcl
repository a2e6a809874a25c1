# ----------------------------------------------------------------------------
# image.tcl
# Pictures of the placed or finished rae_cluster
# ----------------------------------------------------------------------------
#
# IMAGE_STAGE names the database (4_place or 6_final) and the pictures'
# prefix in reports/ (place or final).

set out_dir $::env(OUT_DIR)
set stage   [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set prefix  [expr {$stage eq "6_final" ? "final" : "place"}]
read_db $out_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Placed: cell outlines only. Taps and wires would hide the spine's fill,
# and cells are drawn only when they are at least a pixel tall. Finished:
# the signal wires on M2 to M7 over the cells, without the power grid.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {$prefix eq "final"} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Without an explicit area the whole-die picture is not written
save_image -width 4000 $out_dir/reports/$prefix.png \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Centre of the spine band, with the hub
set x_centre [expr {[$die xMax] / 2.0 / $dbu}]
set y_centre [expr {[$die yMax] / 2.0 / $dbu}]
save_image -width 2400 $out_dir/reports/${prefix}_hub.png \
  -area [list [expr {$x_centre - 120}] [expr {$y_centre - 45}] [expr {$x_centre + 120}] [expr {$y_centre + 45}]]
