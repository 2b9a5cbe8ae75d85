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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import tps_pkg::*;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // the lock-step assertions sample the reset as well
  /* verilator lint_off SYNCASYNCNET */
  logic pix_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  tps_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------

  frame_cfg_t  committed_cfg;
  logic        status_valid;
  logic [15:0] status_frame_count;
  logic [2:0]  status_flags;

  tps_ahb_regs u_ahb_regs (
    .clk                (fab_clk),
    .rst_n              (fab_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .committed          (committed_cfg),
    .status_valid       (status_valid),
    .status_frame_count (status_frame_count),
    .status_flags       (status_flags)
  );

  tps_passthru u_passthru (
    .clk       (fab_clk),
    .in_data   (pt_in_data),
    .in_be     (pt_in_be),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_be    (pt_out_be),
    .out_valid (pt_out_valid)
  );

  // -------------------------------------------------------------------------
  // Clock crossings
  // -------------------------------------------------------------------------

  logic       cfg_request;
  logic       cfg_done;
  frame_cfg_t frame_cfg;

  tps_cfg_cdc u_cfg_cdc (
    .test_mode (test_mode),
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .committed (committed_cfg),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_reset_n),
    .request   (cfg_request),
    .done      (cfg_done),
    .cfg       (frame_cfg)
  );

  logic        frame_done;
  logic [15:0] frames_completed;
  logic [2:0]  frame_flags;

  tps_status_cdc u_status_cdc (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .frame_done         (frame_done),
    .frames_completed   (frames_completed),
    .flags              (frame_flags),
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .status_valid       (status_valid),
    .status_frame_count (status_frame_count),
    .status_flags       (status_flags)
  );

  // -------------------------------------------------------------------------
  // Input and front end
  // -------------------------------------------------------------------------

  logic        frame_error;
  logic        frame_error_taken;
  logic        sl_valid;
  logic        sl_ready;
  logic [95:0] sl_height;
  logic [10:0] sl_row;
  logic [6:0]  sl_word;
  logic        sl_row_first;
  logic        sl_row_last;
  logic        sl_frame_first;
  logic        sl_frame_last;
  logic        sl_outside;
  frame_cfg_t  sl_cfg;

  tps_stream_in u_stream_in (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .hs_tdata          (hs_tdata),
    .hs_tvalid         (hs_tvalid),
    .hs_tready         (hs_tready),
    .hs_tlast          (hs_tlast),
    .hs_tuser          (hs_tuser),
    .cfg_request       (cfg_request),
    .cfg_done          (cfg_done),
    .cfg               (frame_cfg),
    .frame_error       (frame_error),
    .frame_error_taken (frame_error_taken),
    .sl_valid          (sl_valid),
    .sl_ready          (sl_ready),
    .sl_height         (sl_height),
    .sl_row            (sl_row),
    .sl_word           (sl_word),
    .sl_row_first      (sl_row_first),
    .sl_row_last       (sl_row_last),
    .sl_frame_first    (sl_frame_first),
    .sl_frame_last     (sl_frame_last),
    .sl_outside        (sl_outside),
    .sl_cfg            (sl_cfg)
  );

  logic        mk_valid;
  logic        mk_ready;
  logic [7:0]  mk_mask;
  logic [10:0] mk_row;
  logic [6:0]  mk_word;
  logic        mk_row_first;
  logic        mk_row_last;
  logic        mk_frame_first;
  logic        mk_frame_last;
  frame_cfg_t  mk_cfg;

  tps_front_end u_front_end (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .sl_valid       (sl_valid),
    .sl_ready       (sl_ready),
    .sl_height      (sl_height),
    .sl_row         (sl_row),
    .sl_word        (sl_word),
    .sl_row_first   (sl_row_first),
    .sl_row_last    (sl_row_last),
    .sl_frame_first (sl_frame_first),
    .sl_frame_last  (sl_frame_last),
    .sl_outside     (sl_outside),
    .sl_cfg         (sl_cfg),
    .mk_valid       (mk_valid),
    .mk_ready       (mk_ready),
    .mk_mask        (mk_mask),
    .mk_row         (mk_row),
    .mk_word        (mk_word),
    .mk_row_first   (mk_row_first),
    .mk_row_last    (mk_row_last),
    .mk_frame_first (mk_frame_first),
    .mk_frame_last  (mk_frame_last),
    .mk_cfg         (mk_cfg)
  );

  // -------------------------------------------------------------------------
  // Distance band
  // -------------------------------------------------------------------------

  logic        px_valid;
  logic        px_ready;
  logic [10:0] px_row;
  logic [6:0]  px_word;
  logic        px_row_first;
  logic        px_row_last;
  logic        px_frame_first;
  logic        px_frame_last;
  logic [7:0]  px_fg;
  logic [47:0] px_dist;
  logic [47:0] px_dist_up;
  frame_cfg_t  px_cfg;

  tps_distance u_distance (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .test_mode      (test_mode),
    .mk_valid       (mk_valid),
    .mk_ready       (mk_ready),
    .mk_mask        (mk_mask),
    .mk_row         (mk_row),
    .mk_word        (mk_word),
    .mk_row_first   (mk_row_first),
    .mk_row_last    (mk_row_last),
    .mk_frame_first (mk_frame_first),
    .mk_frame_last  (mk_frame_last),
    .mk_cfg         (mk_cfg),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_row         (px_row),
    .px_word        (px_word),
    .px_row_first   (px_row_first),
    .px_row_last    (px_row_last),
    .px_frame_first (px_frame_first),
    .px_frame_last  (px_frame_last),
    .px_fg          (px_fg),
    .px_dist        (px_dist),
    .px_dist_up     (px_dist_up),
    .px_cfg         (px_cfg)
  );

  // -------------------------------------------------------------------------
  // Labelers and label memory
  // -------------------------------------------------------------------------

  // The two labelers run in lock step, so one handshake serves both and
  // the foreground instance drives the shared label memory.

  logic         fg_px_ready;
  logic         core_px_ready;
  logic         fg_lb_valid;
  logic         core_lb_valid;
  logic         fg_rs_valid;
  logic         core_rs_valid;
  logic         lb_ready;
  logic         rs_ready;

  logic         fg_mem_rd_en;
  logic [7:0]   fg_mem_rd_addr;
  logic         fg_mem_wr_en;
  logic [7:0]   fg_mem_wr_addr;
  logic [47:0]  fg_mem_wr_data;
  logic         core_mem_rd_en;
  logic [7:0]   core_mem_rd_addr;
  logic         core_mem_wr_en;
  logic [7:0]   core_mem_wr_addr;
  logic [47:0]  core_mem_wr_data;
  logic [95:0]  label_rd_data;

  logic [10:0]  lb_row;
  logic [6:0]   lb_word;
  logic         lb_row_first;
  logic         lb_row_last;
  logic         lb_frame_first;
  logic         lb_frame_last;
  logic [47:0]  lb_fg_label;
  logic [7:0]   lb_fg;
  logic [47:0]  lb_split;
  logic [7:0]   lb_core;

  logic [10:0]  rs_row;
  logic         rs_frame_last;
  logic [63:0]  fg_retired;
  logic [383:0] fg_root;
  logic [63:0]  fg_closed;
  logic [63:0]  fg_released;
  logic         fg_overflow;
  logic [63:0]  split_retired;
  logic [383:0] split_root;
  logic [63:0]  split_closed;
  logic [63:0]  split_released;
  logic         split_overflow;

  // shadow copies of the lock-step outputs
  logic [10:0]  core_lb_row;
  logic [6:0]   core_lb_word;
  logic         core_lb_row_first;
  logic         core_lb_row_last;
  logic         core_lb_frame_first;
  logic         core_lb_frame_last;
  logic [10:0]  core_rs_row;
  logic         core_rs_frame_last;

  assign px_ready = fg_px_ready;

  tps_labeler #(.CORE(1'b0)) u_fg_labeler (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .px_valid       (px_valid),
    .px_ready       (fg_px_ready),
    .px_row         (px_row),
    .px_word        (px_word),
    .px_row_first   (px_row_first),
    .px_row_last    (px_row_last),
    .px_frame_first (px_frame_first),
    .px_frame_last  (px_frame_last),
    .px_fg          (px_fg),
    .px_dist        (px_dist),
    .px_dist_up     (px_dist_up),
    .px_cfg         (px_cfg),
    .mem_rd_en      (fg_mem_rd_en),
    .mem_rd_addr    (fg_mem_rd_addr),
    .mem_rd_data    (label_rd_data[47:0]),
    .mem_wr_en      (fg_mem_wr_en),
    .mem_wr_addr    (fg_mem_wr_addr),
    .mem_wr_data    (fg_mem_wr_data),
    .lb_valid       (fg_lb_valid),
    .lb_ready       (lb_ready),
    .lb_row         (lb_row),
    .lb_word        (lb_word),
    .lb_row_first   (lb_row_first),
    .lb_row_last    (lb_row_last),
    .lb_frame_first (lb_frame_first),
    .lb_frame_last  (lb_frame_last),
    .lb_label       (lb_fg_label),
    .lb_mask        (lb_fg),
    .rs_valid       (fg_rs_valid),
    .rs_ready       (rs_ready),
    .rs_row         (rs_row),
    .rs_frame_last  (rs_frame_last),
    .rs_retired     (fg_retired),
    .rs_root        (fg_root),
    .rs_closed      (fg_closed),
    .rs_released    (fg_released),
    .rs_overflow    (fg_overflow)
  );

  tps_labeler #(.CORE(1'b1)) u_core_labeler (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .px_valid       (px_valid),
    .px_ready       (core_px_ready),
    .px_row         (px_row),
    .px_word        (px_word),
    .px_row_first   (px_row_first),
    .px_row_last    (px_row_last),
    .px_frame_first (px_frame_first),
    .px_frame_last  (px_frame_last),
    .px_fg          (px_fg),
    .px_dist        (px_dist),
    .px_dist_up     (px_dist_up),
    .px_cfg         (px_cfg),
    .mem_rd_en      (core_mem_rd_en),
    .mem_rd_addr    (core_mem_rd_addr),
    .mem_rd_data    (label_rd_data[95:48]),
    .mem_wr_en      (core_mem_wr_en),
    .mem_wr_addr    (core_mem_wr_addr),
    .mem_wr_data    (core_mem_wr_data),
    .lb_valid       (core_lb_valid),
    .lb_ready       (lb_ready),
    .lb_row         (core_lb_row),
    .lb_word        (core_lb_word),
    .lb_row_first   (core_lb_row_first),
    .lb_row_last    (core_lb_row_last),
    .lb_frame_first (core_lb_frame_first),
    .lb_frame_last  (core_lb_frame_last),
    .lb_label       (lb_split),
    .lb_mask        (lb_core),
    .rs_valid       (core_rs_valid),
    .rs_ready       (rs_ready),
    .rs_row         (core_rs_row),
    .rs_frame_last  (core_rs_frame_last),
    .rs_retired     (split_retired),
    .rs_root        (split_root),
    .rs_closed      (split_closed),
    .rs_released    (split_released),
    .rs_overflow    (split_overflow)
  );

  // lock-step checks
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_px_ready == core_px_ready);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_lb_valid == core_lb_valid);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_rs_valid == core_rs_valid);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_mem_rd_en == core_mem_rd_en);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_mem_wr_en == core_mem_wr_en);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_mem_rd_en |-> fg_mem_rd_addr == core_mem_rd_addr);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) fg_mem_wr_en |-> fg_mem_wr_addr == core_mem_wr_addr);
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n)
                   fg_lb_valid |-> {lb_row, lb_word, lb_row_first, lb_row_last, lb_frame_first, lb_frame_last}
                                == {core_lb_row, core_lb_word, core_lb_row_first, core_lb_row_last,
                                    core_lb_frame_first, core_lb_frame_last});
  assert property (@(posedge pix_clk) disable iff (!pix_reset_n)
                   fg_rs_valid |-> {rs_row, rs_frame_last} == {core_rs_row, core_rs_frame_last});

  logic [95:0] label_wr_data;

  // port b only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] label_unused_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign label_wr_data = {core_mem_wr_data, fg_mem_wr_data};

  for (genvar bank = 0; bank < 3; bank++) begin : g_label_ram
    tps_sram_2p_256x32 u_label_ram (
      .clk     (pix_clk),
      .a_en    (fg_mem_rd_en),
      .a_we    (1'b0),
      .a_addr  (fg_mem_rd_addr),
      .a_wdata (32'd0),
      .a_wmask (32'd0),
      .a_rdata (label_rd_data[32*bank +: 32]),
      .b_en    (fg_mem_wr_en),
      .b_we    (1'b1),
      .b_addr  (fg_mem_wr_addr),
      .b_wdata (label_wr_data[32*bank +: 32]),
      .b_wmask ({32{1'b1}}),
      .b_rdata (label_unused_data[32*bank +: 32])
    );
  end

  // -------------------------------------------------------------------------
  // Splitter and descriptor stream
  // -------------------------------------------------------------------------

  logic        sp_lb_ready;
  logic        label_in_ready;
  logic        sp_ds_valid;
  logic        sp_ds_ready;
  logic [63:0] sp_ds_data;
  logic        sp_ds_last;

  // a word leaves the labelers only when both consumers take it
  assign lb_ready = sp_lb_ready && label_in_ready;

  tps_splitter u_splitter (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .test_mode         (test_mode),
    .lb_valid          (fg_lb_valid && label_in_ready),
    .lb_ready          (sp_lb_ready),
    .lb_row            (lb_row),
    .lb_word           (lb_word),
    .lb_row_first      (lb_row_first),
    .lb_row_last       (lb_row_last),
    .lb_frame_first    (lb_frame_first),
    .lb_frame_last     (lb_frame_last),
    .lb_split          (lb_split),
    .lb_fg_label       (lb_fg_label),
    .lb_fg             (lb_fg),
    .lb_core           (lb_core),
    .rs_valid          (fg_rs_valid),
    .rs_ready          (rs_ready),
    .rs_row            (rs_row),
    .rs_frame_last     (rs_frame_last),
    .fg_retired        (fg_retired),
    .fg_closed         (fg_closed),
    .fg_released       (fg_released),
    .fg_root           (fg_root),
    .fg_overflow       (fg_overflow),
    .split_retired     (split_retired),
    .split_closed      (split_closed),
    .split_released    (split_released),
    .split_root        (split_root),
    .split_overflow    (split_overflow),
    .frame_error       (frame_error),
    .frame_error_taken (frame_error_taken),
    .ds_valid          (sp_ds_valid),
    .ds_ready          (sp_ds_ready),
    .ds_data           (sp_ds_data),
    .ds_last           (sp_ds_last),
    .frame_done        (frame_done),
    .frames_completed  (frames_completed),
    .frame_flags       (frame_flags)
  );

  tps_stream_out #(.WIDTH(65), .DEPTH(16)) u_descriptor_out (
    .clk       (pix_clk),
    .rst_n     (pix_reset_n),
    .test_mode (test_mode),
    .in_valid  (sp_ds_valid),
    .in_ready  (sp_ds_ready),
    .in_data   ({sp_ds_last, sp_ds_data}),
    .out_valid (ds_tvalid),
    .out_ready (ds_tready),
    .out_data  ({ds_tlast, ds_tdata})
  );

  // -------------------------------------------------------------------------
  // Label stream
  // -------------------------------------------------------------------------

  logic [63:0] label_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_label_beat
    assign label_beat[8*lane +: 8] = {lb_core[lane], lb_fg[lane], lb_split[6*lane +: 6]};
  end

  tps_stream_out #(.WIDTH(66), .DEPTH(4)) u_label_out (
    .clk       (pix_clk),
    .rst_n     (pix_reset_n),
    .test_mode (test_mode),
    .in_valid  (fg_lb_valid && sp_lb_ready),
    .in_ready  (label_in_ready),
    .in_data   ({lb_frame_first, lb_row_last, label_beat}),
    .out_valid (ls_tvalid),
    .out_ready (ls_tready),
    .out_data  ({ls_tuser, ls_tlast, ls_tdata})
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // Chains are stitched by the layout flow, which connects scan_en and
  // scan_in and rewires these outputs.
  assign scan_out = 8'd0;

endmodule
