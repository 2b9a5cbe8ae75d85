# ----------------------------------------------------------------------------
# layout.tcl : placed database of the register-check small case
# ----------------------------------------------------------------------------
# Only the netlist of the placed database matters to the register check, so
# the layout is a legal placement without power grid or routing.

set out $::env(CASE_BUILD)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEFS)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $out/synth.v
link_design regcase
read_sdc tests/regcheck/case.sdc
initialize_floorplan -die_area {0 0 330 330} -core_area {10 10 320 320} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.5
detailed_placement
write_db  $out/case.odb
write_def $out/case.def
