# Picture of a routed level

source [file join [file dirname [info script]] setup.tcl]
read_db $build/final.odb
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [expr {[[[ord::get_db_block] getBBox] getDY] / 1000.0}]
  save_image -resolution [expr {$height / 450.0}] $::build/reports/${::level}_routed.png
  puts "wrote $::build/reports/${::level}_routed.png"
} false
