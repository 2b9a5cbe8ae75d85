# ----------------------------------------------------------------------------
# picture.tcl : picture of the placed block
# ----------------------------------------------------------------------------

set build $::env(FLOW_BUILD)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

source flow/dingle_tps/config.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $build/place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible true

save_image -resolution 2.0 $build/place.png
save_image -resolution 5 $build/place_small.png
