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
  localparam int QUEUE_DEPTH = 3;

  // A table word holds the parent, the area, x_min, x_max and y_min. y_max
  // is the row before the release in every case, so the descriptor takes it
  // from the row of its records.
  localparam int ENTRY_BITS  = LABEL_BITS + AREA_BITS + 3 * COORD_BITS;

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
  end

  // A row moves to the merge bank only after the summary of the row before
  // is taken, so the labels released there are no longer counted as
  // allocated.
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
  // Table schedule
  // ===========================================================================

  // The merge of a row shares the table port with the descriptor reads of
  // that row and of the row before. Labels seen in a row and labels released
  // at its end are disjoint. A label released at the end of row y and taken
  // again in row y + 1 stays out of the merge until its descriptor has been
  // read, so that its first write comes after that read.
  label_set_t            merge_pending;
  label_set_t            merge_ready;
  label_set_t            merge_choice;
  label_set_t            merge_pick;
  logic [LABEL_BITS-1:0] merge_label;
  logic                  merge_pop;
  logic                  merge_busy;
  logic                  merge_done;
  logic [1:0]            summaries_due;
  label_set_t            descriptors_owed;

  logic                  descriptor_pop;
  logic                  table_write;
  logic                  port_free;
  logic                  merge_request_valid;
  logic                  merge_access_valid;
  logic                  merge_write_valid;

  // A label new to the table is written without a read, so it may enter the
  // merge in a cycle whose port is taken. Reads never share a cycle with a
  // write, and the descriptor reads go before the merge reads.
  assign port_free    = !table_write && !descriptor_pop;
  assign merge_ready  = merge_pending & ~descriptors_owed;
  assign merge_choice = port_free ? merge_ready : merge_ready & merge_new;
  assign merge_pick   = lowest_label(merge_choice);
  assign merge_label  = label_index(merge_pick);
  assign merge_pop    = merge_full && merge_choice != '0;
  assign merge_busy   = merge_request_valid || merge_access_valid || merge_write_valid;
  assign merge_done   = merge_full && merge_pending == '0 && !merge_busy;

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

  // summaries owed to the merge bank's row, and to row H after the last row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summaries_due <= '0;
    end else if (bank_copy) begin
      summaries_due <= row_frame_last ? 2'd2 : 2'd1;
    end else if (summary_take) begin
      summaries_due <= summaries_due - 2'd1;
    end
  end

  assign merge_free = !merge_full && summaries_due == '0;

  // ===========================================================================
  // Region table
  // ===========================================================================

  logic [LABEL_BITS-1:0] descriptor_label;
  logic                  table_read;
  logic [LABEL_BITS-1:0] table_read_label;

  logic                  merge_request_new;
  logic [LABEL_BITS-1:0] merge_request_label;
  logic                  merge_access_new;
  logic [LABEL_BITS-1:0] merge_access_label;
  logic                  merge_write_new;
  logic [LABEL_BITS-1:0] merge_write_label;

  logic                  read_request_valid;
  logic [LABEL_BITS-1:0] read_request_label;
  logic                  read_access_valid;
  logic [LABEL_BITS-1:0] read_access_label;
  logic                  read_entry_valid;
  logic [LABEL_BITS-1:0] read_entry_label;

  logic                  ram_enable;
  logic                  ram_write;
  logic [LABEL_BITS-1:0] ram_address;
  logic [63:0]           ram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // The top eight bits of every table word are written as zero.
  logic [63:0]           ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0] region_entry;
  logic [63:0]           merged_entry;

  assign table_read       = descriptor_pop || (merge_pop && port_free);
  assign table_read_label = descriptor_pop ? descriptor_label : merge_label;
  assign table_write      = merge_write_valid;

  // merge and descriptor pipelines, three stages each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_request_valid <= 1'b0;
      merge_access_valid  <= 1'b0;
      merge_write_valid   <= 1'b0;
      read_request_valid  <= 1'b0;
      read_access_valid   <= 1'b0;
      read_entry_valid    <= 1'b0;
    end else begin
      merge_request_valid <= merge_pop;
      merge_access_valid  <= merge_request_valid;
      merge_write_valid   <= merge_access_valid;
      read_request_valid  <= descriptor_pop;
      read_access_valid   <= read_request_valid;
      read_entry_valid    <= read_access_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_request_label <= merge_label;
    merge_request_new   <= (merge_pick & merge_new) != '0;
    merge_access_label  <= merge_request_label;
    merge_access_new    <= merge_request_new;
    merge_write_label   <= merge_access_label;
    merge_write_new     <= merge_access_new;
    read_request_label  <= descriptor_label;
    read_access_label   <= read_request_label;
    read_entry_label    <= read_access_label;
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
      ram_address <= merge_write_label;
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
  logic [LABEL_BITS-1:0] part_parent;
  logic [COORD_BITS-1:0] part_x_min;
  logic [COORD_BITS-1:0] part_x_max;
  logic [AREA_BITS-1:0]  old_area;
  logic [COORD_BITS-1:0] old_x_min;
  logic [COORD_BITS-1:0] old_x_max;
  logic [COORD_BITS-1:0] old_y_min;

  always_ff @(posedge clk) begin
    if (merge_access_valid) begin
      for (int label = 1; label < LABELS; label++) begin
        if (merge_access_label == LABEL_BITS'(label)) begin
          part_count  <= merge_count[label - 1];
          part_parent <= region_parent[label - 1];
          part_x_min  <= merge_x_min[label - 1];
          part_x_max  <= merge_x_max[label - 1];
        end
      end
    end
  end

  assign old_area  = region_entry[49:30];
  assign old_x_min = region_entry[29:20];
  assign old_x_max = region_entry[19:10];
  assign old_y_min = region_entry[9:0];

  always_comb begin
    if (merge_write_new) begin
      merged_entry = {8'd0, part_parent, AREA_BITS'(part_count), part_x_min, part_x_max, merge_row};
    end else begin
      merged_entry = {8'd0,
                      part_parent,
                      old_area + AREA_BITS'(part_count),
                      (part_x_min < old_x_min) ? part_x_min : old_x_min,
                      (part_x_max > old_x_max) ? part_x_max : old_x_max,
                      old_y_min};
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
  logic                  summary_held;
  logic                  summary_start;
  logic                  summary_finish;
  logic                  walk_end;
  logic [COORD_BITS-1:0] walk_row;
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

  assign summary_start    = rs_valid && !summary_active && summaries_due != '0 &&
                            !(rs_frame_last && merge_full);
  assign record_step      = summary_active && phase < PHASE_DESCRIPTOR && output_free;
  assign descriptor_pop   = summary_active && phase == PHASE_DESCRIPTOR &&
                            descriptors_pending != 2'd3 && !table_write;
  assign descriptor_label = walk_label;
  assign descriptors_owed = (summary_active && phase == PHASE_DESCRIPTOR) ? walk : '0;

  // A summary is taken once its merge and end records are out, and the
  // descriptors then go on from the walk alone, which lets the labelers end
  // the next row. The frame-end record is loaded in the cycle that takes the
  // summary of row H, after every descriptor, so the output register must be
  // empty by then.
  assign summary_finish = summary_held && !summary_take &&
                          (rs_frame_last ? phase == PHASE_DONE && descriptors_pending == '0 && output_free
                                         : phase >= PHASE_DESCRIPTOR);
  assign walk_end       = summary_active && !summary_held && phase == PHASE_DONE &&
                          descriptors_pending == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_active <= 1'b0;
      summary_held   <= 1'b0;
      summary_take   <= 1'b0;
      phase          <= PHASE_DONE;
      walk           <= '0;
    end else begin
      summary_take <= summary_finish;

      if (summary_start) begin
        summary_active <= 1'b1;
        summary_held   <= 1'b1;
        phase          <= start_phase;
        walk           <= start_set;
      end else begin
        if (summary_take)
          summary_held <= 1'b0;
        if (walk_end)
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

  always_ff @(posedge clk) begin
    if (summary_start)
      walk_row <= rs_row[COORD_BITS-1:0];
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

  assign queue_push = read_entry_valid;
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
      queue_label[queue_tail] <= read_entry_label;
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
  assign region_beat    = {4'd1, head_label, head_entry[55:50], head_entry[49:30], 28'd0};
  assign box_beat       = {4'd2, head_entry[29:0], walk_row - COORD_BITS'(1), 20'd0};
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

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Each summary belongs to the row in the merge bank. A descriptor read
  // may only meet a merge that takes its label again, and that merge must
  // not have started on it.
  always_ff @(posedge clk) begin
    if (summary_start) begin
      assert (rs_row[COORD_BITS-1:0] == merge_row + COORD_BITS'(rs_frame_last))
        else $error("summary of row %0d with row %0d in the merge bank", rs_row, merge_row);
    end
    if (descriptor_pop) begin
      assert ((merge_pending & walk_pick & ~merge_new) == '0 &&
              !(merge_request_valid && merge_request_label == descriptor_label) &&
              !(merge_access_valid && merge_access_label == descriptor_label) &&
              !(merge_write_valid && merge_write_label == descriptor_label))
        else $error("descriptor read of label %0d during its merge", descriptor_label);
    end
  end

endmodule
