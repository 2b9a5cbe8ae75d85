// ---------------------------------------------------------------------------
// tps_pkg.sv : shared sizes and the frame configuration
// ---------------------------------------------------------------------------

package tps_pkg;

  // sizes
  localparam int LANES        = 8;
  localparam int LABEL_BITS   = 6;
  localparam int LABELS       = 64;
  localparam int WORD_BITS    = 7;
  localparam int FLUSH_ROWS   = 10;

  // frame configuration, copied at frame start
  typedef struct packed {
    logic [7:0]         width_words;
    logic [9:0]         height;
    logic signed [15:0] plane_a;
    logic signed [15:0] plane_b;
    logic signed [15:0] plane_c;
    logic [11:0]        threshold;
    logic [5:0]         depth;
  } frame_cfg_t;

endpackage
