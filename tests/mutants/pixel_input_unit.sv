// ---------------------------------------------------------------------------
// pixel_input_unit.sv : stream-in and front end as one proof unit
// ---------------------------------------------------------------------------

// The front end relies on the slot order that the stream-in forms, so the two
// are proved together, wired as in the block top.
module pixel_input_unit (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [127:0]        hs_tdata,
  input  logic                hs_tvalid,
  output logic                hs_tready,
  input  logic                hs_tlast,
  input  logic                hs_tuser,

  output logic                cfg_request,
  input  logic                cfg_done,
  input  tps_pkg::frame_cfg_t cfg,
  output logic                frame_error,

  output logic                mk_valid,
  input  logic                mk_ready,
  output logic [7:0]          mk_mask,
  output logic [7:0]          mk_barrier,
  output logic [7:0]          mk_barrier_up,
  output logic [10:0]         mk_row,
  output logic [6:0]          mk_word,
  output logic                mk_row_first,
  output logic                mk_row_last,
  output logic                mk_frame_first,
  output logic                mk_frame_last,
  output tps_pkg::frame_cfg_t mk_cfg
);

  logic                sl_valid;
  logic                sl_ready;
  logic [95:0]         sl_height;
  logic [10:0]         sl_row;
  logic [6:0]          sl_word;
  logic                sl_row_first;
  logic                sl_row_last;
  logic                sl_frame_first;
  logic                sl_frame_last;
  logic                sl_outside;
  tps_pkg::frame_cfg_t sl_cfg;

  tps_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .hs_tdata       (hs_tdata),
    .hs_tvalid      (hs_tvalid),
    .hs_tready      (hs_tready),
    .hs_tlast       (hs_tlast),
    .hs_tuser       (hs_tuser),
    .cfg_request    (cfg_request),
    .cfg_done       (cfg_done),
    .cfg            (cfg),
    .frame_error    (frame_error),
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
    .sl_cfg         (sl_cfg)
  );

  tps_front_end u_front_end (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .mk_barrier     (mk_barrier),
    .mk_barrier_up  (mk_barrier_up),
    .mk_row         (mk_row),
    .mk_word        (mk_word),
    .mk_row_first   (mk_row_first),
    .mk_row_last    (mk_row_last),
    .mk_frame_first (mk_frame_first),
    .mk_frame_last  (mk_frame_last),
    .mk_cfg         (mk_cfg)
  );

endmodule
