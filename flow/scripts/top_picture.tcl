# Top layout picture

# Exit on any error, since the GUI would otherwise wait for input
if { [catch {
  source [file dirname [info script]]/common.tcl
  load_stage $::env(STAGE_DIR)/$::env(PICTURE_STAGE).odb

  # Cells, macros, pins and the top logic region, without the power grid
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2000 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(STAGE_DIR)/$::env(PICTURE_STAGE).png
} message] } {
  puts "picture: $message"
  exit 1
}
exit
