# ----------------------------------------------------------------------------
# picture.tcl : picture of the placed block
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build/place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible true

save_image -resolution 2.0 $build/place.png
save_image -resolution 5 $build/place_small.png
