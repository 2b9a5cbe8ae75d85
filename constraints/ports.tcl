# ----------------------------------------------------------------------------
# ports.tcl : port groups and port electrical settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Port groups by interface
# ----------------------------------------------------------------------------

set hs_inputs      [get_ports {hs_tdata[*] hs_tvalid hs_tlast hs_tuser}]
set hs_outputs     [get_ports hs_tready]
set stream_inputs  [get_ports {ls_tready ds_tready}]
set stream_outputs [get_ports {ls_tdata[*] ls_tvalid ls_tlast ls_tuser ds_tdata[*] ds_tvalid ds_tlast}]
set ahb_inputs     [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs    [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set pt_inputs      [get_ports {pt_in_data[*] pt_in_be[*] pt_in_valid}]
set pt_outputs     [get_ports {pt_out_data[*] pt_out_be[*] pt_out_valid}]

# Chains 0 to 6 shift on pix_clk, chain 7 on fab_clk
set scan_pix_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_pix_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_fab_inputs  [get_ports {scan_in[7]}]
set scan_fab_outputs [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_load         0.010        [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports *]
