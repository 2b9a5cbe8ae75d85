# ----------------------------------------------------------------------------
# pdn.tcl : block power grid and macro supply straps
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $rail_width      -followpins
add_pdn_stripe -grid core -layer Metal4    -width $metal4_width    -pitch $metal4_pitch    -offset 10.0
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width    -pitch $metal5_pitch    -offset 10.0
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset 20.0

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross every
# macro from edge to edge and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells [lmap master $macro_masters { string cat $master }] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
    -offset [expr {$macro_metal5_pitch / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
