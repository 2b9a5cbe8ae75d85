// ---------------------------------------------------------------------------
// tps_splitter_tb.sv : self-checking testbench of the splitter
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tps_splitter_tb;

  localparam int POOL_FG    = 0;
  localparam int POOL_SPLIT = 1;
  localparam int FREE       = 0;
  localparam int ROOT       = 1;
  localparam int RETIRED    = 2;

  // ===========================================================================
  // Clock, reset and unit
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = !clk;

  logic         lb_valid = 1'b0;
  logic         lb_ready;
  logic [10:0]  lb_row = '0;
  logic [6:0]   lb_word = '0;
  logic         lb_row_first = 1'b0;
  logic         lb_row_last = 1'b0;
  logic         lb_frame_first = 1'b0;
  logic         lb_frame_last = 1'b0;
  logic [47:0]  lb_split = '0;
  logic [47:0]  lb_fg_label = '0;
  logic [7:0]   lb_fg = '0;
  logic [7:0]   lb_core = '0;

  logic         rs_valid = 1'b0;
  logic         rs_ready;
  logic [10:0]  rs_row = '0;
  logic         rs_frame_last = 1'b0;
  logic [63:0]  fg_retired = '0;
  logic [63:0]  fg_closed = '0;
  logic [63:0]  fg_released = '0;
  logic [383:0] fg_root = '0;
  logic         fg_overflow = 1'b0;
  logic [63:0]  split_retired = '0;
  logic [63:0]  split_closed = '0;
  logic [63:0]  split_released = '0;
  logic [383:0] split_root = '0;
  logic         split_overflow = 1'b0;
  logic         frame_error = 1'b0;

  logic         ds_valid;
  logic         ds_ready = 1'b0;
  logic [63:0]  ds_data;
  logic         ds_last;

  logic         frame_done;
  logic [15:0]  frames_completed;
  logic [2:0]   frame_flags;

  // functional mode: clock gates follow their enables
  logic test_mode;

  assign test_mode = 1'b0;

  tps_splitter dut (.*);

  // ===========================================================================
  // Stimulus and expectation queues
  // ===========================================================================

  typedef struct {
    int          gate;
    int          mode;
    logic [10:0] row;
    logic [6:0]  word;
    logic        row_first;
    logic        row_last;
    logic        frame_first;
    logic        frame_last;
    logic [47:0] split;
    logic [47:0] fg_label;
    logic [7:0]  fg;
    logic [7:0]  core;
  } word_item_t;

  typedef struct {
    int           words_needed;
    int           mode;
    logic [10:0]  row;
    logic         frame_last;
    logic [63:0]  fg_retired;
    logic [63:0]  fg_closed;
    logic [63:0]  fg_released;
    logic [383:0] fg_root;
    logic         fg_overflow;
    logic [63:0]  split_retired;
    logic [63:0]  split_closed;
    logic [63:0]  split_released;
    logic [383:0] split_root;
    logic         split_overflow;
    logic         frame_error;
  } summary_item_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    int          mode;
  } beat_item_t;

  word_item_t    word_queue [$];
  summary_item_t summary_queue [$];
  beat_item_t    beat_queue [$];
  logic [18:0]   done_queue [$];

  int words_made;
  int summaries_made;
  int words_accepted;
  int summaries_accepted;
  int frames_made;
  int errors;
  int beats_checked;
  int records_checked [16];

  // coverage of the cases that matter
  int reused_next_row;
  int most_labels_row;
  int most_released;
  int overflow_frames;
  int error_frames;
  int word_stalls;
  int beat_stalls;

  // Traffic modes set how fast each side runs, per frame.
  localparam int MODES = 5;
  int word_rate    [MODES] = '{100, 70, 100, 100, 40};
  int summary_rate [MODES] = '{100, 50, 100, 100, 30};
  int ready_rate   [MODES] = '{100, 60, 100, 25, 90};
  int lead_rows    [MODES] = '{1000, 2, 1000, 3, 1};
  int steady_stalls;
  int steady_words;

  // ===========================================================================
  // Reference statistics
  // ===========================================================================

  int          region_valid  [64];
  int          region_area   [64];
  int          region_x_min  [64];
  int          region_x_max  [64];
  int          region_y_min  [64];
  int          region_y_max  [64];
  int          region_parent [64];
  int          region_released [64];
  int          frame_number;

  function automatic logic [63:0] record(input int kind, input int label, input int other, input int row);
    return {4'(kind), 6'(label), 6'(other), 10'(row), 38'd0};
  endfunction

  function automatic logic [63:0] first_beat(input int label);
    return {4'd1, 6'(label), 6'(region_parent[label]), 20'(region_area[label]), 12'd0, 16'd0};
  endfunction

  function automatic logic [63:0] second_beat(input int label);
    return {4'd2, 10'(region_x_min[label]), 10'(region_x_max[label]),
            10'(region_y_min[label]), 10'(region_y_max[label]), 20'd0};
  endfunction

  task automatic expect_beat(input logic [63:0] data, input logic last, input int mode);
    beat_item_t beat;
    beat.data = data;
    beat.last = last;
    beat.mode = mode;
    beat_queue.push_back(beat);
  endtask

  task automatic reference_word(input word_item_t item);
    for (int lane = 0; lane < 8; lane++) begin
      int label;
      int x;
      label = int'(item.split[6*lane +: 6]);
      x     = 8 * int'(item.word) + lane;
      if (label != 0) begin
        if (region_valid[label] == 0) begin
          if (region_released[label] == int'(item.row) - 1)
            reused_next_row++;
          region_valid[label]  = 1;
          region_area[label]   = 0;
          region_x_min[label]  = x;
          region_x_max[label]  = x;
          region_y_min[label]  = int'(item.row);
          region_parent[label] = int'(item.fg_label[6*lane +: 6]);
        end
        region_area[label]  = region_area[label] + 1;
        region_x_min[label] = (x < region_x_min[label]) ? x : region_x_min[label];
        region_x_max[label] = (x > region_x_max[label]) ? x : region_x_max[label];
        region_y_max[label] = int'(item.row);
      end
    end
  endtask

  task automatic reference_summary(input summary_item_t item, input int mode);
    int released;
    released = 0;
    for (int label = 1; label < 64; label++)
      if (item.fg_retired[label])
        expect_beat(record(4, label, int'(item.fg_root[6*label +: 6]), int'(item.row)), 1'b0, mode);
    for (int label = 1; label < 64; label++)
      if (item.fg_closed[label])
        expect_beat(record(5, label, 0, int'(item.row)), 1'b0, mode);
    for (int label = 1; label < 64; label++)
      if (item.split_retired[label])
        expect_beat(record(3, label, int'(item.split_root[6*label +: 6]), int'(item.row)), 1'b0, mode);
    for (int label = 1; label < 64; label++)
      if (item.split_released[label]) begin
        if (region_valid[label] == 0) begin
          $display("testbench: label %0d released with no pixel", label);
          errors++;
        end
        expect_beat(first_beat(label), 1'b0, mode);
        expect_beat(second_beat(label), 1'b0, mode);
        region_valid[label]    = 0;
        region_released[label] = int'(item.row);
        released++;
      end
    most_released = (released > most_released) ? released : most_released;
    if (item.frame_last) begin
      expect_beat({4'd15, 16'(frame_number), item.frame_error, item.fg_overflow,
                   item.split_overflow, 41'd0}, 1'b1, mode);
      frame_number++;
      done_queue.push_back({16'(frame_number), item.split_overflow, item.fg_overflow, item.frame_error});
      overflow_frames += int'(item.split_overflow || item.fg_overflow);
      error_frames    += int'(item.frame_error);
    end
  endtask

  // ===========================================================================
  // Label pools of both labelers
  // ===========================================================================

  int pool_state [2][64];
  int pool_root  [2][64];
  int pool_fresh [2][64];
  bit pool_overflow [2];

  task automatic pool_clear();
    for (int pool = 0; pool < 2; pool++) begin
      pool_overflow[pool] = 1'b0;
      for (int label = 0; label < 64; label++) begin
        pool_state[pool][label] = FREE;
        pool_root[pool][label]  = 0;
      end
    end
  endtask

  // Retire the larger of two roots into the smaller, keeping the table flat.
  task automatic pool_merge(input int pool, input int a, input int b,
                            inout logic [63:0] appear, inout logic [63:0] retired,
                            input int stored_percent);
    int survivor;
    int loser;
    survivor = (pool_root[pool][a] < pool_root[pool][b]) ? pool_root[pool][a] : pool_root[pool][b];
    loser    = (pool_root[pool][a] < pool_root[pool][b]) ? pool_root[pool][b] : pool_root[pool][a];
    if (survivor == loser)
      return;
    for (int label = 1; label < 64; label++)
      if (pool_state[pool][label] != FREE && pool_root[pool][label] == loser)
        pool_root[pool][label] = survivor;
    pool_state[pool][loser] = RETIRED;
    retired[loser] = 1'b1;
    appear[survivor] = 1'b1;
    if (pool_fresh[pool][loser] == 0 && appear[loser] && $urandom_range(99) >= stored_percent)
      appear[loser] = 1'b0;
  endtask

  // One row end of one labeler: which labels have pixels, and the summary sets.
  task automatic pool_row(input int pool, input bit last_row, input int lanes,
                          input int new_groups, input int keep_percent, input int merges,
                          input bit chain, input int stored_percent,
                          output logic [63:0] appear, output logic [63:0] retired,
                          output logic [63:0] closed, output logic [63:0] released,
                          output logic [383:0] roots);
    int count;
    int members [$];
    appear   = '0;
    retired  = '0;
    closed   = '0;
    released = '0;
    roots    = '0;
    count    = 0;

    // labels retired in an earlier row have no pixel now
    for (int label = 1; label < 64; label++) begin
      pool_fresh[pool][label] = 0;
      if (pool_state[pool][label] == RETIRED)
        released[label] = 1'b1;
    end

    // continuing roots and new groups
    if (!last_row) begin
      for (int label = 1; label < 64; label++)
        if (pool_state[pool][label] == ROOT && count < lanes - new_groups &&
            $urandom_range(99) < keep_percent) begin
          appear[label] = 1'b1;
          count++;
        end
      for (int group = 0; group < new_groups && count < lanes; group++) begin
        int found;
        found = 0;
        for (int label = 63; label >= 1; label--)
          if (pool_state[pool][label] == FREE && !released[label])
            found = label;
        if (found == 0) begin
          pool_overflow[pool] = 1'b1;
        end else begin
          pool_state[pool][found] = ROOT;
          pool_root[pool][found]  = found;
          pool_fresh[pool][found] = 1;
          appear[found] = 1'b1;
          count++;
        end
      end

      // merges between roots that have pixels in this row
      for (int label = 1; label < 64; label++)
        if (appear[label] && pool_state[pool][label] == ROOT)
          members.push_back(label);
      if (chain) begin
        for (int index = members.size() - 1; index > 0; index--)
          pool_merge(pool, members[index], members[index - 1], appear, retired, stored_percent);
      end else if (members.size() > 1) begin
        for (int merge = 0; merge < merges; merge++)
          pool_merge(pool, members[$urandom_range(members.size() - 1)],
                     members[$urandom_range(members.size() - 1)], appear, retired, stored_percent);
      end
    end

    // row end
    for (int label = 1; label < 64; label++) begin
      if (pool_state[pool][label] != FREE)
        roots[6*label +: 6] = 6'(pool_root[pool][label]);
      if (pool_state[pool][label] == ROOT && !appear[label]) begin
        closed[label]   = 1'b1;
        released[label] = 1'b1;
      end
      if (retired[label] && !appear[label])
        released[label] = 1'b1;
    end
    for (int label = 1; label < 64; label++)
      if (released[label])
        pool_state[pool][label] = FREE;
  endtask

  // ===========================================================================
  // Frame builder
  // ===========================================================================

  // row plans
  int plan_new    [2];
  int plan_keep   [2];
  int plan_merges [2];
  bit plan_chain  [2];
  int plan_stored;
  int plan_fill;

  function automatic int pick(input logic [63:0] set);
    int members [$];
    for (int label = 1; label < 64; label++)
      if (set[label])
        members.push_back(label);
    if (members.size() == 0)
      return 0;
    return members[$urandom_range(members.size() - 1)];
  endfunction

  task automatic push_word(input int mode, input int row, input int word, input int width,
                           input int height, input logic [47:0] split, input logic [47:0] fg_label);
    word_item_t item;
    item.gate        = summaries_made;
    item.mode        = mode;
    item.row         = 11'(row);
    item.word        = 7'(word);
    item.row_first   = word == 0;
    item.row_last    = word == width - 1;
    item.frame_first = word == 0 && row == 0;
    item.frame_last  = word == width - 1 && row == height - 1;
    item.split       = split;
    item.fg_label    = fg_label;
    for (int lane = 0; lane < 8; lane++) begin
      item.fg[lane]   = fg_label[6*lane +: 6] != 0 || split[6*lane +: 6] != 0;
      item.core[lane] = split[6*lane +: 6] != 0 && $urandom_range(1) == 1;
    end
    word_queue.push_back(item);
    words_made++;
    reference_word(item);
  endtask

  task automatic push_summary(input int mode, input int row, input bit last_row, input bit error,
                              input logic [63:0] fg_retired_set, input logic [63:0] fg_closed_set,
                              input logic [63:0] fg_released_set, input logic [383:0] fg_roots,
                              input logic [63:0] split_retired_set, input logic [63:0] split_closed_set,
                              input logic [63:0] split_released_set, input logic [383:0] split_roots);
    summary_item_t item;
    item.words_needed   = words_made;
    item.mode           = mode;
    item.row            = 11'(row);
    item.frame_last     = last_row;
    item.fg_retired     = fg_retired_set;
    item.fg_closed      = fg_closed_set;
    item.fg_released    = fg_released_set;
    item.fg_root        = fg_roots;
    item.fg_overflow    = last_row && pool_overflow[POOL_FG];
    item.split_retired  = split_retired_set;
    item.split_closed   = split_closed_set;
    item.split_released = split_released_set;
    item.split_root     = split_roots;
    item.split_overflow = last_row && pool_overflow[POOL_SPLIT];
    item.frame_error    = last_row && error;
    summary_queue.push_back(item);
    summaries_made++;
    reference_summary(item, mode);
  endtask

  // Rows from the label pools, with pixels spread over each label's own span
  // of words and the parent labels drawn from the foreground labels in use.
  task automatic build_row(input int mode, input int row, input int width, input int height);
    logic [63:0]  split_appear;
    logic [63:0]  fg_appear;
    logic [63:0]  split_sets [3];
    logic [63:0]  fg_sets [3];
    logic [383:0] split_roots;
    logic [383:0] fg_roots;
    int           span_start [64];
    int           span_end   [64];
    int           fg_of      [64];
    int           lane_label [];
    int           lane_fg    [];
    int           lanes;
    lanes = 8 * width;

    pool_row(POOL_SPLIT, 1'b0, lanes, plan_new[POOL_SPLIT], plan_keep[POOL_SPLIT],
             plan_merges[POOL_SPLIT], plan_chain[POOL_SPLIT], plan_stored,
             split_appear, split_sets[0], split_sets[1], split_sets[2], split_roots);
    if ($countones(split_appear) > most_labels_row)
      most_labels_row = $countones(split_appear);
    pool_row(POOL_FG, 1'b0, lanes, (split_appear != 0 && plan_new[POOL_FG] == 0) ? 1 : plan_new[POOL_FG],
             plan_keep[POOL_FG], plan_merges[POOL_FG], plan_chain[POOL_FG], plan_stored,
             fg_appear, fg_sets[0], fg_sets[1], fg_sets[2], fg_roots);

    lane_label = new[lanes];
    lane_fg    = new[lanes];
    for (int lane = 0; lane < lanes; lane++) begin
      lane_label[lane] = 0;
      lane_fg[lane]    = 0;
    end

    // one pixel per label first, then random fill inside the spans
    for (int label = 1; label < 64; label++) begin
      if (split_appear[label]) begin
        int slot;
        span_start[label] = $urandom_range(width - 1);
        span_end[label]   = span_start[label] + $urandom_range(width - 1 - span_start[label]);
        fg_of[label]      = pick(fg_appear);
        slot = 8 * $urandom_range(span_start[label], span_end[label]) + $urandom_range(7);
        while (lane_label[slot] != 0)
          slot = (slot + 1) % lanes;
        lane_label[slot] = label;
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane_label[lane] == 0 && $urandom_range(99) < plan_fill) begin
        int candidate;
        candidate = pick(split_appear);
        if (candidate != 0 && lane / 8 >= span_start[candidate] && lane / 8 <= span_end[candidate])
          lane_label[lane] = candidate;
      end
      if (lane_label[lane] != 0)
        lane_fg[lane] = ($urandom_range(99) < 75) ? fg_of[lane_label[lane]] : pick(fg_appear);
      else if ($urandom_range(99) < 20)
        lane_fg[lane] = pick(fg_appear);
    end

    for (int word = 0; word < width; word++) begin
      logic [47:0] split;
      logic [47:0] fg_label;
      for (int lane = 0; lane < 8; lane++) begin
        split[6*lane +: 6]    = 6'(lane_label[8*word + lane]);
        fg_label[6*lane +: 6] = 6'(lane_fg[8*word + lane]);
      end
      push_word(mode, row, word, width, height, split, fg_label);
    end

    push_summary(mode, row, 1'b0, 1'b0, fg_sets[0], fg_sets[1], fg_sets[2], fg_roots,
                 split_sets[0], split_sets[1], split_sets[2], split_roots);
  endtask

  task automatic build_last_row(input int mode, input int height, input bit error);
    logic [63:0]  split_appear;
    logic [63:0]  fg_appear;
    logic [63:0]  split_sets [3];
    logic [63:0]  fg_sets [3];
    logic [383:0] split_roots;
    logic [383:0] fg_roots;
    pool_row(POOL_SPLIT, 1'b1, 0, 0, 0, 0, 1'b0, 0,
             split_appear, split_sets[0], split_sets[1], split_sets[2], split_roots);
    pool_row(POOL_FG, 1'b1, 0, 0, 0, 0, 1'b0, 0,
             fg_appear, fg_sets[0], fg_sets[1], fg_sets[2], fg_roots);
    push_summary(mode, height, 1'b1, error, fg_sets[0], fg_sets[1], fg_sets[2], fg_roots,
                 split_sets[0], split_sets[1], split_sets[2], split_roots);
  endtask

  task automatic plan(input int split_new, input int split_keep, input int split_merges,
                      input bit split_chain, input int fill);
    plan_new[POOL_SPLIT]    = split_new;
    plan_keep[POOL_SPLIT]   = split_keep;
    plan_merges[POOL_SPLIT] = split_merges;
    plan_chain[POOL_SPLIT]  = split_chain;
    plan_new[POOL_FG]       = $urandom_range(2);
    plan_keep[POOL_FG]      = 80;
    plan_merges[POOL_FG]    = $urandom_range(1);
    plan_chain[POOL_FG]     = 1'b0;
    plan_stored             = 50;
    plan_fill               = fill;
  endtask

  task automatic start_frame();
    pool_clear();
    for (int label = 0; label < 64; label++) begin
      region_valid[label]    = 0;
      region_released[label] = -2;
    end
    frames_made++;
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================

  task automatic check_hand(input string name, input int first, input logic [63:0] wanted [$]);
    if (beat_queue.size() - first != wanted.size()) begin
      $display("testbench: %s gives %0d beats, not %0d", name, beat_queue.size() - first, wanted.size());
      errors++;
    end else begin
      for (int index = 0; index < wanted.size(); index++)
        if (beat_queue[first + index].data != wanted[index]) begin
          $display("testbench: %s beat %0d is %h, not %h", name, index,
                   beat_queue[first + index].data, wanted[index]);
          errors++;
        end
    end
  endtask

  // Two words a row, written out by hand. Label 2 closes in row 1 and is
  // allocated again in row 2. The reference must give the beats worked out
  // here before the frame is sent.
  task automatic frame_reuse(input int mode);
    logic [47:0] split [3][2];
    logic [47:0] fg    [3][2];
    logic [63:0] wanted [$];
    int          first;
    start_frame();
    first = beat_queue.size();

    split[0][0] = {6'd2, 6'd2, 6'd0, 6'd0, 6'd1, 6'd1, 6'd1, 6'd0};
    split[0][1] = {6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd2, 6'd2};
    split[1][0] = {6'd0, 6'd0, 6'd0, 6'd0, 6'd1, 6'd1, 6'd0, 6'd0};
    split[1][1] = '0;
    split[2][0] = {6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd1, 6'd0, 6'd0};
    split[2][1] = {6'd0, 6'd0, 6'd0, 6'd2, 6'd2, 6'd0, 6'd0, 6'd0};
    fg = split;

    for (int row = 0; row < 3; row++) begin
      for (int word = 0; word < 2; word++)
        push_word(mode, row, word, 2, 3, split[row][word], fg[row][word]);
      if (row == 1)
        push_summary(mode, 1, 1'b0, 1'b0, '0, 64'h4, 64'h4, {6'd2, 6'd1, 6'd0},
                     '0, 64'h4, 64'h4, {6'd2, 6'd1, 6'd0});
      else
        push_summary(mode, row, 1'b0, 1'b0, '0, '0, '0, {6'd2, 6'd1, 6'd0},
                     '0, '0, '0, {6'd2, 6'd1, 6'd0});
    end
    push_summary(mode, 3, 1'b1, 1'b1, '0, 64'h6, 64'h6, {6'd2, 6'd1, 6'd0},
                 '0, 64'h6, 64'h6, {6'd2, 6'd1, 6'd0});

    wanted.push_back({4'd5, 6'd2, 6'd0, 10'd1, 38'd0});
    wanted.push_back({4'd1, 6'd2, 6'd2, 20'd4, 28'd0});
    wanted.push_back({4'd2, 10'd6, 10'd9, 10'd0, 10'd0, 20'd0});
    wanted.push_back({4'd5, 6'd1, 6'd0, 10'd3, 38'd0});
    wanted.push_back({4'd5, 6'd2, 6'd0, 10'd3, 38'd0});
    wanted.push_back({4'd1, 6'd1, 6'd1, 20'd6, 28'd0});
    wanted.push_back({4'd2, 10'd1, 10'd3, 10'd0, 10'd2, 20'd0});
    wanted.push_back({4'd1, 6'd2, 6'd2, 20'd2, 28'd0});
    wanted.push_back({4'd2, 10'd11, 10'd12, 10'd2, 10'd2, 20'd0});
    wanted.push_back({4'd15, 16'(frame_number - 1), 3'b100, 41'd0});
    check_hand("reuse frame", first, wanted);
  endtask

  // A run of row 1 joins labels 1 and 2 of row 0 on both labelers.
  task automatic frame_join(input int mode);
    logic [47:0] split [2];
    logic [63:0] wanted [$];
    int          first;
    start_frame();
    first = beat_queue.size();

    split[0] = {6'd0, 6'd0, 6'd2, 6'd0, 6'd0, 6'd0, 6'd1, 6'd0};
    split[1] = {6'd0, 6'd0, 6'd1, 6'd1, 6'd1, 6'd1, 6'd1, 6'd0};

    push_word(mode, 0, 0, 2, 2, split[0], split[0]);
    push_word(mode, 0, 1, 2, 2, '0, '0);
    push_summary(mode, 0, 1'b0, 1'b0, '0, '0, '0, {6'd2, 6'd1, 6'd0},
                 '0, '0, '0, {6'd2, 6'd1, 6'd0});
    push_word(mode, 1, 0, 2, 2, split[1], split[1]);
    push_word(mode, 1, 1, 2, 2, '0, '0);
    push_summary(mode, 1, 1'b0, 1'b0, 64'h4, '0, 64'h4, {6'd1, 6'd1, 6'd0},
                 64'h4, '0, 64'h4, {6'd1, 6'd1, 6'd0});
    push_summary(mode, 2, 1'b1, 1'b0, '0, 64'h2, 64'h2, {6'd1, 6'd0},
                 '0, 64'h2, 64'h2, {6'd1, 6'd0});

    wanted.push_back({4'd4, 6'd2, 6'd1, 10'd1, 38'd0});
    wanted.push_back({4'd3, 6'd2, 6'd1, 10'd1, 38'd0});
    wanted.push_back({4'd1, 6'd2, 6'd2, 20'd1, 28'd0});
    wanted.push_back({4'd2, 10'd5, 10'd5, 10'd0, 10'd0, 20'd0});
    wanted.push_back({4'd5, 6'd1, 6'd0, 10'd2, 38'd0});
    wanted.push_back({4'd1, 6'd1, 6'd1, 20'd6, 28'd0});
    wanted.push_back({4'd2, 10'd1, 10'd5, 10'd0, 10'd1, 20'd0});
    wanted.push_back({4'd15, 16'(frame_number - 1), 3'b000, 41'd0});
    check_hand("join frame", first, wanted);
  endtask

  // Row 0 and row 2 have 63 new labels each, rows 1 and 3 have none, so the
  // row ends of rows 1 and 3 release all 63.
  task automatic frame_worst(input int mode);
    start_frame();
    for (int row = 0; row < 4; row++) begin
      plan((row % 2 == 0) ? 63 : 0, 0, 0, 1'b0, 60);
      build_row(mode, row, 128, 4);
    end
    build_last_row(mode, 4, 1'b0);
  endtask

  // Four labels in row 0 retire one into the next in row 1.
  task automatic frame_chain(input int mode);
    start_frame();
    plan(4, 100, 0, 1'b0, 40);
    build_row(mode, 0, 16, 4);
    plan(0, 100, 0, 1'b1, 40);
    build_row(mode, 1, 16, 4);
    plan(2, 70, 1, 1'b0, 40);
    build_row(mode, 2, 16, 4);
    plan(1, 50, 1, 1'b0, 40);
    build_row(mode, 3, 16, 4);
    build_last_row(mode, 4, 1'b0);
  endtask

  // Both labelers run out of labels in row 1.
  task automatic frame_full(input int mode);
    start_frame();
    for (int row = 0; row < 3; row++) begin
      plan(40, 100, 0, 1'b0, 30);
      plan_new[POOL_FG]  = 40;
      plan_keep[POOL_FG] = 100;
      build_row(mode, row, 128, 3);
    end
    build_last_row(mode, 3, 1'b0);
  endtask

  task automatic frame_random(input int mode, input int width, input int height, input int busy);
    start_frame();
    for (int row = 0; row < height; row++) begin
      plan($urandom_range(busy), $urandom_range(40, 95), $urandom_range(2), $urandom_range(9) == 0,
           $urandom_range(5, 60));
      build_row(mode, row, width, height);
    end
    build_last_row(mode, height, $urandom_range(3) == 0);
  endtask

  // ===========================================================================
  // Drivers and checkers
  // ===========================================================================

  logic [63:0] held_data;
  logic        held_last;
  logic        held;

  always @(posedge clk) begin
    if (!rst_n) begin
      lb_valid <= 1'b0;
      rs_valid <= 1'b0;
      ds_ready <= 1'b0;
      held     <= 1'b0;
    end else begin

      // labelled words
      if (lb_valid && lb_ready) begin
        void'(word_queue.pop_front());
        words_accepted++;
      end
      if (lb_valid && !lb_ready && word_queue.size() != 0 && word_queue[0].mode == 2)
        steady_stalls++;
      word_stalls += int'(lb_valid && !lb_ready);
      beat_stalls += int'(ds_valid && !ds_ready);
      if (!(lb_valid && !lb_ready)) begin
        lb_valid <= 1'b0;
        if (word_queue.size() != 0) begin
          word_item_t item;
          item = word_queue[0];
          if (summaries_accepted + int'(rs_valid && rs_ready) >= item.gate + 1 - lead_rows[item.mode] &&
              $urandom_range(99) < word_rate[item.mode]) begin
            lb_valid       <= 1'b1;
            lb_row         <= item.row;
            lb_word        <= item.word;
            lb_row_first   <= item.row_first;
            lb_row_last    <= item.row_last;
            lb_frame_first <= item.frame_first;
            lb_frame_last  <= item.frame_last;
            lb_split       <= item.split;
            lb_fg_label    <= item.fg_label;
            lb_fg          <= item.fg;
            lb_core        <= item.core;
            if (item.mode == 2)
              steady_words++;
          end
        end
      end

      // row-end summaries
      if (rs_valid && rs_ready) begin
        void'(summary_queue.pop_front());
        summaries_accepted++;
        rs_valid <= 1'b0;
      end else if (!rs_valid && summary_queue.size() != 0) begin
        summary_item_t item;
        item = summary_queue[0];
        if (words_accepted + int'(lb_valid && lb_ready) >= item.words_needed &&
            $urandom_range(99) < summary_rate[item.mode]) begin
          rs_valid       <= 1'b1;
          rs_row         <= item.row;
          rs_frame_last  <= item.frame_last;
          fg_retired     <= item.fg_retired;
          fg_closed      <= item.fg_closed;
          fg_released    <= item.fg_released;
          fg_root        <= item.fg_root;
          fg_overflow    <= item.fg_overflow;
          split_retired  <= item.split_retired;
          split_closed   <= item.split_closed;
          split_released <= item.split_released;
          split_root     <= item.split_root;
          split_overflow <= item.split_overflow;
          frame_error    <= item.frame_error;
        end
      end
      if (rs_ready && !rs_valid) begin
        $display("testbench: rs_ready without a summary at %0t", $time);
        errors++;
      end

      // descriptor beats
      if (held && (!ds_valid || ds_data != held_data || ds_last != held_last)) begin
        $display("testbench: ds beat changed before it was taken at %0t", $time);
        errors++;
      end
      held      <= ds_valid && !ds_ready;
      held_data <= ds_data;
      held_last <= ds_last;
      if (ds_valid && ds_ready) begin
        if (beat_queue.size() == 0) begin
          $display("testbench: unexpected beat %h at %0t", ds_data, $time);
          errors++;
        end else begin
          beat_item_t beat;
          beat = beat_queue.pop_front();
          beats_checked++;
          records_checked[ds_data[63:60]]++;
          if (ds_data != beat.data || ds_last != beat.last) begin
            if (errors < 20)
              $display("testbench: beat %0d is %h last %b, expected %h last %b at %0t",
                       beats_checked, ds_data, ds_last, beat.data, beat.last, $time);
            errors++;
          end
        end
      end
      ds_ready <= $urandom_range(99) < ready_rate[(beat_queue.size() != 0) ? beat_queue[0].mode : 0];

      // frame completion
      if (frame_done) begin
        if (done_queue.size() == 0) begin
          $display("testbench: unexpected frame_done at %0t", $time);
          errors++;
        end else begin
          logic [18:0] done;
          done = done_queue.pop_front();
          if ({frames_completed, frame_flags} != done) begin
            $display("testbench: frame_done with %0d flags %b, expected %0d flags %b",
                     frames_completed, frame_flags, done[18:3], done[2:0]);
            errors++;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while ((word_queue.size() != 0 || summary_queue.size() != 0 || beat_queue.size() != 0 ||
            done_queue.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == limit) begin
      $display("testbench: time-out with %0d words, %0d summaries, %0d beats left",
               word_queue.size(), summary_queue.size(), beat_queue.size());
      errors++;
    end
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
  endtask

  initial begin
    int frames;
    frames = 12;
    void'($value$plusargs("frames=%d", frames));
    errors = 0;
    frame_number = 0;
    reset_unit();

    // hand frame, worst row, chain and random frames, back to back
    frame_reuse(1);
    frame_join(0);
    frame_worst(0);
    frame_worst(3);
    frame_chain(1);
    frame_full(4);
    for (int frame = 0; frame < frames; frame++) begin
      int mode;
      mode = $urandom_range(MODES - 2);
      frame_random((mode == 2) ? MODES - 1 : mode, $urandom_range(2, 40), $urandom_range(1, 24),
                   $urandom_range(1, 12));
    end
    frame_random(4, 2, 30, 3);
    frame_random(3, 128, 6, 63);
    drain(2000000);

    // steady traffic with a handful of regions must not stall the words
    frame_random(2, 128, 40, 2);
    frame_random(2, 128, 40, 2);
    drain(200000);
    if (steady_stalls != 0) begin
      $display("testbench: %0d stalled cycles in %0d steady words", steady_stalls, steady_words);
      errors++;
    end

    // A pixel reset in the middle of a frame abandons it, and the next frame
    // is numbered 0 again.
    frame_random(0, 32, 12, 8);
    repeat (150) @(posedge clk);
    if (word_queue.size() == 0) begin
      $display("testbench: the reset missed the middle of the frame");
      errors++;
    end
    rst_n = 1'b0;
    word_queue.delete();
    summary_queue.delete();
    beat_queue.delete();
    done_queue.delete();
    words_accepted     = words_made;
    summaries_accepted = summaries_made;
    frame_number       = 0;
    reset_unit();
    frame_random(1, 8, 5, 4);
    frame_random(0, 16, 3, 4);
    drain(200000);

    $display("testbench: %0d frames, %0d beats checked (%0d descriptors, %0d merges, %0d ends)",
             frames_made, beats_checked, records_checked[1], records_checked[3] + records_checked[4],
             records_checked[5]);
    $display("testbench: %0d labels reused in the next row, at most %0d labels in a row and %0d released at once",
             reused_next_row, most_labels_row, most_released);
    $display("testbench: %0d frames with overflow, %0d with framing error, %0d word and %0d beat stall cycles",
             overflow_frames, error_frames, word_stalls, beat_stalls);
    $display("testbench: %0d steady words, %0d of them stalled, %0d errors", steady_words, steady_stalls, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
