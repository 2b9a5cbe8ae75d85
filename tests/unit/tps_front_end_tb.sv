// ---------------------------------------------------------------------------
// tps_front_end_tb.sv : stream input and front end against a reference
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tps_front_end_tb;

  // ==========================================================================
  // Clock, reset and units
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                hs_tvalid;
  logic                hs_tready;
  logic [127:0]        hs_tdata;
  logic                hs_tlast;
  logic                hs_tuser;
  logic                cfg_request;
  logic                cfg_done;
  tps_pkg::frame_cfg_t cfg;
  logic                frame_error;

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

  logic                mk_valid;
  logic                mk_ready;
  logic [7:0]          mk_mask;
  logic [10:0]         mk_row;
  logic [6:0]          mk_word;
  logic                mk_row_first;
  logic                mk_row_last;
  logic                mk_frame_first;
  logic                mk_frame_last;
  tps_pkg::frame_cfg_t mk_cfg;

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
    .mk_row         (mk_row),
    .mk_word        (mk_word),
    .mk_row_first   (mk_row_first),
    .mk_row_last    (mk_row_last),
    .mk_frame_first (mk_frame_first),
    .mk_frame_last  (mk_frame_last),
    .mk_cfg         (mk_cfg)
  );

  // ==========================================================================
  // Expected words
  // ==========================================================================

  typedef struct packed {
    logic [7:0]          mask;
    logic [10:0]         row;
    logic [6:0]          word;
    logic                row_first;
    logic                row_last;
    logic                frame_first;
    logic                frame_last;
    tps_pkg::frame_cfg_t cfg;
  } mask_word_t;

  mask_word_t          expected_words [$];
  logic                expected_errors [$];
  tps_pkg::frame_cfg_t pending_cfgs [$];
  int                  errors = 0;
  int                  words_checked = 0;
  int                  frames_checked = 0;
  int                  stall_percent = 0;
  int                  gap_percent = 0;

  // windows at the vote boundary
  int                  windows_four = 0;
  int                  windows_five = 0;
  int                  windows_tied = 0;

  // heights of the frame being built, and its belt-relative values
  int unsigned heights [1024][1024];
  int          relative [1024][1024];

  function automatic longint floor_div_1024(input longint value);
    longint quotient;
    quotient = value / 1024;
    if (value % 1024 != 0 && value < 0) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic int pixel(input int x, input int y, input int width, input int height);
    if (x < 0 || y < 0 || x >= width || y >= height) begin
      return 0;
    end
    return relative[y][x];
  endfunction

  task automatic predict(input tps_pkg::frame_cfg_t frame, input logic framing_fault);
    int width;
    int height;
    int values [9];
    int count;
    int above;
    width  = 8 * int'(frame.width_words);
    height = int'(frame.height);

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        longint plane;
        longint level;
        plane = longint'(frame.plane_c)
              + floor_div_1024(longint'(frame.plane_a) * x + longint'(frame.plane_b) * y);
        level = longint'(heights[y][x]) - plane;
        relative[y][x] = (level < 0) ? 0 : (level > 4095) ? 4095 : int'(level);
      end
    end

    for (int y = 0; y < height + 9; y++) begin
      for (int w = 0; w < int'(frame.width_words); w++) begin
        mask_word_t word;
        word.mask        = '0;
        word.row         = 11'(y);
        word.word        = 7'(w);
        word.row_first   = w == 0;
        word.row_last    = w == int'(frame.width_words) - 1;
        word.frame_first = y == 0 && w == 0;
        word.frame_last  = y == height + 8 && w == int'(frame.width_words) - 1;
        word.cfg         = frame;
        for (int lane = 0; lane < 8; lane++) begin
          int x;
          x     = 8 * w + lane;
          count = 0;
          for (int j = -1; j <= 1; j++) begin
            for (int i = -1; i <= 1; i++) begin
              values[count] = pixel(x + i, y + j, width, height);
              count++;
            end
          end
          values.sort();
          word.mask[lane] = values[4] > int'(frame.threshold);

          if (y < height) begin
            above = 0;
            foreach (values[index]) begin
              above += int'(values[index] > int'(frame.threshold));
            end
            windows_four += int'(above == 4);
            windows_five += int'(above == 5);
            windows_tied += int'(values[4] == int'(frame.threshold));
          end
        end
        expected_words.push_back(word);
      end
    end
    expected_errors.push_back(framing_fault);
  endtask

  // ==========================================================================
  // Register copy
  // ==========================================================================

  initial begin
    cfg_done = 1'b0;
    forever begin
      @(negedge clk);
      if (rst_n && cfg_request) begin
        repeat ($urandom_range(1, 6)) @(negedge clk);
        if (pending_cfgs.size() == 0) begin
          $error("register copy requested with no frame pending");
          errors++;
        end else begin
          cfg      = pending_cfgs.pop_front();
          cfg_done = 1'b1;
          @(negedge clk);
          cfg_done = 1'b0;
          cfg      = tps_pkg::frame_cfg_t'({$urandom, $urandom, $urandom});
        end
      end
    end
  end

  // ==========================================================================
  // Height stream driver
  // ==========================================================================

  int unsigned waits;
  int unsigned first_take;
  int unsigned last_take;

  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    while ($urandom_range(0, 99) < gap_percent) begin
      @(negedge clk);
    end
    hs_tvalid = 1'b1;
    hs_tdata  = data;
    hs_tlast  = last;
    hs_tuser  = user;
    while (!hs_tready) begin
      waits++;
      @(negedge clk);
    end
    @(negedge clk);
    last_take = cycle;
    hs_tvalid = 1'b0;
    hs_tdata  = {4{$urandom}};
    hs_tlast  = 1'($urandom);
    hs_tuser  = 1'($urandom);
  endtask

  function automatic logic [127:0] beat_data(input int y, input int w);
    logic [127:0] data;
    data = {4{$urandom}};
    for (int lane = 0; lane < 8; lane++) begin
      data[16*lane +: 12] = 12'(heights[y][8*w+lane]);
    end
    return data;
  endfunction

  // Picture of a belt with boxes, or plain noise when boxes is 0.
  task automatic draw(input tps_pkg::frame_cfg_t frame, input int boxes, input int noise);
    int width;
    int height;
    width  = 8 * int'(frame.width_words);
    height = int'(frame.height);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        longint level;
        if (boxes == 0) begin
          level = $urandom_range(0, 4095);
        end else begin
          level = longint'(frame.plane_c)
                + floor_div_1024(longint'(frame.plane_a) * x + longint'(frame.plane_b) * y)
                + $urandom_range(0, noise);
        end
        heights[y][x] = (level < 0) ? 0 : (level > 4095) ? 4095 : int'(level);
      end
    end
    for (int box = 0; box < boxes; box++) begin
      int left;
      int top;
      int right;
      int bottom;
      int rise;
      left   = $urandom_range(0, width - 1);
      top    = $urandom_range(0, height - 1);
      right  = left + $urandom_range(0, 12);
      bottom = top + $urandom_range(0, 8);
      rise   = $urandom_range(50, 3000);
      for (int y = top; y <= bottom && y < height; y++) begin
        for (int x = left; x <= right && x < width; x++) begin
          heights[y][x] = (heights[y][x] + rise > 4095) ? 4095 : heights[y][x] + rise;
        end
      end
    end
  endtask

  // Heights one below, at and one above the threshold, on a flat belt.
  task automatic draw_near(input tps_pkg::frame_cfg_t frame);
    for (int y = 0; y < int'(frame.height); y++) begin
      for (int x = 0; x < 8 * int'(frame.width_words); x++) begin
        int level;
        case ($urandom_range(0, 3))
          0:       level = int'(frame.threshold) - 1;
          1:       level = int'(frame.threshold);
          default: level = int'(frame.threshold) + 1;
        endcase
        heights[y][x] = (level < 0) ? 0 : (level > 4095) ? 4095 : level;
      end
    end
  endtask

  function automatic tps_pkg::frame_cfg_t random_cfg(input int width_words, input int height,
                                                     input logic wide_plane);
    tps_pkg::frame_cfg_t frame;
    frame.width_words = 8'(width_words);
    frame.height      = 10'(height);
    if (wide_plane) begin
      frame.plane_a = 16'($urandom);
      frame.plane_b = 16'($urandom);
      frame.plane_c = 16'($urandom);
    end else begin
      frame.plane_a = 16'($signed($urandom_range(0, 8000)) - 4000);
      frame.plane_b = 16'($signed($urandom_range(0, 8000)) - 4000);
      frame.plane_c = 16'($signed($urandom_range(0, 1000)) - 200);
    end
    frame.threshold = 12'($urandom_range(0, 600));
    frame.depth     = 6'($urandom);
    return frame;
  endfunction

  // Junk beats go before the frame start, and a fault is put on one beat.
  typedef enum int {
    CLEAN,
    JUNK,
    EARLY_LAST,
    LATE_LAST,
    STRAY_USER
  } fault_t;

  task automatic send_frame(input tps_pkg::frame_cfg_t frame, input fault_t fault);
    int width_words;
    int height;
    int fault_row;
    int fault_word;
    width_words = int'(frame.width_words);
    height      = int'(frame.height);
    fault_row   = $urandom_range(0, height - 1);
    fault_word  = $urandom_range(0, width_words - 2);

    predict(frame, fault != CLEAN);
    pending_cfgs.push_back(frame);

    if (fault == JUNK) begin
      repeat ($urandom_range(1, 5)) begin
        send_beat({4{$urandom}}, 1'($urandom), 1'b0);
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int w = 0; w < width_words; w++) begin
        logic last;
        logic user;
        last = w == width_words - 1;
        user = y == 0 && w == 0;
        if (y == fault_row) begin
          if (fault == EARLY_LAST && w == fault_word) begin
            last = 1'b1;
          end
          if (fault == LATE_LAST && w == width_words - 1) begin
            last = 1'b0;
          end
          if (fault == STRAY_USER && w == fault_word + 1) begin
            user = 1'b1;
          end
        end
        send_beat(beat_data(y, w), last, user);
        if (y == 0 && w == 0) begin
          first_take = last_take;
          waits      = 0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    mk_ready = 1'b0;
    forever begin
      @(negedge clk);
      mk_ready = $urandom_range(0, 99) >= stall_percent;
    end
  end

  mask_word_t  last_offer;
  logic        last_stalled = 1'b0;
  logic        ignore_output = 1'b0;
  int unsigned mask_start;
  int unsigned mask_words;
  int unsigned mask_span;
  int unsigned foreground = 0;
  int unsigned flagged = 0;

  always @(posedge clk) begin
    if (rst_n && mk_valid && !ignore_output) begin
      mask_word_t seen;
      seen = '{mask: mk_mask, row: mk_row, word: mk_word, row_first: mk_row_first,
               row_last: mk_row_last, frame_first: mk_frame_first,
               frame_last: mk_frame_last, cfg: mk_cfg};
      if (last_stalled && seen != last_offer) begin
        $error("mask word changed while stalled");
        errors++;
      end
      last_offer   = seen;
      last_stalled = !mk_ready;
      if (mk_ready) begin
        if (expected_words.size() == 0) begin
          $error("unexpected mask word row %0d word %0d", mk_row, mk_word);
          errors++;
        end else begin
          mask_word_t expected;
          expected = expected_words.pop_front();
          words_checked++;
          if (expected.frame_first) begin
            mask_start = cycle;
            mask_words = 0;
          end
          mask_words++;
          foreground += $countones(mk_mask);
          if (expected.frame_last) begin
            mask_span = cycle - mask_start + 1;
          end
          if (seen != expected) begin
            if (errors < 20) begin
              $error("row %0d word %0d: mask %02x flags %b%b%b%b cfg %0s, expected row %0d word %0d mask %02x flags %b%b%b%b cfg %0s",
                     mk_row, mk_word, mk_mask, mk_row_first, mk_row_last, mk_frame_first,
                     mk_frame_last, (mk_cfg == expected.cfg) ? "same" : "different",
                     expected.row, expected.word, expected.mask, expected.row_first,
                     expected.row_last, expected.frame_first, expected.frame_last,
                     (mk_cfg == expected.cfg) ? "same" : "different");
            end
            errors++;
          end
        end
      end
    end else begin
      last_stalled = 1'b0;
    end
  end

  // The framing flag is taken when the frame's last slot leaves.
  logic error_due = 1'b0;
  logic error_expected;

  always @(posedge clk) begin
    if (error_due) begin
      flagged += int'(frame_error);
      if (frame_error !== error_expected) begin
        $error("frame_error %b, expected %b", frame_error, error_expected);
        errors++;
      end
      frames_checked++;
    end
    error_due = 1'b0;
    if (rst_n && sl_valid && sl_ready && sl_frame_last) begin
      if (expected_errors.size() == 0) begin
        $error("frame ended with no frame expected");
        errors++;
      end else begin
        error_due      = 1'b1;
        error_expected = expected_errors.pop_front();
      end
    end
  end

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((expected_words.size() != 0 || expected_errors.size() != 0) && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      $error("timeout with %0d words and %0d frames outstanding", expected_words.size(),
             expected_errors.size());
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed;

  initial begin
    tps_pkg::frame_cfg_t frame;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hs_tvalid = 1'b0;
    hs_tdata  = '0;
    hs_tlast  = 1'b0;
    hs_tuser  = 1'b0;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // full rate, 64 x 20
    frame = random_cfg(8, 20, 1'b0);
    draw(frame, 12, 40);
    send_frame(frame, CLEAN);
    drain();
    $display("64 x 20 at full rate: %0d waits inside the frame, %0d mask words in %0d cycles",
             waits, mask_words, mask_span);
    if (waits != 0 || mask_span != mask_words) begin
      $error("gap at full rate");
      errors++;
    end

    // back-to-back at full rate, where the copy is the only gap
    for (int frame_index = 0; frame_index < 4; frame_index++) begin
      int unsigned previous_last;
      previous_last = last_take;
      frame = random_cfg(2 + frame_index, 3 + frame_index, 1'b0);
      draw(frame, 4, 30);
      send_frame(frame, CLEAN);
      if (frame_index > 0) begin
        $display("%0d x %0d: %0d waits inside, next frame %0d cycles after the last beat",
                 8 * (2 + frame_index), 3 + frame_index, waits, first_take - previous_last);
      end
      if (waits != 0) begin
        $error("tready dropped inside a frame at full rate");
        errors++;
      end
    end
    drain();

    // 16 x 12 and 64 x 20 with backpressure, gaps and changed settings
    for (int frame_index = 0; frame_index < 24; frame_index++) begin
      int shape;
      shape         = $urandom_range(0, 3);
      stall_percent = (frame_index % 3 == 0) ? 0 : $urandom_range(10, 90);
      gap_percent   = (frame_index % 4 == 0) ? 0 : $urandom_range(5, 60);
      case (shape)
        0:       frame = random_cfg(2, 12, frame_index % 2 == 1);
        1:       frame = random_cfg(8, 20, frame_index % 2 == 1);
        2:       frame = random_cfg($urandom_range(2, 5), $urandom_range(1, 3), 1'b1);
        default: frame = random_cfg($urandom_range(2, 16), $urandom_range(1, 24), 1'b0);
      endcase
      draw(frame, (frame_index % 5 == 4) ? 0 : $urandom_range(1, 20), $urandom_range(0, 200));
      send_frame(frame, fault_t'(frame_index % 5));
      if (frame_index % 6 == 5) begin
        // idle input after a frame
        drain();
        repeat ($urandom_range(20, 200)) @(negedge clk);
      end
    end
    drain();

    // four and five values above the threshold, and values at it
    stall_percent = 25;
    gap_percent   = 10;
    windows_four  = 0;
    windows_five  = 0;
    windows_tied  = 0;
    for (int index = 0; index < 4; index++) begin
      frame         = random_cfg(4, 8, 1'b0);
      frame.plane_a = '0;
      frame.plane_b = '0;
      frame.plane_c = '0;
      case (index)
        0:       frame.threshold = 12'd0;
        1:       frame.threshold = 12'($urandom_range(1, 4093));
        2:       frame.threshold = 12'd4094;
        default: frame.threshold = 12'd4095;
      endcase
      draw_near(frame);
      send_frame(frame, CLEAN);
    end
    drain();
    $display("boundary windows: %0d with four values above, %0d with five, %0d with the median at the threshold",
             windows_four, windows_five, windows_tied);
    if (windows_four == 0 || windows_five == 0 || windows_tied == 0) begin
      $error("boundary frames missed a case");
      errors++;
    end

    // widest row, short frame
    stall_percent = 20;
    gap_percent   = 10;
    frame = random_cfg(128, 4, 1'b1);
    draw(frame, 30, 100);
    send_frame(frame, STRAY_USER);
    drain();

    // pixel reset inside a frame
    stall_percent = 30;
    gap_percent   = 0;
    frame = random_cfg(4, 30, 1'b0);
    draw(frame, 5, 50);
    pending_cfgs.push_back(frame);
    ignore_output = 1'b1;
    for (int beat = 0; beat < 37; beat++) begin
      send_beat(beat_data(beat / 4, beat % 4), beat % 4 == 3, beat == 0);
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ignore_output = 1'b0;
    repeat (3) @(negedge clk);
    if (frame_error !== 1'b0 || mk_valid !== 1'b0 || hs_tready !== 1'b0) begin
      $error("pixel reset left state behind");
      errors++;
    end
    frame = random_cfg(3, 7, 1'b1);
    draw(frame, 6, 50);
    send_frame(frame, CLEAN);
    drain();

    if (pending_cfgs.size() != 0) begin
      $error("%0d register copies never requested", pending_cfgs.size());
      errors++;
    end
    $display("checked %0d mask words (%0d foreground pixels) and %0d frame flags (%0d raised), %0d errors",
             words_checked, foreground, frames_checked, flagged, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "front end test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog expired");
  end

endmodule
