// ---------------------------------------------------------------------------
// tps_distance_tb.sv : self-checking testbench of tps_distance
// ---------------------------------------------------------------------------

module tps_distance_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "counts.svh"

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [39:0]  stimulus [STIMULUS_WORDS];
  logic [135:0] expected [EXPECTED_WORDS];
  logic [83:0]  configs [FRAMES];

  int in_rate  = 100;
  int out_rate = 100;
  int errors   = 0;
  int limit    = 200000;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                mk_valid = 1'b0;
  logic                mk_ready;
  logic [7:0]          mk_mask = '0;
  logic [10:0]         mk_row = '0;
  logic [6:0]          mk_word = '0;
  logic                mk_row_first = 1'b0;
  logic                mk_row_last = 1'b0;
  logic                mk_frame_first = 1'b0;
  logic                mk_frame_last = 1'b0;
  tps_pkg::frame_cfg_t mk_cfg = '0;
  logic                px_valid;
  logic                px_ready = 1'b0;
  logic [10:0]         px_row;
  logic [6:0]          px_word;
  logic                px_row_first;
  logic                px_row_last;
  logic                px_frame_first;
  logic                px_frame_last;
  logic [7:0]          px_fg;
  logic [47:0]         px_dist;
  logic [47:0]         px_dist_up;
  tps_pkg::frame_cfg_t px_cfg;

  // functional mode: clock gates follow their enables
  logic test_mode;

  assign test_mode = 1'b0;

  tps_distance dut (.*);

  always #3.225 clk = !clk;

  // ---------------------------------------------------------------------------
  // Mask words in
  // ---------------------------------------------------------------------------

  int  sent = 0;
  bit  moved = 1'b0;
  int  cycles = 0;
  int  held_off = 0;

  always @(posedge clk) begin
    moved = mk_valid && mk_ready;
    if (moved) begin
      sent++;
    end
    cycles++;
    if (mk_valid && !mk_ready) begin
      held_off++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && (!mk_valid || moved)) begin
      if (sent < STIMULUS_WORDS && $urandom_range(99) < in_rate) begin
        {mk_frame_first, mk_frame_last, mk_row_first, mk_row_last,
         mk_row, mk_word, mk_mask} = stimulus[sent][29:0];
        mk_cfg   = configs[stimulus[sent][37:30]];
        mk_valid = 1'b1;
      end else begin
        mk_valid = 1'b0;
      end
      moved = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel words out
  // ---------------------------------------------------------------------------

  int           received = 0;
  bit           waiting = 1'b0;
  logic [125:0] last_seen;

  function automatic logic [125:0] seen();
    return {px_frame_first, px_frame_last, px_row_first, px_row_last, px_row, px_word,
            px_fg, px_dist, px_dist_up};
  endfunction

  always @(negedge clk) begin
    px_ready = $urandom_range(99) < out_rate;
  end

  always @(posedge clk) begin
    if (waiting && (px_valid !== 1'b1 || seen() !== last_seen)) begin
      $error("output word changed while held");
      errors++;
    end
    waiting   = px_valid && !px_ready;
    last_seen = seen();
    if (px_valid && px_ready) begin
      logic [135:0] want;
      want = expected[received];
      if (seen() !== want[125:0]) begin
        errors++;
        if (errors <= 10) begin
          $error("word %0d: got row %0d word %0d flags %b fg %h dist %h up %h, want row %0d word %0d flags %b fg %h dist %h up %h",
                 received, px_row, px_word,
                 {px_frame_first, px_frame_last, px_row_first, px_row_last},
                 px_fg, px_dist, px_dist_up,
                 want[121:111], want[110:104], want[125:122], want[103:96],
                 want[95:48], want[47:0]);
        end
      end
      if (px_cfg !== configs[want[133:126]]) begin
        errors++;
        $error("word %0d: frame configuration differs", received);
      end
      received++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    void'($value$plusargs("in_rate=%d", in_rate));
    void'($value$plusargs("out_rate=%d", out_rate));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/config.hex"}, configs);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    while (received < EXPECTED_WORDS && cycles < limit) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);

    if (received != EXPECTED_WORDS) begin
      $error("received %0d of %0d words", received, EXPECTED_WORDS);
      errors++;
    end
    if (px_valid) begin
      $error("extra word after the last frame");
      errors++;
    end
    $display("tps_distance_tb: in %0d%% out %0d%%, %0d words in, %0d out, %0d cycles, %0d held off, %0d errors",
             in_rate, out_rate, sent, received, cycles, held_off, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
