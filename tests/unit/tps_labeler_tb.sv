// ---------------------------------------------------------------------------
// tps_labeler_tb.sv : both labelers in lock step against the reference
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tps_labeler_tb;

  localparam int MAX_WORDS     = 262144;
  localparam int MAX_SUMMARIES = 65536;
  localparam int TIMEOUT       = 4000000;

  logic clk = 1'b0;
  logic rst_n;

  always #3.225 clk = ~clk;

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [151:0] stimulus       [MAX_WORDS];
  logic [79:0]  words_fg       [MAX_WORDS];
  logic [79:0]  words_core     [MAX_WORDS];
  logic [591:0] summaries_fg   [MAX_SUMMARIES];
  logic [591:0] summaries_core [MAX_SUMMARIES];
  logic [31:0]  counts         [2];
  string        directory;
  int           valid_percent;
  int           ready_percent;
  int           word_count;
  int           summary_count;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/labeler/vectors";
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/words_fg.hex"}, words_fg);
    $readmemh({directory, "/words_core.hex"}, words_core);
    $readmemh({directory, "/summaries_fg.hex"}, summaries_fg);
    $readmemh({directory, "/summaries_core.hex"}, summaries_core);
    $readmemh({directory, "/counts.hex"}, counts);
    word_count    = int'(counts[0]);
    summary_count = int'(counts[1]);
  end

  // ===========================================================================
  // Pixel stream
  // ===========================================================================

  logic                px_valid;
  logic                px_ready;
  logic                px_ready_core;
  logic [151:0]        px_beat;
  tps_pkg::frame_cfg_t px_cfg;
  int                  px_index;

  assign px_beat = stimulus[px_index];

  always_comb begin
    px_cfg             = '0;
    px_cfg.depth       = px_beat[23:18];
    px_cfg.width_words = px_beat[17:10];
    px_cfg.height      = px_beat[9:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_index <= 0;
      px_valid <= 1'b0;
    end else if (!px_valid || px_ready) begin
      int next;
      next = px_index + int'(px_valid);
      px_index <= next;
      px_valid <= (next < word_count) && ($urandom_range(99) < valid_percent);
    end
  end

  // ===========================================================================
  // Labelers and their label memory
  // ===========================================================================

  logic        lb_ready;
  logic        rs_ready;
  logic        fg_rd_en,   core_rd_en;
  logic [7:0]  fg_rd_addr, core_rd_addr;
  logic        fg_wr_en,   core_wr_en;
  logic [7:0]  fg_wr_addr, core_wr_addr;
  logic [47:0] fg_wr_data, core_wr_data;
  logic [95:0] rd_data;

  logic        fg_lb_valid, core_lb_valid;
  logic [10:0] fg_lb_row, core_lb_row;
  logic [6:0]  fg_lb_word, core_lb_word;
  logic [3:0]  fg_lb_flags, core_lb_flags;
  logic [47:0] fg_lb_label, core_lb_label;
  logic [7:0]  fg_lb_mask, core_lb_mask;

  logic         fg_rs_valid, core_rs_valid;
  logic [10:0]  fg_rs_row, core_rs_row;
  logic         fg_rs_frame_last, core_rs_frame_last;
  logic [63:0]  fg_rs_retired, core_rs_retired;
  logic [383:0] fg_rs_root, core_rs_root;
  logic [63:0]  fg_rs_closed, core_rs_closed;
  logic [63:0]  fg_rs_released, core_rs_released;
  logic         fg_rs_overflow, core_rs_overflow;

  tps_labeler #(.CORE(1'b0)) u_fg_labeler (
    .clk            (clk),
    .rst_n          (rst_n),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_row         (px_beat[145:135]),
    .px_word        (px_beat[134:128]),
    .px_row_first   (px_beat[147]),
    .px_row_last    (px_beat[146]),
    .px_frame_first (px_beat[149]),
    .px_frame_last  (px_beat[148]),
    .px_fg          (px_beat[127:120]),
    .px_dist        (px_beat[119:72]),
    .px_dist_up     (px_beat[71:24]),
    .px_cfg         (px_cfg),
    .mem_rd_en      (fg_rd_en),
    .mem_rd_addr    (fg_rd_addr),
    .mem_rd_data    (rd_data[47:0]),
    .mem_wr_en      (fg_wr_en),
    .mem_wr_addr    (fg_wr_addr),
    .mem_wr_data    (fg_wr_data),
    .lb_valid       (fg_lb_valid),
    .lb_ready       (lb_ready),
    .lb_row         (fg_lb_row),
    .lb_word        (fg_lb_word),
    .lb_row_first   (fg_lb_flags[3]),
    .lb_row_last    (fg_lb_flags[2]),
    .lb_frame_first (fg_lb_flags[1]),
    .lb_frame_last  (fg_lb_flags[0]),
    .lb_label       (fg_lb_label),
    .lb_mask        (fg_lb_mask),
    .rs_valid       (fg_rs_valid),
    .rs_ready       (rs_ready),
    .rs_row         (fg_rs_row),
    .rs_frame_last  (fg_rs_frame_last),
    .rs_retired     (fg_rs_retired),
    .rs_root        (fg_rs_root),
    .rs_closed      (fg_rs_closed),
    .rs_released    (fg_rs_released),
    .rs_overflow    (fg_rs_overflow)
  );

  tps_labeler #(.CORE(1'b1)) u_core_labeler (
    .clk            (clk),
    .rst_n          (rst_n),
    .px_valid       (px_valid),
    .px_ready       (px_ready_core),
    .px_row         (px_beat[145:135]),
    .px_word        (px_beat[134:128]),
    .px_row_first   (px_beat[147]),
    .px_row_last    (px_beat[146]),
    .px_frame_first (px_beat[149]),
    .px_frame_last  (px_beat[148]),
    .px_fg          (px_beat[127:120]),
    .px_dist        (px_beat[119:72]),
    .px_dist_up     (px_beat[71:24]),
    .px_cfg         (px_cfg),
    .mem_rd_en      (core_rd_en),
    .mem_rd_addr    (core_rd_addr),
    .mem_rd_data    (rd_data[95:48]),
    .mem_wr_en      (core_wr_en),
    .mem_wr_addr    (core_wr_addr),
    .mem_wr_data    (core_wr_data),
    .lb_valid       (core_lb_valid),
    .lb_ready       (lb_ready),
    .lb_row         (core_lb_row),
    .lb_word        (core_lb_word),
    .lb_row_first   (core_lb_flags[3]),
    .lb_row_last    (core_lb_flags[2]),
    .lb_frame_first (core_lb_flags[1]),
    .lb_frame_last  (core_lb_flags[0]),
    .lb_label       (core_lb_label),
    .lb_mask        (core_lb_mask),
    .rs_valid       (core_rs_valid),
    .rs_ready       (rs_ready),
    .rs_row         (core_rs_row),
    .rs_frame_last  (core_rs_frame_last),
    .rs_retired     (core_rs_retired),
    .rs_root        (core_rs_root),
    .rs_closed      (core_rs_closed),
    .rs_released    (core_rs_released),
    .rs_overflow    (core_rs_overflow)
  );

  // shared addresses and enables come from the foreground labeler
  logic [95:0] wr_data;

  assign wr_data = {core_wr_data, fg_wr_data};

  for (genvar m = 0; m < 3; m++) begin : g_label_ram
    tps_sram_2p_256x32 u_label_ram (
      .clk     (clk),
      .a_en    (fg_rd_en),
      .a_we    (1'b0),
      .a_addr  (fg_rd_addr),
      .a_wdata (32'd0),
      .a_wmask (32'd0),
      .a_rdata (rd_data[32 * m +: 32]),
      .b_en    (fg_wr_en),
      .b_we    (1'b1),
      .b_addr  (fg_wr_addr),
      .b_wdata (wr_data[32 * m +: 32]),
      .b_wmask ('1),
      .b_rdata ()
    );
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors;
  int word_index;
  int summary_index;
  int cycle;
  int row_start;
  int row_width;
  int gap_max;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("MISMATCH cycle %0d: %s", cycle, what);
  endfunction

  always_ff @(posedge clk) begin
    lb_ready <= ($urandom_range(99) < ready_percent);
    rs_ready <= ($urandom_range(99) < ready_percent);
  end

  // lock step
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if ({px_ready, fg_lb_valid, fg_rs_valid, fg_rd_en, fg_rd_addr, fg_wr_en, fg_wr_addr}
          !== {px_ready_core, core_lb_valid, core_rs_valid, core_rd_en, core_rd_addr,
               core_wr_en, core_wr_addr}) begin
        fail("the two labelers left lock step");
      end
    end
  end

  // labelled words
  always @(posedge clk) begin
    if (rst_n && fg_lb_valid && lb_ready) begin
      logic [79:0] fg_seen;
      logic [79:0] core_seen;
      fg_seen   = {fg_lb_row, fg_lb_word, fg_lb_flags, fg_lb_mask, fg_lb_label};
      core_seen = {core_lb_row, core_lb_word, core_lb_flags, core_lb_mask, core_lb_label};
      if (word_index >= word_count) begin
        fail("word beyond the stimulus");
      end else begin
        if (fg_seen !== words_fg[word_index]) begin
          fail($sformatf("fg word %0d: %h, expected %h", word_index, fg_seen, words_fg[word_index]));
        end
        if (core_seen !== words_core[word_index]) begin
          fail($sformatf("core word %0d: %h, expected %h", word_index, core_seen, words_core[word_index]));
        end
      end
      if (fg_lb_flags[3]) begin
        if (row_start >= 0 && row_width >= 8 && !fg_lb_flags[1]) begin
          gap_max = (cycle - row_start - row_width > gap_max) ? cycle - row_start - row_width : gap_max;
        end
        row_start = cycle;
      end
      if (fg_lb_flags[2]) row_width = int'(fg_lb_word) + 1;
      word_index++;
    end
  end

  // row-end summaries
  always @(posedge clk) begin
    if (rst_n && fg_rs_valid && rs_ready) begin
      logic [591:0] fg_seen;
      logic [591:0] core_seen;
      fg_seen   = {fg_rs_row, fg_rs_frame_last, fg_rs_overflow, 3'd0, fg_rs_retired,
                   fg_rs_closed, fg_rs_released, fg_rs_root};
      core_seen = {core_rs_row, core_rs_frame_last, core_rs_overflow, 3'd0, core_rs_retired,
                   core_rs_closed, core_rs_released, core_rs_root};
      if (summary_index >= summary_count) begin
        fail("summary beyond the reference");
      end else begin
        if (fg_seen !== summaries_fg[summary_index]) begin
          fail($sformatf("fg summary %0d (row %0d): %h, expected %h", summary_index, fg_rs_row,
                         fg_seen[591:384], summaries_fg[summary_index][591:384]));
        end
        if (core_seen !== summaries_core[summary_index]) begin
          fail($sformatf("core summary %0d (row %0d): %h, expected %h", summary_index, core_rs_row,
                         core_seen[591:384], summaries_core[summary_index][591:384]));
        end
      end
      summary_index++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    errors        = 0;
    word_index    = 0;
    summary_index = 0;
    cycle         = 0;
    row_start     = -1;
    row_width     = 0;
    gap_max       = 0;
    rst_n         = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    while ((word_index < word_count || summary_index < summary_count) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (word_index != word_count || summary_index != summary_count) begin
      fail($sformatf("%0d of %0d words and %0d of %0d summaries seen", word_index, word_count,
                     summary_index, summary_count));
    end
    $display("labeler: %0d words and %0d summaries in %0d cycles, valid %0d%%, ready %0d%%",
             word_index, summary_index, cycle, valid_percent, ready_percent);
    if (valid_percent == 100 && ready_percent == 100) begin
      $display("labeler: largest row gap %0d cycles at 8 words or more", gap_max);
    end
    $display("%0d passed, %0d failed", word_index + summary_index - errors, errors);
    if (errors != 0) $fatal(1, "labeler: %0d mismatches", errors);
    $finish;
  end

endmodule
