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

  logic [2:0] queue_valid;
  logic [2:0] queue_free;
  logic       ahead_valid;
  logic       ahead_free;
  logic       current_valid;
  logic       current_free;
  logic       enter;
  logic       mapped_valid;
  logic       mapped_move;
  logic       chosen_valid;
  logic       chosen_free;
  logic       merge_ok;
  logic       drain;
  logic       merge_fire;
  logic       assign_fire;
  logic       end_busy;
  word_t      current_word;

  // Every free term is written out flat, so that lb_ready, which comes
  // late, passes two gates to reach the stage enables and px_ready.
  assign merge_ok      = (current_word.row_last | ahead_valid) & ~end_busy;
  assign drain         = merge_ok & (~mapped_valid | ~chosen_valid | ~lb_valid | lb_ready);
  assign assign_fire   = chosen_valid & (~lb_valid | lb_ready);
  assign chosen_free   = ~chosen_valid | ~lb_valid | lb_ready;
  assign mapped_move   = mapped_valid & chosen_free;
  assign merge_fire    = current_valid & drain;
  assign current_free  = ~current_valid | drain;
  assign enter         = ahead_valid & current_free;
  assign ahead_free    = ~(ahead_valid & current_valid) | drain;
  assign queue_free[2] = ~(queue_valid[2] & ahead_valid & current_valid) | drain;
  assign queue_free[1] = ~(&queue_valid[2:1] & ahead_valid & current_valid) | drain;
  assign queue_free[0] = ~(&queue_valid & ahead_valid & current_valid) | drain;
  assign px_ready      = queue_free[0] & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid   <= '0;
      ahead_valid   <= 1'b0;
      current_valid <= 1'b0;
      mapped_valid  <= 1'b0;
      chosen_valid  <= 1'b0;
      lb_valid      <= 1'b0;
    end else begin
      if (queue_free[0]) queue_valid[0] <= accept;
      if (queue_free[1]) queue_valid[1] <= queue_valid[0];
      if (queue_free[2]) queue_valid[2] <= queue_valid[1];
      if (ahead_free)    ahead_valid    <= queue_valid[2];
      if (current_free)  current_valid  <= ahead_valid;
      mapped_valid <= merge_fire | (mapped_valid & ~chosen_free);
      chosen_valid <= mapped_move | (chosen_valid & ~assign_fire);
      lb_valid     <= assign_fire | (lb_valid & ~lb_ready);
    end
  end

  // A row is read while the same address of the row above may still be on
  // its way to the memory. Words are held off while the row above's word at
  // that address is unwritten, which only binds for rows narrower than the
  // pipeline. The test is registered for both cases of the next cycle's
  // write, to keep it off the ready path.
  logic [3:0] unwritten;
  logic [3:0] unwritten_after;
  logic [7:0] width_taken;
  logic       room_idle;
  logic       room_write;

  assign unwritten_after = unwritten - 4'(mem_wr_en);
  assign room            = mem_wr_en ? room_write : room_idle;
  assign width_taken     = px_frame_first ? px_cfg.width_words : width_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwritten  <= '0;
      room_idle  <= 1'b1;
      room_write <= 1'b1;
    end else if (accept) begin
      unwritten  <= unwritten_after + 4'd1;
      room_idle  <= {4'd0, unwritten_after + 4'd1} < width_taken;
      room_write <= {4'd0, unwritten_after} < width_taken;
    end else begin
      unwritten  <= unwritten_after;
      room_idle  <= {4'd0, unwritten_after} < width_q;
      room_write <= {4'd0, unwritten_after - 4'd1} < width_q;
    end
  end

  // ===========================================================================
  // Read of the row above
  // ===========================================================================

  word_t [2:0]     queue_word;
  /* verilator lint_off UNUSEDSIGNAL */
  side_t [2:0]     queue_side;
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
  assign mem_rd_addr = {1'b0, queue_word[0].word};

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

  assign take       = queue_valid[2] & ahead_free;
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
  // Equivalence table
  // ===========================================================================

  // The table takes the merges of a word one cycle after the word, from the
  // held roots and targets. Lookups read the table's next state, so they see
  // those merges already made. Following the held pairs again later changes
  // nothing, because a target never retires in its own word.
  //
  // The roots that the next merge compares are registered with every merge
  // made so far. A lookup that lands in the cycle of a merge therefore also
  // follows the pairs of that merge, which keeps the correction out of the
  // merge loop.
  logic [62:0][5:0] table_q;
  logic [63:0][5:0] table_now;
  logic [62:0][5:0] table_d;
  logic [63:0][5:0] table_next;
  logic [4:0]       held_valid;
  logic [4:0][5:0]  held_root;
  logic [4:0][5:0]  held_target;
  logic             held_new;
  logic [63:0]      in_use;
  logic [4:0]       source_valid;
  logic [4:0][5:0]  root;
  logic [4:0][5:0]  target;
  logic [4:0]       merging;
  logic [4:0]       source_used;

  // read by the core instance only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       new_count;
  logic [4:0]       merging_used;
  logic [4:0]       held_used;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]      provisional;
  logic             finish;
  logic [63:0]      released;
  logic [7:0]       enter_provisional;

  function automatic logic [5:0] follow(input logic [5:0]      label,
                                        input logic [4:0]      valid,
                                        input logic [4:0][5:0] from,
                                        input logic [4:0][5:0] to);
    logic [5:0] moved;
    logic       hit;
    moved = '0;
    hit   = 1'b0;
    for (int j = 0; j < 5; j++) begin
      if (valid[j] && label == from[j]) begin
        moved = moved | to[j];
        hit   = 1'b1;
      end
    end
    return hit ? moved : label;
  endfunction

  function automatic logic in_pairs(input logic [5:0]      label,
                                    input logic [4:0]      valid,
                                    input logic [4:0][5:0] from,
                                    input logic [4:0][5:0] to);
    logic hit;
    hit = 1'b0;
    for (int j = 0; j < 5; j++) begin
      hit = hit | (valid[j] & ((label == from[j]) | (label == to[j])));
    end
    return hit;
  endfunction

  assign table_now  = {table_q, 6'd0};
  assign table_next = {table_d, 6'd0};

  // Free entries point to themselves, so a new label needs no write.
  always_comb begin
    for (int e = 1; e < 64; e++) begin
      table_d[e-1] = in_use[e] ? follow(table_q[e-1], held_valid, held_root, held_target) : 6'(e);
    end
  end

  always_ff @(posedge clk) begin
    table_q <= table_d;
  end

  // ===========================================================================
  // Queue and look-ahead
  // ===========================================================================

  word_t       ahead_word;
  logic [47:0] ahead_mem;
  logic [7:0]  ahead_set;
  logic [5:0]  ahead_first;
  logic [5:0]  ahead_first_root;
  // read by the core instance only
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ahead_first_provisional;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  side_t       ahead_side;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ahead_first = (queue_word[2].row == 0) ? 6'd0 : ahead_read[5:0];

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_word[0] <= px_word_in;
    end
    if (queue_free[1] && queue_valid[0]) begin
      queue_word[1] <= queue_word[0];
    end
    if (queue_free[2] && queue_valid[1]) begin
      queue_word[2] <= queue_word[1];
    end
    if (take) begin
      ahead_word       <= queue_word[2];
      ahead_mem        <= (queue_word[2].row == 0) ? '0 : ahead_read;
      ahead_first_root <= follow(table_next[ahead_first], merge_fire ? source_valid : 5'd0, root, target);
      ahead_first_provisional <= provisional[ahead_first]
                               & ~in_pairs(ahead_first, merge_fire ? source_used : 5'd0, root, target);
      for (int i = 0; i < 8; i++) begin
        ahead_set[i] <= (queue_word[2].row != 0) && (ahead_read[6 * i +: 6] != 0);
      end
    end
  end

  if (CORE) begin : g_side
    always_ff @(posedge clk) begin
      if (accept) begin
        queue_side[0] <= px_side_in;
      end
      if (queue_free[1] && queue_valid[0]) begin
        queue_side[1] <= queue_side[0];
      end
      if (queue_free[2] && queue_valid[1]) begin
        queue_side[2] <= queue_side[1];
      end
      if (take) begin
        ahead_side <= queue_side[2];
      end
    end
  end else begin : g_no_side
    assign queue_side = '0;
    assign ahead_side = '0;
  end

  // ===========================================================================
  // Lookups of the row above
  // ===========================================================================

  // Looked up as a word enters the current stage, a cycle ahead of its
  // merge. Pixel -1 of the row above is the last above pixel of the word
  // still in the current stage.
  logic [5:0]      current_last_above;
  logic [1:0]      current_counted;
  logic [8:0][5:0] enter_label;
  logic [8:0]      enter_counted;
  logic [3:0]      enter_pick;
  logic [4:0]      slot_provisional_d;
  logic [4:0][5:0] slot_root_d;
  logic [4:0][5:0] slot_root_q;

  // A word enters while the one before it merges or after it has gone.
  assign merging      = current_valid ? source_valid : 5'd0;
  assign merging_used = current_valid ? source_used : 5'd0;

  always_comb begin
    enter_label[0]   = ahead_word.row_first ? 6'd0 : current_last_above;
    enter_counted[0] = ~ahead_word.row_first & current_counted[1];
    for (int i = 0; i < 8; i++) begin
      enter_label[i + 1]   = ahead_mem[6 * i +: 6];
      enter_counted[i + 1] = ahead_set[i] & (CORE ? ahead_side.up_core[i] | enter_provisional[i] : 1'b1);
    end
    enter_pick[0] = enter_counted[0];
    for (int m = 1; m < 4; m++) begin
      enter_pick[m] = enter_counted[2 * m] & ~enter_counted[2 * m - 1];
    end

    // sources that count only as provisional pixels; pixel -1 and pixel 7
    // never do
    for (int m = 0; m < 4; m++) begin
      logic odd_provisional;
      logic even_provisional;
      odd_provisional       = (m == 0) ? 1'b0 : enter_provisional[2 * m - 1] & ~ahead_side.up_core[2 * m - 1];
      even_provisional      = enter_provisional[2 * m] & ~ahead_side.up_core[2 * m];
      slot_provisional_d[m] = CORE & (enter_pick[m] ? odd_provisional : even_provisional);
    end
    slot_provisional_d[4] = 1'b0;
  end

  if (CORE) begin : g_look_all
    logic [8:0][5:0] up_root_d;
    logic [8:0][5:0] up_root_q;

    always_comb begin
      for (int p = 0; p < 9; p++) begin
        up_root_d[p] = follow(table_next[enter_label[p]], merging, root, target);
      end
      for (int m = 0; m < 4; m++) begin
        slot_root_d[m] = enter_pick[m] ? up_root_d[2 * m] : up_root_d[2 * m + 1];
      end
      slot_root_d[4] = up_root_d[8];
    end

    always_ff @(posedge clk) begin
      if (enter) begin
        up_root_q <= up_root_d;
      end
    end
  end else begin : g_look_slots
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        logic [5:0] label;
        label          = enter_pick[m] ? enter_label[2 * m] : enter_label[2 * m + 1];
        slot_root_d[m] = follow(table_next[label], merging, root, target);
      end
      slot_root_d[4] = follow(table_next[enter_label[8]], merging, root, target);
    end
  end

  // ===========================================================================
  // Current word
  // ===========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  side_t      current_side;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (enter) begin
      current_word       <= ahead_word;
      current_last_above <= ahead_mem[47:42];
      current_counted    <= enter_counted[8:7];
      slot_root_q        <= slot_root_d;
    end
  end

  if (CORE) begin : g_current_side
    logic [5:0] edge_dist;

    always_ff @(posedge clk) begin
      if (enter) begin
        current_side <= ahead_side;
        edge_dist    <= ahead_word.row_first ? 6'd0 : current_side.distance_up[47:42];
      end
    end
  end else begin : g_no_current_side
    assign current_side = '0;
  end


  // ===========================================================================
  // Provisional labels
  // ===========================================================================

  // A provisional label is always a root: it leaves the provisional set in
  // the merge that first groups it with a core run, as root or as target.
  logic [63:0]     spare_alloc;

  // read by the core instance only
  /* verilator lint_off UNUSEDSIGNAL */
  logic            spare_take;
  logic [5:0]      spare_label;
  logic [9:0]      mapped_up_provisional;
  /* verilator lint_on UNUSEDSIGNAL */

  if (CORE) begin : g_provisional
    logic [8:0]      up_provisional_d;
    logic [8:0]      current_up_provisional;
    logic [8:0]      current_above_set;
    logic            spare_ok;
    logic [7:0]      above_any;
    logic [7:0]      labelled;
    logic [7:0]      spare_pixel;
    logic            left_labelled;
    logic            last_labelled;
    logic [63:0]     cleared;

    // lookups of the row above, a cycle ahead of the merge
    always_comb begin
      for (int p = 0; p < 9; p++) begin
        up_provisional_d[p] = provisional[enter_label[p]]
                            & ~in_pairs(enter_label[p], merging_used, root, target);
      end
      for (int i = 0; i < 8; i++) begin
        enter_provisional[i] = (i > 0) && (i < 7) && up_provisional_d[i + 1]
                             && (ahead_mem[6 * ((i + 1) % 8) +: 6] == 6'd0
                                 || ahead_mem[6 * ((i + 1) % 8) +: 6] == ahead_mem[6 * i +: 6]);
      end
    end


    always_ff @(posedge clk) begin
      if (enter) begin
        current_up_provisional <= up_provisional_d;
        current_above_set      <= {ahead_set, enter_label[0] != 6'd0};
      end
    end

    // The two largest free labels and the free count are registered from
    // the table without the last merge, which is then allowed for. A word
    // that takes a spare has more than 12 labels free, so its new core
    // labels stay below the two largest.
    logic [63:0]     base_next;
    logic [5:0]      top_d;
    logic [5:0]      second_d;
    logic [6:0]      count_d;
    logic [5:0]      top_q;
    logic [5:0]      second_q;
    logic [6:0]      count_q;
    logic            merged_q;
    logic            took_q;
    logic [2:0]      new_count_q;

    assign base_next = finish ? in_use & ~released : in_use;

    always_comb begin
      top_d    = '0;
      second_d = '0;
      for (int l = 1; l < 64; l++) begin
        if (!base_next[l]) begin
          second_d = top_d;
          top_d    = 6'(l);
        end
      end
      count_d = 7'(63 - $countones(base_next[63:1]));
    end

    always_ff @(posedge clk) begin
      top_q         <= top_d;
      second_q      <= second_d;
      count_q       <= count_d;
      merged_q      <= merge_fire;
      took_q        <= merge_fire & spare_take;
      new_count_q   <= new_count;
    end

    // New core labels are counted by run, which overcounts only where the
    // pool ran out, and then no spare is due anyway.
    assign spare_label = (merged_q && took_q) ? second_q : top_q;
    assign spare_ok    = count_q > 7'd12 + (merged_q ? 7'(new_count_q) + 7'(took_q) : 7'd0);

    // Pixels without a candidate, with a core pixel counted as labelled. The
    // first of them takes the spare label.
    always_comb begin
      logic left_done;
      logic found;
      left_done = left_labelled;
      found  = 1'b0;
      for (int i = 0; i < 8; i++) begin
        logic up_right;
        up_right     = (i == 7) ? ~current_word.row_last & ahead_set[0] : current_above_set[i + 2];
        above_any[i] = current_above_set[i] | current_above_set[i + 1] | up_right;
        spare_pixel[i]      = current_side.fg[i] & ~current_word.mask[i] & ~above_any[i] & ~left_done & ~found;
        found        = found | spare_pixel[i];
        labelled[i]  = current_word.mask[i] | (current_side.fg[i] & (left_done | above_any[i] | spare_pixel[i]));
        left_done       = labelled[i];
      end
      spare_take = found & spare_ok;
    end

    assign left_labelled = ~current_word.row_first & last_labelled;
    assign spare_alloc   = spare_take ? (64'd1 << spare_label) : '0;

    always_ff @(posedge clk) begin
      if (merge_fire) begin
        last_labelled <= labelled[7];
      end
    end

    always_comb begin
      cleared = '0;
      for (int j = 0; j < 5; j++) begin
        if (source_used[j]) begin
          cleared = cleared | (64'd1 << root[j]) | (64'd1 << target[j]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        provisional <= '0;
      end else if (merge_fire) begin
        provisional <= (provisional & ~cleared) | spare_alloc;
      end else if (finish) begin
        provisional <= provisional & ~released;
      end
    end

    always_ff @(posedge clk) begin
      if (merge_fire) begin
        mapped_up_provisional <= {current_word.row_last ? 1'b0 : ahead_first_provisional,
                                  current_up_provisional};
      end
    end
  end else begin : g_no_provisional
    assign provisional           = '0;
    assign enter_provisional     = '0;
    assign spare_alloc           = '0;
    assign spare_take            = 1'b0;
    assign spare_label           = '0;
    assign mapped_up_provisional = '0;
  end

  // ===========================================================================
  // Merge
  // ===========================================================================

  logic [63:0]      is_root;
  logic [63:0]      retired;
  logic [63:0]      alloc;
  logic [63:0]      retire;
  logic             overflow;
  logic             overflow_flag;
  logic [7:0][5:0]  lane_label;
  logic             late_counted;
  logic [4:0][5:0]  slot_root;
  logic             previous_set;
  logic             last_set;
  logic [5:0]       previous_label;
  logic             left_counted;
  logic             first_late;

  // The last slot looks up pixel 8 of the row above, held by the look-ahead,
  // when pixel 7 cannot start a stretch.
  assign late_counted  = ~current_word.row_last & ahead_set[0]
                       & (CORE ? ahead_side.up_core[0] : 1'b1);
  assign first_late    = ~(current_counted[1] & ~current_counted[0]);
  assign left_counted  = ~current_word.row_first & previous_set;

  always_comb begin
    slot_root    = slot_root_q;
    slot_root[4] = first_late ? ahead_first_root : slot_root_q[4];
  end

  tps_labeler_merge u_merge (
    .clk           (clk),
    .load          (enter),
    .next_mask     (ahead_word.mask),
    .next_counted  (enter_counted),
    .left_counted  (left_counted),
    .late_counted  (late_counted),
    .slot_provisional (slot_provisional_d),
    .in_use        (in_use),
    .slot_root     (slot_root),
    .left_label    (previous_label),
    .lane_label    (lane_label),
    .last_set      (last_set),
    .source_valid  (source_valid),
    .source_used   (source_used),
    .root          (root),
    .target        (target),
    .alloc         (alloc),
    .new_count     (new_count),
    .overflow      (overflow)
  );

  always_ff @(posedge clk) begin
    if (merge_fire) begin
      held_valid     <= source_valid;
      held_used      <= source_used;
      held_root      <= root;
      held_target    <= target;
      previous_label <= lane_label[7];
      previous_set   <= last_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_new <= 1'b0;
    end else begin
      held_new <= merge_fire;
    end
  end

  // roots retired by the held word
  always_comb begin
    retire = '0;
    for (int j = 0; j < 5; j++) begin
      if (held_new && held_valid[j] && held_root[j] != held_target[j]) begin
        retire = retire | (64'd1 << held_root[j]);
      end
    end
  end

  // ===========================================================================
  // Mapping stage
  // ===========================================================================

  // Roots of the row above are mapped through the word's own merges here, a
  // cycle after the merge, while the held pairs are still this word's.
  word_t           mapped_word;
  logic [7:0][5:0] mapped_label;
  word_t           chosen_word;
  logic [7:0][5:0] chosen_label;
  logic [7:0][5:0] result;

  always_ff @(posedge clk) begin
    if (merge_fire) begin
      mapped_word  <= current_word;
      mapped_label <= lane_label;
    end
    if (mapped_move) begin
      chosen_word  <= mapped_word;
      chosen_label <= mapped_label;
    end
  end

  if (CORE) begin : g_assign
    logic [7:0]       mapped_fg;
    logic [7:0][5:0]  mapped_dist;
    logic [9:0][5:0]  mapped_up_dist;
    logic [9:0][5:0]  mapped_up;
    logic [9:0][5:0]  up_label;
    logic [5:0]       left_label;
    logic [4:0]       chosen_valid_pair;
    logic [4:0]       chosen_used;
    logic [4:0][5:0]  chosen_root;
    logic [4:0][5:0]  chosen_target;
    logic [9:0]       up_provisional;
    logic [9:0]       up_set;
    logic             left_cleared;
    logic [5:0]       mapped_spare_label;
    logic             mapped_spare_take;
    logic [5:0]       chosen_spare_label;
    logic             chosen_spare_take;

    always_ff @(posedge clk) begin
      if (merge_fire) begin
        mapped_fg         <= current_side.fg;
        mapped_dist       <= current_side.distance;
        mapped_up_dist[0] <= g_current_side.edge_dist;
        mapped_up_dist[9] <= current_word.row_last ? 6'd0 : ahead_side.distance_up[5:0];
        mapped_up[9]      <= current_word.row_last ? 6'd0 : ahead_first_root;
        for (int p = 0; p < 9; p++) begin
          mapped_up[p] <= g_look_all.up_root_q[p];
        end
        for (int i = 0; i < 8; i++) begin
          mapped_up_dist[i + 1] <= current_side.distance_up[6 * i +: 6];
        end
        mapped_spare_label <= spare_label;
        mapped_spare_take  <= spare_take;
      end
      if (mapped_move) begin
        chosen_valid_pair  <= held_valid;
        chosen_used        <= held_used;
        chosen_root        <= held_root;
        chosen_target      <= held_target;
        chosen_spare_label <= mapped_spare_label;
        chosen_spare_take  <= mapped_spare_take;
      end
    end

    always_comb begin
      for (int p = 0; p < 10; p++) begin
        up_label[p]       = follow(mapped_up[p], held_valid, held_root, held_target);
        up_provisional[p] = mapped_up_provisional[p] & ~in_pairs(mapped_up[p], held_used, held_root, held_target);
        up_set[p]         = mapped_up[p] != 6'd0;
      end
    end

    // The previous word's last label is a root before this word's merges.
    assign left_label   = chosen_word.row_first ? 6'd0
                        : follow(lb_label[47:42], chosen_valid_pair, chosen_root, chosen_target);
    assign left_cleared = in_pairs(lb_label[47:42], chosen_used, chosen_root, chosen_target);

    tps_labeler_assign u_assign (
      .clk        (clk),
      .load       (mapped_move),
      .fire       (assign_fire),
      .fg         (mapped_fg),
      .up_label   (up_label),
      .up_provisional (up_provisional),
      .up_set     (up_set),
      .up_dist    (mapped_up_dist),
      .distance   (mapped_dist),
      .core       (chosen_word.mask),
      .core_label (chosen_label),
      .left_label (left_label),
      .left_cleared (left_cleared),
      .spare_label (chosen_spare_label),
      .spare_take (chosen_spare_take),
      .label      (result)
    );
  end else begin : g_no_assign
    assign result = chosen_label;
  end

  // ===========================================================================
  // Output and row write
  // ===========================================================================

  logic [63:0] written_word;

  always_ff @(posedge clk) begin
    if (assign_fire) begin
      lb_row         <= chosen_word.row;
      lb_word        <= chosen_word.word;
      lb_row_first   <= chosen_word.row_first;
      lb_row_last    <= chosen_word.row_last;
      lb_frame_first <= chosen_word.frame_first;
      lb_frame_last  <= chosen_word.frame_last;
      lb_mask        <= chosen_word.mask;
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
  logic [63:0] written;
  logic [63:0] live;
  logic [63:0] live_step;
  logic [63:0] live_all;
  logic [63:0] closed;

  // A quarter of the labels is mapped to its root in each step. Labels
  // written during the steps are taken directly, because a step may run
  // before they are written. The first step reads the table without the
  // last word's merges. Both are safe because a word that retires a root
  // writes the surviving root itself, and the stale root is no root then.
  always_comb begin
    live_step = '0;
    for (int j = 0; j < 16; j++) begin
      logic [5:0] label;
      label     = {end_step, 4'(j)};
      live_step = live_step | ({64{written[label]}} & (64'd1 << table_now[label]));
    end
  end

  assign finish   = end_busy & ((end_step == 2'd3) | end_below) & ~mapped_valid & ~chosen_valid
                  & ~mem_wr_en & (~rs_valid | rs_ready);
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
        in_use        <= in_use | alloc | spare_alloc;
        overflow_flag <= overflow_flag | overflow;
      end
      is_root <= (is_root & ~retire) | (merge_fire ? alloc | spare_alloc : '0);
      retired <= retired | retire;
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
        rs_root[6 * l +: 6] <= in_use[l] ? table_now[l] : 6'd0;
      end
    end
  end

endmodule
