# LAYOUT PICTURE
# The place-and-route databases are passed on as DEF, and this picture is
# drawn from the newest DEF in a separate session.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach name {6_final.def 3_place.def 2_floorplan.def} {
  set def_file [file join $::env(RESULTS_DIR) $name]
  if { [file exists $def_file] } {
    break
  }
}
read_def $def_file
set ::image_file [file join $::env(REPORTS_DIR) [file rootname [file tail $def_file]].png]

# Display controls need the viewer, which is started offscreen.
proc draw_layout { } {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.1 $::image_file
}
gui::show draw_layout false
puts "Layout picture $::image_file from $def_file"
