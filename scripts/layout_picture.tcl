# Run as: IN=stage.odb OUT=picture.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# The GUI only draws inside its own event loop, so the picture is taken by a script that gui::show runs.
read_db $::env(IN)

set picture_script [file normalize [file join [file dirname [info script]] layout_picture_view.tcl]]
gui::show "source $picture_script" false
