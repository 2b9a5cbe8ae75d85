# ----------------------------------------------------------------------------
# config.tcl : dingle_tps floorplan, grid and scan settings
# ----------------------------------------------------------------------------

set design_top dingle_tps

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set macro_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Clock gates with a test enable stay where the RTL placed them; scan flops
# enter only through the scan stage.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Tie cells and their output pins, low first
set tie_cells {
    sg13g2_tielo L_LO
    sg13g2_tiehi L_HI
}

set site_name   CoreSite
set site_width  0.48
set row_height  3.78

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die of 1.5 to 1; the core sits 10 um inside it on every side.
set die_height   2064.0
set die_width    [expr {1.5 * $die_height}]
set core_margin  10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_halo 40.0

# Macro groups, found by master and instance name: group master instance.
# Macros of a group are ordered by the last number in their path.
set macro_groups {
    line   RM_IHPSG13_2P_256x32_* *u_front_end.u_line_ram_*.u_macro
    band   RM_IHPSG13_1P_256x48_* *u_distance.u_band_ram_*.u_macro
    label  RM_IHPSG13_2P_256x32_* *label_ram*.u_macro
    region RM_IHPSG13_1P_64x64_*  *u_splitter.u_region_ram.u_macro
}

# Columns from west to east. Each lists its macros from south to north as
# group:index:orientation. R0 puts the pins on the south edge, MX on the north.
set macro_columns {
    west   {line:0:MX  line:1:R0  line:2:MX  line:3:R0  line:4:MX  line:5:R0}
    middle {band:0:MX  band:1:R0  band:2:MX  band:3:R0  band:4:MX}
    east   {label:0:MX label:1:R0 label:2:MX region:0:R0}
}

# Rows of the strip that holds an SRAM's output registers
set capture_rows 4

# Logic strip kept below the line buffer for the AHB slave and its pins
set west_south_strip 150.0

# Macro-free corridor between the line buffer and the distance band
set corridor_width 420.0

# ----------------------------------------------------------------------------
# Pass-through bus
# ----------------------------------------------------------------------------

# Pins on every other Metal2 track. A via's landing on Metal3 is 0.29 um
# long, so the pads of neighbours at one track's pitch come 0.19 um apart,
# under the 0.21 um spacing. Metal4 carries supply straps over the bus.
set pt_pin_layer     Metal2
set pt_pin_pitch     0.96
set pt_track_pitch   0.48
set pt_track_offset  0.0
set pt_fence_height  150.0
set pt_fence_width   300.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports by edge; south-edge groups run from west to east, starting at the
# given offset from the die's corner.
set west_ports  {pix_clk pix_rst_n hs_*}
set east_ports  {ls_* ds_*}
set south_ahb_ports  {fab_clk fab_rst_n ahb_*}
set south_scan_ports {test_mode scan_en scan_in* scan_out*}
set south_ahb_start  40.0
set south_scan_start 440.0
set pin_pitch        2.0
set pin_layer_hor    Metal3
set pin_layer_ver    Metal2

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Loads that one tie cell may serve, the library's fanout limit, and the side
# of the square that they share
set tie_fanout          8
set tie_bin             40.0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

set cts_cluster_size    8
set cts_max_skew        0.30
set small_tree_sinks    10
set hold_margin         0.10
set tree_fanout_limit   8
set tree_roots          {scan_en test_mode pix_rst_n fab_rst_n}

# Pixel reset tree, built before repair from the synchroniser's last flop
set pix_reset_sync      {u_pix_reset.u_sync.q$_DFF_PN0_}
set reset_leaf_cell     sg13g2_buf_4
set reset_upper_cell    sg13g2_buf_8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment    0.30
set diode_cell          sg13g2_antennanp
set antenna_margin      10
set detail_layers       {Metal1 Metal5}

# Plain fill only, because the decap cells break M1.b
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set metal4_width      1.80
set metal4_pitch      75.6
set metal5_width      1.80
set metal5_pitch      75.6
set topmetal1_width   4.00
set topmetal1_pitch   100.8
set macro_metal5_width 2.00
set macro_metal5_pitch 20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Chains by clock: chains 0 to 6 on pix_clk, chain 7 on fab_clk
set scan_chains {
    pix_clk {0 1 2 3 4 5 6}
    fab_clk {7}
}
set sync_pattern     *sync.*
set scan_port_buffer sg13g2_buf_2
