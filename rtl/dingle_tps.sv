// ---------------------------------------------------------------------------
// dingle_tps.sv : touching-parcel splitter, block top
// ---------------------------------------------------------------------------

module dingle_tps (
  // pixel clock and reset
  input  logic         pix_clk,
  input  logic         pix_rst_n,

  // fabric clock and bus reset
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // height stream in
  input  logic [127:0] hs_tdata,
  input  logic         hs_tvalid,
  output logic         hs_tready,
  input  logic         hs_tlast,
  input  logic         hs_tuser,

  // label stream out
  output logic [63:0]  ls_tdata,
  output logic         ls_tvalid,
  input  logic         ls_tready,
  output logic         ls_tlast,
  output logic         ls_tuser,

  // descriptor stream out
  output logic [63:0]  ds_tdata,
  output logic         ds_tvalid,
  input  logic         ds_tready,
  output logic         ds_tlast,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // frame-buffer write bus, passing through
  input  logic [255:0] pt_in_data,
  input  logic [31:0]  pt_in_be,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic [31:0]  pt_out_be,
  output logic         pt_out_valid,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
