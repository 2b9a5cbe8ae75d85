// ---------------------------------------------------------------------------
// tps_splitter.sv : region statistics and descriptor records
// ---------------------------------------------------------------------------

module tps_splitter
  import tps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // labelled words
  input  logic         lb_valid,
  output logic         lb_ready,
  // verilator lint_off UNUSEDSIGNAL
  // Rows inside a frame fit 10 bits, and the first flags, masks and core bits
  // are not needed for the statistics.
  input  logic [10:0]  lb_row,
  input  logic [6:0]   lb_word,
  input  logic         lb_row_first,
  input  logic         lb_row_last,
  input  logic         lb_frame_first,
  input  logic         lb_frame_last,
  input  logic [47:0]  lb_split,
  input  logic [47:0]  lb_fg_label,
  input  logic [7:0]   lb_fg,
  input  logic [7:0]   lb_core,

  // row-end summaries
  input  logic         rs_valid,
  output logic         rs_ready,
  // Label 0 means none, so bit 0 of every set and root 0 are never read. The
  // released foreground and closed split sets give no record of their own.
  input  logic [10:0]  rs_row,
  input  logic         rs_frame_last,
  input  logic [63:0]  fg_retired,
  input  logic [63:0]  fg_closed,
  input  logic [63:0]  fg_released,
  input  logic [383:0] fg_root,
  input  logic         fg_overflow,
  input  logic [63:0]  split_retired,
  input  logic [63:0]  split_closed,
  input  logic [63:0]  split_released,
  input  logic [383:0] split_root,
  input  logic         split_overflow,
  input  logic         frame_error,
  // verilator lint_on UNUSEDSIGNAL

  // descriptor beats
  output logic         ds_valid,
  input  logic         ds_ready,
  output logic [63:0]  ds_data,
  output logic         ds_last,

  // frame completion
  output logic         frame_error_taken,
  output logic         frame_done,
  output logic [15:0]  frames_completed,
  output logic [2:0]   frame_flags
);

  localparam int COUNT_BITS  = 11;
  localparam int COORD_BITS  = 10;
  localparam int AREA_BITS   = 20;
  localparam int ENTRY_BITS  = AREA_BITS + 4 * COORD_BITS;
  localparam int QUEUE_DEPTH = 3;

  // Label L is held at index L - 1 of every set and table.
  typedef logic [LABELS-2:0] label_set_t;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic label_set_t lowest_label(input label_set_t set);
    logic below;
    below = 1'b0;
    for (int label = 1; label < LABELS; label++) begin
      lowest_label[label - 1] = set[label - 1] && !below;
      below = below || set[label - 1];
    end
  endfunction

  function automatic logic [LABEL_BITS-1:0] label_index(input label_set_t one_hot);
    label_index = '0;
    for (int label = 1; label < LABELS; label++)
      if (one_hot[label - 1])
        label_index = label_index | LABEL_BITS'(label);
  endfunction

  function automatic logic [3:0] lane_count(input logic [LANES-1:0] lanes);
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      lane_count = lane_count + 4'(lanes[lane]);
  endfunction

  function automatic logic [2:0] first_lane(input logic [LANES-1:0] lanes);
    first_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (lanes[lane])
        first_lane = 3'(lane);
  endfunction

  function automatic logic [2:0] last_lane(input logic [LANES-1:0] lanes);
    last_lane = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        last_lane = 3'(lane);
  endfunction

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic                  word_valid;
  logic [7:0]            word_high [LANES];
  logic [7:0]            word_low  [LANES];
  logic [47:0]           word_fg_label;
  logic [WORD_BITS-1:0]  word_index;
  logic [COORD_BITS-1:0] word_row;
  logic                  word_row_last;
  logic                  word_frame_last;

  logic                  row_complete;
  logic                  merge_free;
  logic                  word_take;
  logic                  bank_copy;

  assign word_take = word_valid && (!row_complete || merge_free);
  assign bank_copy = row_complete && merge_free;
  assign lb_ready  = !word_valid || !row_complete || merge_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (lb_ready) begin
      word_valid <= lb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lb_valid && lb_ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_high[lane] <= 8'(1) << lb_split[LABEL_BITS*lane + 3 +: 3];
        word_low[lane]  <= 8'(1) << lb_split[LABEL_BITS*lane +: 3];
      end
      word_fg_label   <= lb_fg_label;
      word_index      <= lb_word;
      word_row        <= lb_row[COORD_BITS-1:0];
      word_row_last   <= lb_row_last;
      word_frame_last <= lb_frame_last;
    end
  end

  // ===========================================================================
  // Row bank
  // ===========================================================================

  logic [LANES-1:0]      lane_hit   [LABELS-1];
  label_set_t            row_seen;
  logic [COUNT_BITS-1:0] row_count  [LABELS-1];
  logic [COORD_BITS-1:0] row_x_min  [LABELS-1];
  logic [COORD_BITS-1:0] row_x_max  [LABELS-1];
  logic [LABEL_BITS-1:0] row_parent [LABELS-1];
  logic [COORD_BITS-1:0] row_number;
  logic                  row_frame_last;

  always_comb begin
    for (int label = 1; label < LABELS; label++)
      for (int lane = 0; lane < LANES; lane++)
        lane_hit[label - 1][lane] = word_high[lane][label / 8] && word_low[lane][label % 8];
  end

  // seen flags and row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_seen     <= '0;
      row_complete <= 1'b0;
    end else begin
      for (int label = 1; label < LABELS; label++) begin
        if (word_take && lane_hit[label - 1] != '0)
          row_seen[label - 1] <= 1'b1;
        else if (bank_copy)
          row_seen[label - 1] <= 1'b0;
      end

      if (word_take)
        row_complete <= word_row_last;
      else if (bank_copy)
        row_complete <= 1'b0;
    end
  end

  // A label seen in a complete row starts afresh, because that row moves to
  // the merge bank in this same cycle.
  always_ff @(posedge clk) begin
    for (int label = 1; label < LABELS; label++) begin
      if (word_take && lane_hit[label - 1] != '0) begin
        if (row_seen[label - 1] && !row_complete) begin
          row_count[label - 1] <= row_count[label - 1] + COUNT_BITS'(lane_count(lane_hit[label - 1]));
        end else begin
          row_count[label - 1]  <= COUNT_BITS'(lane_count(lane_hit[label - 1]));
          row_x_min[label - 1]  <= {word_index, first_lane(lane_hit[label - 1])};
          row_parent[label - 1] <= word_fg_label[LABEL_BITS*first_lane(lane_hit[label - 1]) +: LABEL_BITS];
        end
        row_x_max[label - 1] <= {word_index, last_lane(lane_hit[label - 1])};
      end
    end

    if (word_take) begin
      row_number     <= word_row;
      row_frame_last <= word_frame_last;
    end
  end

  // ===========================================================================
  // Merge bank
  // ===========================================================================

  logic                  merge_clk;
  logic                  merge_full;
  logic                  summary_take;
  label_set_t            allocated;
  logic [LABEL_BITS-1:0] region_parent [LABELS-1];
  logic [COUNT_BITS-1:0] merge_count  [LABELS-1];
  logic [COORD_BITS-1:0] merge_x_min  [LABELS-1];
  logic [COORD_BITS-1:0] merge_x_max  [LABELS-1];
  label_set_t            merge_new;
  logic [COORD_BITS-1:0] merge_row;
  logic                  merge_frame_last;

  tps_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (bank_copy),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_count      <= row_count;
    merge_x_min      <= row_x_min;
    merge_x_max      <= row_x_max;
    merge_new        <= row_seen & ~allocated;
    merge_row        <= row_number;
    merge_frame_last <= row_frame_last;
  end

  // A row moves to the merge bank only after the records of the row before,
  // so a label released there has sent its parent before it is taken again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
    end else if (bank_copy) begin
      allocated <= allocated | row_seen;
    end else if (summary_take) begin
      allocated <= allocated & ~split_released[LABELS-1:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int label = 1; label < LABELS; label++)
      if (bank_copy && row_seen[label - 1] && !allocated[label - 1])
        region_parent[label - 1] <= row_parent[label - 1];
  end

  // ===========================================================================
  // Table turn
  // ===========================================================================

  // The table alternates between the merge of row y and the records of row y.
  // The last image row is followed by the records of row H, which has no merge.
  typedef enum logic [1:0] {
    TURN_MERGE,
    TURN_ROW_END,
    TURN_TWO_ROW_ENDS
  } turn_t;

  turn_t                 turn;
  label_set_t            merge_pending;
  label_set_t            merge_pick;
  logic [LABEL_BITS-1:0] merge_label;
  logic                  merge_pop;
  logic                  merge_done;

  logic                  request_valid;
  logic                  access_valid;
  logic                  entry_valid;

  assign merge_pick  = lowest_label(merge_pending);
  assign merge_label = label_index(merge_pick);
  assign merge_pop   = turn == TURN_MERGE && merge_full && merge_pending != '0 && !request_valid;
  assign merge_done  = turn == TURN_MERGE && merge_full && merge_pending == '0 &&
                       !request_valid && !access_valid && !entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_full    <= 1'b0;
      merge_pending <= '0;
    end else if (bank_copy) begin
      merge_full    <= 1'b1;
      merge_pending <= row_seen;
    end else begin
      if (merge_pop)
        merge_pending <= merge_pending & ~merge_pick;
      if (merge_done)
        merge_full <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= TURN_MERGE;
    end else if (merge_done) begin
      turn <= merge_frame_last ? TURN_TWO_ROW_ENDS : TURN_ROW_END;
    end else if (summary_take) begin
      turn <= (turn == TURN_TWO_ROW_ENDS) ? TURN_ROW_END : TURN_MERGE;
    end
  end

  assign merge_free = !merge_full && turn == TURN_MERGE;

  // ===========================================================================
  // Region table
  // ===========================================================================

  logic                  descriptor_pop;
  logic [LABEL_BITS-1:0] descriptor_label;
  logic                  table_read;
  logic                  table_write;
  logic [LABEL_BITS-1:0] table_read_label;

  logic                  request_descriptor;
  logic                  request_new;
  logic [LABEL_BITS-1:0] request_label;
  logic                  access_descriptor;
  logic                  access_new;
  logic [LABEL_BITS-1:0] access_label;
  logic                  entry_descriptor;
  logic                  entry_new;
  logic [LABEL_BITS-1:0] entry_label;

  logic                  ram_enable;
  logic                  ram_write;
  logic [LABEL_BITS-1:0] ram_address;
  logic [63:0]           ram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // The top four bits of every table word are written as zero.
  logic [63:0]           ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0] region_entry;
  logic [63:0]           merged_entry;

  assign table_read       = merge_pop || descriptor_pop;
  assign table_read_label = merge_pop ? merge_label : descriptor_label;
  assign table_write      = entry_valid && !entry_descriptor;

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      access_valid  <= 1'b0;
      entry_valid   <= 1'b0;
    end else begin
      request_valid <= table_read;
      access_valid  <= request_valid;
      entry_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_label      <= table_read_label;
    request_descriptor <= descriptor_pop;
    request_new        <= (merge_pick & merge_new) != '0;
    access_label       <= request_label;
    access_descriptor  <= request_descriptor;
    access_new         <= request_new;
    entry_label        <= access_label;
    entry_descriptor   <= access_descriptor;
    entry_new          <= access_new;
  end

  // macro inputs, all from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= table_read || table_write;
      ram_write  <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      ram_address <= entry_label;
      ram_wdata   <= merged_entry;
    end else if (table_read) begin
      ram_address <= table_read_label;
    end
  end

  tps_sram_1p_64x64 u_region_ram (
    .clk   (clk),
    .en    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .wmask ({64{1'b1}}),
    .rdata (ram_rdata)
  );

  // The read data arrives 5.4 ns after the edge, so it is taken every cycle
  // with no enable in front of the flop. The macro holds it between reads.
  always_ff @(posedge clk) begin
    region_entry <= ram_rdata[ENTRY_BITS-1:0];
  end

  // ===========================================================================
  // Merge arithmetic
  // ===========================================================================

  logic [COUNT_BITS-1:0] part_count;
  logic [COORD_BITS-1:0] part_x_min;
  logic [COORD_BITS-1:0] part_x_max;
  logic [AREA_BITS-1:0]  old_area;
  logic [COORD_BITS-1:0] old_x_min;
  logic [COORD_BITS-1:0] old_x_max;
  logic [COORD_BITS-1:0] old_y_min;

  always_ff @(posedge clk) begin
    if (access_valid && !access_descriptor) begin
      for (int label = 1; label < LABELS; label++) begin
        if (access_label == LABEL_BITS'(label)) begin
          part_count <= merge_count[label - 1];
          part_x_min <= merge_x_min[label - 1];
          part_x_max <= merge_x_max[label - 1];
        end
      end
    end
  end

  assign old_area  = region_entry[59:40];
  assign old_x_min = region_entry[39:30];
  assign old_x_max = region_entry[29:20];
  assign old_y_min = region_entry[19:10];

  always_comb begin
    if (entry_new) begin
      merged_entry = {4'd0, AREA_BITS'(part_count), part_x_min, part_x_max, merge_row, merge_row};
    end else begin
      merged_entry = {4'd0,
                      old_area + AREA_BITS'(part_count),
                      (part_x_min < old_x_min) ? part_x_min : old_x_min,
                      (part_x_max > old_x_max) ? part_x_max : old_x_max,
                      old_y_min,
                      merge_row};
    end
  end

  // ===========================================================================
  // Row-end walk
  // ===========================================================================

  typedef enum logic [2:0] {
    PHASE_FG_MERGE,
    PHASE_FG_END,
    PHASE_SPLIT_MERGE,
    PHASE_DESCRIPTOR,
    PHASE_DONE
  } phase_t;

  logic                  summary_active;
  logic                  summary_start;
  logic                  summary_finish;
  phase_t                phase;
  phase_t                start_phase;
  phase_t                next_phase;
  label_set_t            walk;
  label_set_t            walk_pick;
  label_set_t            walk_rest;
  logic [LABEL_BITS-1:0] walk_label;
  label_set_t            start_set;
  label_set_t            next_set;
  logic [3:0]            set_filled;

  logic                  output_free;
  logic                  record_step;
  logic [1:0]            descriptors_pending;
  logic                  queue_pop;

  label_set_t            summary_set [4];

  // sets in record order
  assign summary_set[0] = fg_retired[LABELS-1:1];
  assign summary_set[1] = fg_closed[LABELS-1:1];
  assign summary_set[2] = split_retired[LABELS-1:1];
  assign summary_set[3] = split_released[LABELS-1:1];

  // first filled set, from the start and after the current phase
  always_comb begin
    start_phase = PHASE_DONE;
    next_phase  = PHASE_DONE;
    start_set   = '0;
    next_set    = '0;
    for (int select = 3; select >= 0; select--) begin
      set_filled[select] = summary_set[select] != '0;
      if (set_filled[select]) begin
        start_phase = phase_t'(select);
        start_set   = summary_set[select];
      end
      if (set_filled[select] && select > int'(phase)) begin
        next_phase = phase_t'(select);
        next_set   = summary_set[select];
      end
    end
  end

  assign walk_pick  = lowest_label(walk);
  assign walk_rest  = walk & ~walk_pick;
  assign walk_label = label_index(walk_pick);

  assign summary_start  = rs_valid && !summary_active && turn != TURN_MERGE;
  assign record_step    = summary_active && phase < PHASE_DESCRIPTOR && output_free;
  assign descriptor_pop = summary_active && phase == PHASE_DESCRIPTOR &&
                          descriptors_pending != 2'd3;
  assign descriptor_label = walk_label;

  // The frame-end record is loaded in the cycle that takes the summary, so
  // the output register must be empty by then.
  assign summary_finish = summary_active && phase == PHASE_DONE && !summary_take &&
                          descriptors_pending == '0 && (!rs_frame_last || output_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_active <= 1'b0;
      summary_take   <= 1'b0;
      phase          <= PHASE_DONE;
      walk           <= '0;
    end else begin
      summary_take <= summary_finish;

      if (summary_start) begin
        summary_active <= 1'b1;
        phase          <= start_phase;
        walk           <= start_set;
      end else if (summary_take) begin
        summary_active <= 1'b0;
      end

      if (record_step || descriptor_pop) begin
        if (walk_rest == '0) begin
          phase <= next_phase;
          walk  <= next_set;
        end else begin
          walk  <= walk_rest;
        end
      end
    end
  end

  assign rs_ready = summary_take;

  // ===========================================================================
  // Descriptor queue
  // ===========================================================================

  logic [LABEL_BITS-1:0] queue_label [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [1:0]            queue_count;
  logic                  queue_push;
  logic                  queue_beat;
  logic                  box_next;
  logic [LABEL_BITS-1:0] head_label;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [LABEL_BITS-1:0] head_parent;

  assign queue_push = entry_valid && entry_descriptor;
  assign queue_beat = queue_count != '0 && output_free;
  assign queue_pop  = queue_beat && box_next;

  always_comb begin
    head_label = queue_label[0];
    head_entry = queue_entry[0];
    for (int slot = 1; slot < QUEUE_DEPTH; slot++) begin
      if (queue_head == 2'(slot)) begin
        head_label = queue_label[slot];
        head_entry = queue_entry[slot];
      end
    end
  end

  always_comb begin
    head_parent = '0;
    for (int label = 1; label < LABELS; label++)
      if (head_label == LABEL_BITS'(label))
        head_parent = region_parent[label - 1];
  end

  function automatic logic [1:0] queue_next(input logic [1:0] position);
    queue_next = (position == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : position + 2'd1;
  endfunction

  // Each label read holds a place from its read until its second beat, which
  // keeps the queue from overflowing while three reads are in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head          <= '0;
      queue_tail          <= '0;
      queue_count         <= '0;
      box_next            <= 1'b0;
      descriptors_pending <= '0;
    end else begin
      if (queue_push)
        queue_tail <= queue_next(queue_tail);
      if (queue_pop)
        queue_head <= queue_next(queue_head);
      if (queue_push && !queue_pop)
        queue_count <= queue_count + 2'd1;
      else if (queue_pop && !queue_push)
        queue_count <= queue_count - 2'd1;

      if (queue_beat)
        box_next <= !box_next;

      if (descriptor_pop && !queue_pop)
        descriptors_pending <= descriptors_pending + 2'd1;
      else if (queue_pop && !descriptor_pop)
        descriptors_pending <= descriptors_pending - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_label[queue_tail] <= entry_label;
      queue_entry[queue_tail] <= region_entry;
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic [15:0]           frame_number;
  logic                  frame_end_load;
  logic [3:0]            record_type;
  logic [LABEL_BITS-1:0] record_root;
  logic [63:0]           record_beat;
  logic [63:0]           region_beat;
  logic [63:0]           box_beat;
  logic [63:0]           frame_end_beat;

  assign output_free    = !ds_valid || ds_ready;
  assign frame_end_load = summary_take && rs_frame_last;

  assign frame_error_taken = frame_end_load;

  always_comb begin
    case (phase)
      PHASE_FG_MERGE: begin
        record_type = 4'd4;
        record_root = fg_root[LABEL_BITS*walk_label +: LABEL_BITS];
      end
      PHASE_FG_END: begin
        record_type = 4'd5;
        record_root = '0;
      end
      default: begin
        record_type = 4'd3;
        record_root = split_root[LABEL_BITS*walk_label +: LABEL_BITS];
      end
    endcase
  end

  assign record_beat    = {record_type, walk_label, record_root, rs_row[COORD_BITS-1:0], 38'd0};
  assign region_beat    = {4'd1, head_label, head_parent, head_entry[59:40], 28'd0};
  assign box_beat       = {4'd2, head_entry[39:0], 20'd0};
  assign frame_end_beat = {4'd15, frame_number, frame_error, fg_overflow, split_overflow, 41'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
      ds_last  <= 1'b0;
    end else if (record_step || queue_beat || frame_end_load) begin
      ds_valid <= 1'b1;
      ds_last  <= frame_end_load;
    end else if (ds_ready) begin
      ds_valid <= 1'b0;
      ds_last  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_step)
      ds_data <= record_beat;
    else if (queue_beat)
      ds_data <= box_next ? box_beat : region_beat;
    else if (frame_end_load)
      ds_data <= frame_end_beat;
  end

  // ===========================================================================
  // Frame completion
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      frame_done   <= 1'b0;
      frame_flags  <= '0;
    end else begin
      frame_done <= ds_valid && ds_ready && ds_last;
      if (ds_valid && ds_ready && ds_last) begin
        frame_number <= frame_number + 16'd1;
        frame_flags  <= {ds_data[41], ds_data[42], ds_data[43]};
      end
    end
  end

  assign frames_completed = frame_number;

endmodule
