// ---------------------------------------------------------------------------
// tps_front_end.sv : belt plane, threshold and 3x3 median vote
// ---------------------------------------------------------------------------

module tps_front_end (
  input  logic         clk,
  input  logic         rst_n,

  // row slots
  input  logic         sl_valid,
  output logic         sl_ready,
  input  logic [95:0]  sl_height,
  input  logic [10:0]  sl_row,
  input  logic [6:0]   sl_word,
  input  logic         sl_row_first,
  input  logic         sl_row_last,
  input  logic         sl_frame_first,
  input  logic         sl_frame_last,
  input  logic         sl_outside,
  input  tps_pkg::frame_cfg_t sl_cfg,

  // mask rows
  output logic         mk_valid,
  input  logic         mk_ready,
  output logic [7:0]   mk_mask,
  output logic [10:0]  mk_row,
  output logic [6:0]   mk_word,
  output logic         mk_row_first,
  output logic         mk_row_last,
  output logic         mk_frame_first,
  output logic         mk_frame_last,
  output tps_pkg::frame_cfg_t mk_cfg
);

  localparam int LANES = tps_pkg::LANES;

  // Words in flight from the slot input to the mask output. Slot words are
  // taken only while a place is free, so the core pipeline never stalls and
  // the line buffer runs on a fixed schedule. A word is in flight for at
  // least nine cycles, so one word per cycle needs ten places.
  localparam int DEPTH = 10;

  typedef struct packed {
    logic [10:0] row;
    logic [6:0]  word;
    logic        row_first;
    logic        row_last;
    logic        frame_first;
    logic        frame_last;
  } tag_t;

  typedef struct packed {
    tag_t       tag;
    logic [7:0] mask;
  } mask_word_t;

  // ==========================================================================
  // Slot input and credits
  // ==========================================================================

  logic       take;
  logic       pop;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;

  assign take = sl_valid && sl_ready;
  assign pop  = mk_valid && mk_ready;

  // Slot 0 gives no mask row and takes no place.
  always_comb begin
    in_flight_next = in_flight;
    if (take && sl_row != '0) begin
      in_flight_next = in_flight_next + 4'd1;
    end
    if (pop) begin
      in_flight_next = in_flight_next - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      sl_ready  <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      sl_ready  <= in_flight_next < 4'(DEPTH);
    end
  end

  // ==========================================================================
  // Frame copy
  // ==========================================================================

  // A slot's heights are compared with the threshold two and three cycles
  // after the slot is taken, and the copy changes one cycle after the next
  // frame's first slot is taken. Only the last two slots of the previous frame
  // can therefore meet the new copy. They are flush slots, whose heights and
  // stored rows are all 0, and 0 exceeds no threshold.
  tps_pkg::frame_cfg_t frame_cfg;

  always_ff @(posedge clk) begin
    if (take && sl_frame_first) begin
      frame_cfg <= sl_cfg;
    end
  end

  // ==========================================================================
  // Belt plane
  // ==========================================================================

  // sl_cfg holds for every slot of its frame, so the plane is taken from it
  // directly. The sums wrap on the outside rows, whose heights are forced to
  // 0 further on.
  logic signed [26:0] row_base;
  logic signed [26:0] word_base;
  logic signed [26:0] base_next;
  logic signed [26:0] slope_a;
  logic signed [26:0] slope_b;

  assign slope_a = 27'(sl_cfg.plane_a);
  assign slope_b = 27'(sl_cfg.plane_b);

  always_comb begin
    if (sl_frame_first) begin
      base_next = '0;
    end else if (sl_row_first) begin
      base_next = row_base + slope_b;
    end else begin
      base_next = word_base + (slope_a <<< 3);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word_base <= base_next;
      if (sl_row_first) begin
        row_base <= base_next;
      end
    end
  end

  // Lane offsets A * i are kept for the frame, so that the plane adds only
  // one term per stage.
  logic signed [18:0] lane_offset [LANES-1];

  always_ff @(posedge clk) begin
    if (take && sl_frame_first) begin
      for (int lane = 1; lane < LANES; lane++) begin
        lane_offset[lane-1] <= 19'(slope_a * 27'(lane));
      end
    end
  end

  // word base and level per lane
  logic               base_valid;
  logic               base_read;
  logic signed [26:0] base_sum;
  logic signed [17:0] base_level [LANES];
  logic [10:0]        base_row;
  logic [6:0]         base_word;
  logic               base_row_first;
  logic               base_row_last;
  logic               base_frame_last;
  logic               base_outside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base_read  <= 1'b0;
    end else begin
      base_valid <= take;
      base_read  <= take && sl_row != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int lane = 0; lane < LANES; lane++) begin
        base_level[lane] <= 18'(sl_height[12*lane +: 12]) - 18'(sl_cfg.plane_c);
      end
      base_sum        <= base_next;
      base_row        <= sl_row;
      base_word       <= sl_word;
      base_row_first  <= sl_row_first;
      base_row_last   <= sl_row_last;
      base_frame_last <= sl_frame_last;
      base_outside    <= sl_outside;
    end
  end

  // ==========================================================================
  // Belt-relative height
  // ==========================================================================

  logic        relative_valid;
  logic [1:0]  relative_write;
  logic [95:0] relative_height;
  logic [10:0] relative_row;
  logic [6:0]  relative_word;
  logic        relative_row_first;
  logic        relative_row_last;
  logic        relative_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relative_valid <= 1'b0;
      relative_write <= '0;
    end else begin
      relative_valid <= base_valid;
      relative_write <= {base_valid && base_row[0], base_valid && !base_row[0]};
    end
  end

  logic signed [16:0] plane [LANES];

  always_comb begin
    plane[0] = 17'(base_sum >>> 10);
    for (int lane = 1; lane < LANES; lane++) begin
      plane[lane] = 17'((base_sum + 27'(lane_offset[lane-1])) >>> 10);
    end
  end

  always_ff @(posedge clk) begin
    logic signed [18:0] difference;
    if (base_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        difference = 19'(base_level[lane]) - 19'(plane[lane]);
        if (base_outside || difference < 0) begin
          relative_height[12*lane +: 12] <= '0;
        end else if (difference > 19'sd4095) begin
          relative_height[12*lane +: 12] <= 12'hfff;
        end else begin
          relative_height[12*lane +: 12] <= difference[11:0];
        end
      end
      relative_row        <= base_row;
      relative_word       <= base_word;
      relative_row_first  <= base_row_first;
      relative_row_last   <= base_row_last;
      relative_frame_last <= base_frame_last;
    end
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  // Row y is written into set y mod 2 (macros 0-2 or 3-5) at the word's
  // address, one cycle after row y - 2 was read from the same address. Port
  // a reads, port b writes, and addresses 128 to 255 stay free.
  logic [31:0] read_data [6];
  logic [31:0] captured  [6];
  logic [7:0]  read_address;
  logic [7:0]  write_address;

  assign read_address  = {1'b0, base_word};
  assign write_address = {1'b0, relative_word};

  tps_sram_2p_256x32 u_line_ram_0 (
    .clk     (clk),
    .a_en    (base_read),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata ('0),
    .a_wmask ('0),
    .a_rdata (read_data[0]),
    .b_en    (relative_write[0]),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (relative_height[31:0]),
    .b_wmask ('1),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata ()
    // verilator lint_on PINCONNECTEMPTY
  );

  tps_sram_2p_256x32 u_line_ram_1 (
    .clk     (clk),
    .a_en    (base_read),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata ('0),
    .a_wmask ('0),
    .a_rdata (read_data[1]),
    .b_en    (relative_write[0]),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (relative_height[63:32]),
    .b_wmask ('1),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata ()
    // verilator lint_on PINCONNECTEMPTY
  );

  tps_sram_2p_256x32 u_line_ram_2 (
    .clk     (clk),
    .a_en    (base_read),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata ('0),
    .a_wmask ('0),
    .a_rdata (read_data[2]),
    .b_en    (relative_write[0]),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (relative_height[95:64]),
    .b_wmask ('1),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata ()
    // verilator lint_on PINCONNECTEMPTY
  );

  tps_sram_2p_256x32 u_line_ram_3 (
    .clk     (clk),
    .a_en    (base_read),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata ('0),
    .a_wmask ('0),
    .a_rdata (read_data[3]),
    .b_en    (relative_write[1]),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (relative_height[31:0]),
    .b_wmask ('1),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata ()
    // verilator lint_on PINCONNECTEMPTY
  );

  tps_sram_2p_256x32 u_line_ram_4 (
    .clk     (clk),
    .a_en    (base_read),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata ('0),
    .a_wmask ('0),
    .a_rdata (read_data[4]),
    .b_en    (relative_write[1]),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (relative_height[63:32]),
    .b_wmask ('1),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata ()
    // verilator lint_on PINCONNECTEMPTY
  );

  tps_sram_2p_256x32 u_line_ram_5 (
    .clk     (clk),
    .a_en    (base_read),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata ('0),
    .a_wmask ('0),
    .a_rdata (read_data[5]),
    .b_en    (relative_write[1]),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (relative_height[95:64]),
    .b_wmask ('1),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Read data arrives late in the cycle and goes straight into flops.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 6; macro++) begin
      captured[macro] <= read_data[macro];
    end
  end

  // three rows of the word
  logic       rows_valid;
  logic       rows_slot_one;
  logic [7:0] rows_over;
  tag_t       rows_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= relative_valid && relative_row != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (relative_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rows_over[lane] <= relative_height[12*lane +: 12] > frame_cfg.threshold;
      end
      rows_slot_one        <= relative_row == 11'd1;
      rows_tag.row         <= relative_row - 11'd1;
      rows_tag.word        <= relative_word;
      rows_tag.row_first   <= relative_row_first;
      rows_tag.row_last    <= relative_row_last;
      rows_tag.frame_first <= relative_row == 11'd1 && relative_row_first;
      rows_tag.frame_last  <= relative_frame_last;
    end
  end

  // ==========================================================================
  // Column count
  // ==========================================================================

  // The count does not depend on which set holds row y - 1, so the two sets
  // are taken as they are. For slot 1, set 1 stands for row y - 2, which does
  // not exist, and its macros still hold another frame's data (or nothing
  // after power-up), so its compare results are cleared.
  logic [95:0] stored [2];
  logic [7:0]  stored_over [2];

  assign stored[0] = {captured[2], captured[1], captured[0]};
  assign stored[1] = {captured[5], captured[4], captured[3]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stored_over[0][lane] = stored[0][12*lane +: 12] > frame_cfg.threshold;
      stored_over[1][lane] = stored[1][12*lane +: 12] > frame_cfg.threshold && !rows_slot_one;
    end
  end

  logic       counted_valid;
  logic [1:0] counted_column [LANES];
  tag_t       counted_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        counted_column[lane] <= 2'(stored_over[0][lane]) + 2'(stored_over[1][lane])
                                + 2'(rows_over[lane]);
      end
      counted_tag <= rows_tag;
    end
  end

  // ==========================================================================
  // Look-ahead
  // ==========================================================================

  // A word is held until the next word of its row brings the column to its
  // right. The last word of a row goes out in the following cycle, while the
  // next row's first word takes its place, so a row costs no extra cycle.
  logic       held_valid;
  logic       held_done;
  logic [1:0] held_column [LANES];
  logic [1:0] held_left;
  tag_t       held_tag;
  logic       emit;
  logic [1:0] right;

  assign emit  = held_valid && (held_done || counted_valid);
  assign right = held_done ? '0 : counted_column[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_done  <= 1'b0;
    end else begin
      if (counted_valid) begin
        held_valid <= 1'b1;
        held_done  <= counted_tag.row_last;
      end else if (emit) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (counted_valid) begin
      held_column <= counted_column;
      held_tag    <= counted_tag;
      if (counted_tag.row_first) begin
        held_left <= '0;
      end else begin
        held_left <= held_column[LANES-1];
      end
    end
  end

  // ==========================================================================
  // Vote
  // ==========================================================================

  // The median of nine exceeds the threshold exactly when at least five of
  // the nine values do, so only the counts of values above it are kept.
  logic [1:0] window [LANES+2];
  logic       vote_valid;
  logic [7:0] vote_bits;
  tag_t       vote_tag;

  always_comb begin
    window[0] = held_left;
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane+1] = held_column[lane];
    end
    window[LANES+1] = right;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
    end else begin
      vote_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int lane = 0; lane < LANES; lane++) begin
        vote_bits[lane] <= 4'(window[lane]) + 4'(window[lane+1]) + 4'(window[lane+2]) >= 4'd5;
      end
      vote_tag <= held_tag;
    end
  end

  // The mask passes one more register, which keeps the latency from slot to
  // mask at nine cycles.
  logic       mask_valid;
  logic [7:0] mask_bits;
  tag_t       mask_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= vote_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vote_valid) begin
      mask_bits <= vote_bits;
      mask_tag  <= vote_tag;
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  mask_word_t queue [DEPTH];
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [3:0] queue_count;
  logic       load;
  mask_word_t head;

  assign load = queue_count != '0 && (!mk_valid || mk_ready);
  assign head = queue[read_index];

  always_ff @(posedge clk) begin
    if (mask_valid) begin
      queue[write_index] <= '{tag: mask_tag, mask: mask_bits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
      mk_valid    <= 1'b0;
    end else begin
      if (mask_valid) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? '0 : write_index + 4'd1;
      end
      if (load) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? '0 : read_index + 4'd1;
      end
      queue_count <= queue_count + 4'(mask_valid) - 4'(load);
      if (!mk_valid || mk_ready) begin
        mk_valid <= queue_count != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mk_mask        <= head.mask;
      mk_row         <= head.tag.row;
      mk_word        <= head.tag.word;
      mk_row_first   <= head.tag.row_first;
      mk_row_last    <= head.tag.row_last;
      mk_frame_first <= head.tag.frame_first;
      mk_frame_last  <= head.tag.frame_last;
      if (head.tag.frame_first) begin
        mk_cfg <= frame_cfg;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (counted_valid && !counted_tag.row_first) begin
      assert (held_valid && !held_done)
        else $error("word arrived without its left neighbour");
    end
    if (mask_valid) begin
      assert (queue_count != 4'(DEPTH) || load)
        else $error("mask queue overflow");
    end
  end

endmodule
