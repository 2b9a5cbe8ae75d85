# ----------------------------------------------------------------------------
# picture.tcl : picture of the placed or routed block
# ----------------------------------------------------------------------------

source flow/setup.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build/$stage.def

# The display controls need the GUI, which cannot write an image here, so the
# pictures show every layer at the viewer's defaults.
save_image -resolution 2.0 $build/$stage.png
save_image -resolution 5 $build/${stage}_small.png
