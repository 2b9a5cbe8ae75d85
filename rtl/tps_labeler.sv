// ---------------------------------------------------------------------------
// tps_labeler.sv : streaming eight-pixel connected-component labeler
// ---------------------------------------------------------------------------

module tps_labeler #(
  parameter bit CORE = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,

  // pixel stream
  input  logic                px_valid,
  output logic                px_ready,
  input  logic [10:0]         px_row,
  input  logic [6:0]          px_word,
  input  logic                px_row_first,
  input  logic                px_row_last,
  input  logic                px_frame_first,
  input  logic                px_frame_last,
  input  logic [7:0]          px_fg,
  input  logic [47:0]         px_dist,
  input  logic [47:0]         px_dist_up,
  // Only the depth and the width are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tps_pkg::frame_cfg_t px_cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // label memory half
  output logic                mem_rd_en,
  output logic [7:0]          mem_rd_addr,
  input  logic [47:0]         mem_rd_data,
  output logic                mem_wr_en,
  output logic [7:0]          mem_wr_addr,
  output logic [47:0]         mem_wr_data,

  // labelled words
  output logic                lb_valid,
  input  logic                lb_ready,
  output logic [10:0]         lb_row,
  output logic [6:0]          lb_word,
  output logic                lb_row_first,
  output logic                lb_row_last,
  output logic                lb_frame_first,
  output logic                lb_frame_last,
  output logic [47:0]         lb_label,
  output logic [7:0]          lb_mask,

  // row-end summary
  output logic                rs_valid,
  input  logic                rs_ready,
  output logic [10:0]         rs_row,
  output logic                rs_frame_last,
  output logic [63:0]         rs_retired,
  output logic [383:0]        rs_root,
  output logic [63:0]         rs_closed,
  output logic [63:0]         rs_released,
  output logic                rs_overflow
);

  typedef struct packed {
    logic [10:0] row;
    logic [6:0]  word;
    logic        row_first;
    logic        row_last;
    logic        frame_first;
    logic        frame_last;
    logic [7:0]  mask;
  } word_t;

  // distances and foreground, carried by the core instance only
  typedef struct packed {
    logic [7:0]  fg;
    logic [7:0]  up_core;
    logic [47:0] distance;
    logic [47:0] distance_up;
  } side_t;

  // ===========================================================================
  // Input and frame copy
  // ===========================================================================

  logic       accept;
  logic       room;
  logic [5:0] depth_q;
  logic [7:0] width_q;
  logic [5:0] depth;
  word_t      px_word_in;

  // The foreground instance drops the distances, so these may go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  side_t      px_side_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accept = px_valid & px_ready;
  assign depth  = px_frame_first ? px_cfg.depth : depth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_q <= '0;
      width_q <= 8'd128;
    end else if (accept && px_frame_first) begin
      depth_q <= px_cfg.depth;
      width_q <= px_cfg.width_words;
    end
  end

  always_comb begin
    logic [7:0] core;
    logic [7:0] up_core;
    for (int i = 0; i < 8; i++) begin
      core[i]    = px_dist[6 * i +: 6] > depth;
      up_core[i] = px_dist_up[6 * i +: 6] > depth;
    end
    px_word_in.row         = px_row;
    px_word_in.word        = px_word;
    px_word_in.row_first   = px_row_first;
    px_word_in.row_last    = px_row_last;
    px_word_in.frame_first = px_frame_first;
    px_word_in.frame_last  = px_frame_last;
    px_word_in.mask        = CORE ? core : px_fg;
    px_side_in.fg          = px_fg;
    px_side_in.up_core     = up_core;
    px_side_in.distance        = px_dist;
    px_side_in.distance_up     = px_dist_up;
  end

  // ===========================================================================
  // Pipeline control
  // ===========================================================================

  logic [3:1] queue_valid;
  logic [3:1] queue_free;
  logic       ahead_valid;
  logic       ahead_free;
  logic       current_valid;
  logic       current_free;
  logic       labelled_valid;
  logic       merge_fire;
  logic       assign_fire;
  logic       end_busy;
  word_t      current_word;

  assign assign_fire  = labelled_valid & (~lb_valid | lb_ready);
  assign merge_fire   = current_valid & (current_word.row_last | ahead_valid) & ~end_busy
                      & (~labelled_valid | assign_fire);
  assign current_free = ~current_valid | merge_fire;
  assign ahead_free   = ~ahead_valid | current_free;
  assign queue_free[3] = ~queue_valid[3] | ahead_free;
  assign queue_free[2] = ~queue_valid[2] | queue_free[3];
  assign queue_free[1] = ~queue_valid[1] | queue_free[2];
  assign px_ready     = queue_free[1] & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid    <= '0;
      ahead_valid    <= 1'b0;
      current_valid  <= 1'b0;
      labelled_valid <= 1'b0;
      lb_valid       <= 1'b0;
    end else begin
      if (queue_free[1]) queue_valid[1] <= accept;
      if (queue_free[2]) queue_valid[2] <= queue_valid[1];
      if (queue_free[3]) queue_valid[3] <= queue_valid[2];
      if (ahead_free)    ahead_valid    <= queue_valid[3];
      if (current_free)  current_valid  <= ahead_valid;
      labelled_valid <= merge_fire | (labelled_valid & ~assign_fire);
      lb_valid       <= assign_fire | (lb_valid & ~lb_ready);
    end
  end

  // A row is read while the same address of the row above may still be on
  // its way to the memory. Words are held off while the row above's word at
  // that address is unwritten, which only binds for rows narrower than the
  // pipeline.
  logic [3:0] unwritten;
  logic [3:0] unwritten_after;

  assign unwritten_after = unwritten - 4'(mem_wr_en);
  assign room            = {4'd0, unwritten_after} < width_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwritten <= '0;
    end else begin
      unwritten <= unwritten_after + 4'(accept);
    end
  end

  // ===========================================================================
  // Read of the row above
  // ===========================================================================

  word_t [3:1]     queue_word;
  /* verilator lint_off UNUSEDSIGNAL */
  side_t [3:1]     queue_side;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            read_issue;
  logic            read_reply;
  logic            read_landed;
  logic [47:0]     read_data;
  logic [2:0][47:0] parked;
  logic [1:0]      parked_count;
  logic            take;
  logic [47:0]     ahead_read;

  assign mem_rd_en   = read_issue;
  assign mem_rd_addr = {1'b0, queue_word[1].word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue  <= 1'b0;
      read_reply  <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_issue  <= accept;
      read_reply  <= read_issue;
      read_landed <= read_reply;
    end
  end

  // The macro output goes straight into this flop, which has no enable, so
  // data that lands while the queue stalls is parked until its word moves.
  always_ff @(posedge clk) begin
    read_data <= mem_rd_data;
  end

  assign take       = queue_valid[3] & ahead_free;
  assign ahead_read = (parked_count == 0) ? read_data : parked[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_count <= '0;
    end else begin
      parked_count <= parked_count + 2'(read_landed) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] slot;
    if (take && parked_count != 0) begin
      parked[0] <= parked[1];
      parked[1] <= parked[2];
    end
    slot = parked_count - 2'(take);
    if (read_landed && !(take && parked_count == 0)) begin
      parked[slot] <= read_data;
    end
  end

  // A word moves to the look-ahead only with its read data landed.
  always_ff @(posedge clk) begin
    if (take) begin
      assert (parked_count != 0 || read_landed);
    end
  end

  // ===========================================================================
  // Queue, look-ahead and current word
  // ===========================================================================

  word_t       ahead_word;
  logic [47:0] ahead_mem;
  logic [7:0]  ahead_set;
  logic [7:0]  current_set;
  /* verilator lint_off UNUSEDSIGNAL */
  side_t       ahead_side;
  side_t       current_side;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] current_mem;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_word[1] <= px_word_in;
    end
    if (queue_free[2] && queue_valid[1]) begin
      queue_word[2] <= queue_word[1];
    end
    if (queue_free[3] && queue_valid[2]) begin
      queue_word[3] <= queue_word[2];
    end
    if (take) begin
      ahead_word <= queue_word[3];
      ahead_mem  <= (queue_word[3].row == 0) ? '0 : ahead_read;
      for (int i = 0; i < 8; i++) begin
        ahead_set[i] <= (queue_word[3].row != 0) && (ahead_read[6 * i +: 6] != 0);
      end
    end
    if (current_free && ahead_valid) begin
      current_word <= ahead_word;
      current_mem  <= ahead_mem;
      current_set  <= ahead_set;
    end
  end

  if (CORE) begin : g_side
    always_ff @(posedge clk) begin
      if (accept) begin
        queue_side[1] <= px_side_in;
      end
      if (queue_free[2] && queue_valid[1]) begin
        queue_side[2] <= queue_side[1];
      end
      if (queue_free[3] && queue_valid[2]) begin
        queue_side[3] <= queue_side[2];
      end
      if (take) begin
        ahead_side <= queue_side[3];
      end
      if (current_free && ahead_valid) begin
        current_side <= ahead_side;
      end
    end
  end else begin : g_no_side
    assign queue_side   = '0;
    assign ahead_side   = '0;
    assign current_side = '0;
  end

  // ===========================================================================
  // Equivalence table and merge
  // ===========================================================================

  logic [63:0][5:0] table_q;
  logic [63:0][5:0] table_next;
  logic [63:0]      in_use;
  logic [63:0]      is_root;
  logic [63:0]      retired;
  logic [63:0]      alloc;
  logic [63:0]      retire;
  logic             overflow;
  logic             overflow_flag;
  logic [7:0][5:0]  lane_label;
  logic [9:0][5:0]  above_label;
  logic [9:0]       above_core;
  logic [9:0]       above_counted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0][5:0]  above_dist;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]       previous_above;
  logic             previous_above_set;
  logic             previous_set;
  logic             last_set;
  logic             previous_core;
  logic [5:0]       previous_dist;
  logic [5:0]       previous_label;
  logic             left_counted;

  // neighbours in the row above
  always_comb begin
    above_label[0] = current_word.row_first ? 6'd0 : previous_above;
    above_core[0]  = previous_core;
    above_dist[0]  = current_word.row_first ? 6'd0 : previous_dist;
    for (int i = 0; i < 8; i++) begin
      above_label[i + 1] = current_mem[6 * i +: 6];
      above_core[i + 1]  = current_side.up_core[i];
      above_dist[i + 1]  = current_side.distance_up[6 * i +: 6];
    end
    above_label[9] = current_word.row_last ? 6'd0 : ahead_mem[5:0];
    above_core[9]  = ahead_side.up_core[0];
    above_dist[9]  = current_word.row_last ? 6'd0 : ahead_side.distance_up[5:0];
  end

  // nonzero flags come with the labels, to keep them off the loop
  always_comb begin
    logic [9:0] above_set;
    above_set[0]   = ~current_word.row_first & previous_above_set;
    above_set[8:1] = current_set;
    above_set[9]   = ~current_word.row_last & ahead_set[0];
    for (int p = 0; p < 10; p++) begin
      above_counted[p] = above_set[p] & (CORE ? above_core[p] : 1'b1);
    end
  end

  assign left_counted = ~current_word.row_first & previous_set;

  tps_labeler_merge u_merge (
    .table_q       (table_q),
    .in_use        (in_use),
    .mask          (current_word.mask),
    .above_label   (above_label),
    .above_counted (above_counted),
    .left_label    (previous_label),
    .left_counted  (left_counted),
    .lane_label    (lane_label),
    .last_set      (last_set),
    .table_next    (table_next),
    .alloc         (alloc),
    .retire        (retire),
    .overflow      (overflow)
  );

  always_ff @(posedge clk) begin
    if (merge_fire) begin
      table_q            <= table_next;
      previous_above     <= current_mem[47:42];
      previous_above_set <= current_set[7];
      previous_core      <= current_side.up_core[7];
      previous_dist      <= current_side.distance_up[47:42];
      previous_label     <= lane_label[7];
      previous_set       <= last_set;
    end
  end

  // ===========================================================================
  // Assignment stage
  // ===========================================================================

  word_t           labelled_word;
  logic [7:0][5:0] labelled_label;
  logic [7:0][5:0] result;
  logic [63:0]     written_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]      labelled_fg;
  logic [9:0][5:0] labelled_above;
  logic [9:0][5:0] labelled_up_dist;
  logic [7:0][5:0] labelled_dist;
  logic [5:0]      left_dist;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (merge_fire) begin
      labelled_word  <= current_word;
      labelled_label <= lane_label;
    end
  end

  if (CORE) begin : g_assign
    logic [9:0][5:0] up_label;
    logic [5:0]      left_label;

    always_ff @(posedge clk) begin
      if (merge_fire) begin
        labelled_fg      <= current_side.fg;
        labelled_above   <= above_label;
        labelled_up_dist <= above_dist;
        labelled_dist    <= current_side.distance;
      end
      if (assign_fire) begin
        left_dist <= labelled_dist[7];
      end
    end

    // The table already holds this word's merges, so it maps the row above
    // and the previous word's last label to their roots after them.
    always_comb begin
      for (int p = 0; p < 10; p++) begin
        up_label[p] = table_q[labelled_above[p]];
      end
      left_label = labelled_word.row_first ? 6'd0 : table_q[lb_label[47:42]];
    end

    tps_labeler_assign u_assign (
      .fg         (labelled_fg),
      .core       (labelled_word.mask),
      .core_label (labelled_label),
      .up_label   (up_label),
      .up_dist    (labelled_up_dist),
      .distance   (labelled_dist),
      .left_label (left_label),
      .left_dist  (left_dist),
      .label      (result)
    );
  end else begin : g_no_assign
    assign labelled_fg      = '0;
    assign labelled_above   = '0;
    assign labelled_up_dist = '0;
    assign labelled_dist    = '0;
    assign left_dist        = '0;
    assign result           = labelled_label;
  end

  // ===========================================================================
  // Output and row write
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (assign_fire) begin
      lb_row         <= labelled_word.row;
      lb_word        <= labelled_word.word;
      lb_row_first   <= labelled_word.row_first;
      lb_row_last    <= labelled_word.row_last;
      lb_frame_first <= labelled_word.frame_first;
      lb_frame_last  <= labelled_word.frame_last;
      lb_mask        <= labelled_word.mask;
      lb_label       <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en <= 1'b0;
    end else begin
      mem_wr_en <= assign_fire;
    end
  end

  assign mem_wr_addr = {1'b0, lb_word};
  assign mem_wr_data = lb_label;

  // labels of the word just written
  always_comb begin
    written_word = '0;
    for (int i = 0; i < 8; i++) begin
      written_word = written_word | (64'd1 << lb_label[6 * i +: 6]);
    end
    written_word[0] = 1'b0;
  end

  // ===========================================================================
  // Row end
  // ===========================================================================

  logic        end_below;
  logic [1:0]  end_step;
  logic [10:0] end_row;
  logic        end_frame_last;
  logic        finish;
  logic [63:0] written;
  logic [63:0] live;
  logic [63:0] live_step;
  logic [63:0] live_all;
  logic [63:0] closed;
  logic [63:0] released;

  // A quarter of the labels is mapped to its root in each step. Labels
  // written by the row's last word are roots already and are taken directly.
  always_comb begin
    live_step = '0;
    for (int j = 0; j < 16; j++) begin
      logic [5:0] label;
      label     = {end_step, 4'(j)};
      live_step = live_step | ({64{written[label]}} & (64'd1 << table_q[label]));
    end
  end

  assign finish   = end_busy & ((end_step == 2'd3) | end_below) & ~labelled_valid & ~mem_wr_en
                  & (~rs_valid | rs_ready);
  assign live_all = live | live_step;
  assign closed   = in_use & is_root & ~live_all;
  assign released = closed | (in_use & ~is_root & ~written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_busy       <= 1'b0;
      end_below      <= 1'b0;
      end_step       <= '0;
      end_row        <= '0;
      end_frame_last <= 1'b0;
    end else if (merge_fire && current_word.row_last) begin
      end_busy       <= 1'b1;
      end_step       <= '0;
      end_row        <= current_word.row;
      end_frame_last <= current_word.frame_last;
    end else if (finish) begin
      end_below <= end_frame_last & ~end_below;
      end_busy  <= end_frame_last & ~end_below;
    end else if (end_busy && end_step != 2'd3) begin
      end_step <= end_step + 2'd1;
    end
  end

  // table state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use        <= '0;
      is_root       <= '0;
      retired       <= '0;
      written       <= '0;
      live          <= '0;
      overflow_flag <= 1'b0;
    end else begin
      if (merge_fire) begin
        in_use        <= in_use | alloc;
        is_root       <= (is_root & ~retire) | alloc;
        retired       <= retired | retire;
        overflow_flag <= overflow_flag | overflow;
      end
      if (finish) begin
        in_use  <= in_use & ~released;
        is_root <= is_root & ~released;
        retired <= '0;
        written <= '0;
        live    <= '0;
        if (end_below) begin
          overflow_flag <= 1'b0;
        end
      end else begin
        if (mem_wr_en) begin
          written <= written | written_word;
        end
        if (end_busy) begin
          live <= live | live_step | (mem_wr_en ? written_word : '0);
        end
      end
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= finish | (rs_valid & ~rs_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      rs_row        <= end_below ? end_row + 11'd1 : end_row;
      rs_frame_last <= end_below;
      rs_retired    <= retired;
      rs_closed     <= closed;
      rs_released   <= released;
      rs_overflow   <= overflow_flag;
      for (int l = 0; l < 64; l++) begin
        rs_root[6 * l +: 6] <= in_use[l] ? table_q[l] : 6'd0;
      end
    end
  end

endmodule
