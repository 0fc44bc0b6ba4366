source flow/lib/setup.tcl
load_database 6_final

# README layout picture
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/${block_name}_layout.png"}]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width 1000 $picture
  gui::hide
} false
