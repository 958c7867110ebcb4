# Layout picture of a database
proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1200}]
  save_image -resolution [expr {$height / $pixels}] $::env(IMAGE_PNG)
}

if {[info exists ::env(IMAGE_DB)]} {
  read_db $::env(IMAGE_DB)
}
gui::show save_layout_image false
puts "Image: $::env(IMAGE_PNG)"
