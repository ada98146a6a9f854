# CELLS AND MACROS, NO GRID
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# About 400 pixels across, to keep the committed picture small
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
save_image -resolution [expr {$width / 400.0}] $::env(OUT)
