// ---------------------------------------------------------------------------
// tps_distance.sv : chamfer 3-4 distance over the ten-row band
// ---------------------------------------------------------------------------

module tps_distance (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // mask rows in
  input  logic                mk_valid,
  output logic                mk_ready,
  input  logic [7:0]          mk_mask,
  input  logic [10:0]         mk_row,
  input  logic [6:0]          mk_word,
  input  logic                mk_row_first,
  input  logic                mk_row_last,
  input  logic                mk_frame_first,
  input  logic                mk_frame_last,
  input  tps_pkg::frame_cfg_t mk_cfg,

  // pixel rows out
  output logic                px_valid,
  input  logic                px_ready,
  output logic [10:0]         px_row,
  output logic [6:0]          px_word,
  output logic                px_row_first,
  output logic                px_row_last,
  output logic                px_frame_first,
  output logic                px_frame_last,
  output logic [7:0]          px_fg,
  output logic [47:0]         px_dist,
  output logic [47:0]         px_dist_up,
  output tps_pkg::frame_cfg_t px_cfg
);

  // ---------------------------------------------------------------------------
  // Sizes and records
  // ---------------------------------------------------------------------------

  localparam int         ROWS       = 10;
  localparam int         DEPTH      = 14;
  localparam int         FETCH_AT   = 11;

  // Four virtual words close every row. They flush the three-word hd
  // look-ahead and keep the bank roles of neighbouring rows apart. After
  // reset, 32 zero words fill the windows before the first row is taken.
  localparam logic [4:0] FLUSH_LAST = 5'd3;
  localparam logic [4:0] CLEAR_LAST = 5'd31;

  typedef enum logic [1:0] {
    PHASE_CLEAR,
    PHASE_WAIT,
    PHASE_ROW,
    PHASE_FLUSH
  } phase_t;

  typedef struct packed {
    logic [7:0]  mask;
    logic [6:0]  word;
    logic [10:0] row;
    logic        row_last;
    logic        frame_last;
  } held_t;

  typedef struct packed {
    logic [7:0] index;
    logic       fetch_ok;
    logic       emit_ok;
    logic       first_row;
    logic       odd;
    logic       frame_last;
  } tail_t;

  typedef struct packed {
    logic       fresh;
    logic [6:0] word;
    logic [2:0] slot;
    logic       near_ok;
    logic       far_ok;
    logic [7:0] mask;
  } early_t;

  typedef struct packed {
    logic       fresh;
    logic [6:0] word;
    logic [2:0] slot;
  } write_t;

  typedef struct packed {
    logic fetch;
    logic emit;
    logic row_end;
    logic frame_start;
    logic frame_end;
    logic odd;
  } late_t;

  typedef struct packed {
    logic emit;
    logic row_end;
    logic frame_end;
    logic odd;
  } final_t;

  typedef struct packed {
    logic [7:0]  fg;
    logic [47:0] distance;
    logic [47:0] up;
    logic [10:0] row;
    logic [6:0]  word;
    logic        row_first;
    logic        row_last;
    logic        frame_first;
    logic        frame_last;
  } out_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // row slots 0..5 map onto banks 0..2, each with two halves
  function automatic logic [1:0] bank_of(input logic [2:0] slot);
    case (slot)
      3'd1, 3'd4: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  function automatic logic half_of(input logic [2:0] slot);
    return slot >= 3'd3;
  endfunction

  function automatic logic [2:0] prior_slot(input logic [2:0] slot);
    return (slot == 3'd0) ? 3'd5 : slot - 3'd1;
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic taking(input phase_t phase, input logic held_valid);
    return held_valid && (phase == PHASE_WAIT || phase == PHASE_ROW);
  endfunction

  // The entry functions take the whole held word but need only some fields.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic early_t early_entry(input phase_t phase, input logic held_valid,
                                         input held_t held, input logic [2:0] slot);
    early_t entry;
    entry = '0;
    if (taking(phase, held_valid)) begin
      entry.fresh   = 1'b1;
      entry.word    = held.word;
      entry.slot    = slot;
      entry.near_ok = held.row >= 11'd1;
      entry.far_ok  = held.row >= 11'd5;
      entry.mask    = held.mask;
    end
    return entry;
  endfunction

  function automatic late_t late_entry(input phase_t phase, input logic [4:0] count,
                                       input logic held_valid, input held_t held,
                                       input tail_t tail);
    late_t      entry;
    logic [7:0] index;
    entry = '0;
    index = tail.index + 8'd1;
    if (taking(phase, held_valid)) begin
      entry.fetch       = held.word >= 7'd3 && held.row >= 11'd10;
      entry.emit        = held.word >= 7'd4 && held.row >= 11'd9;
      entry.frame_start = held.row == 11'd9;
      entry.odd         = held.row[0];
    end else if (phase == PHASE_FLUSH) begin
      entry.fetch       = index >= 8'd3 && count != 5'd0 && tail.fetch_ok;
      entry.emit        = index >= 8'd4 && tail.emit_ok;
      entry.row_end     = count == 5'd0;
      entry.frame_start = tail.first_row;
      entry.frame_end   = count == 5'd0 && tail.frame_last;
      entry.odd         = tail.odd;
    end
    return entry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // hd of the centre pixel of a 41-pixel span
  function automatic logic [5:0] across(input logic [40:0] span);
    logic [21:0] reach;
    logic [5:0]  value;
    reach[0] = !span[20];
    for (int k = 1; k <= 20; k++) begin
      reach[k] = reach[k-1] || !span[20-k] || !span[20+k];
    end
    reach[21] = 1'b1;
    value = '0;
    for (int k = 1; k <= 21; k++) begin
      if (!reach[k-1] && reach[k]) begin
        value = value | 6'(3 * k);
      end
    end
    return value;
  endfunction

  function automatic logic [5:0] lesser(input logic [5:0] a, input logic [5:0] b);
    return a < b ? a : b;
  endfunction

  // One chamfer step over the lesser of two rows, bounded by hd (never above
  // 63). The bound is taken beside the side neighbours, not after them, to keep
  // three compares on the longest path of the last stage.
  function automatic logic [5:0] chamfer(input logic [5:0] left_a, input logic [5:0] left_b,
                                         input logic [5:0] centre_a, input logic [5:0] centre_b,
                                         input logic [5:0] right_a, input logic [5:0] right_b,
                                         input logic [5:0] bound);
    logic [6:0] side;
    logic [6:0] middle;
    side   = 7'(lesser(lesser(left_a, right_a), lesser(left_b, right_b))) + 7'd4;
    middle = 7'(lesser(centre_a, centre_b)) + 7'd3;
    middle = middle < 7'(bound) ? middle : 7'(bound);
    return side < middle ? side[5:0] : middle[5:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Stream control
  // ---------------------------------------------------------------------------

  phase_t      phase;
  phase_t      phase_next;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        held_valid;
  logic        held_valid_next;
  held_t       held;
  held_t       held_next;
  logic [2:0]  held_slot;
  logic [2:0]  held_slot_next;
  tail_t       tail;
  tail_t       tail_next;
  logic        shift;
  logic        shift_next;
  logic        shift_delayed;
  logic        take;
  logic        accept;

  early_t      early [2];
  write_t      early_write;
  late_t       late [DEPTH-1];
  final_t      final_place;
  logic        emit_before;
  early_t      early_now;
  late_t       late_now;

  out_t        out_main;
  out_t        out_skid;
  out_t        pushed;
  logic        out_valid;
  logic        out_valid_next;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        push;
  logic        pop;
  logic        main_from_skid;
  logic        main_from_push;
  logic        skid_from_push;

  logic [6:0]  fetch_word;
  logic [6:0]  fetch_word_next;
  logic [6:0]  store_word;
  logic [6:0]  store_word_next;
  logic [10:0] out_row;

  assign take     = shift && taking(phase, held_valid);
  assign mk_ready = !held_valid || take;
  assign accept   = mk_valid && mk_ready;

  assign early_now = early_entry(phase, held_valid, held, held_slot);
  assign late_now  = late_entry(phase, count, held_valid, held, tail);

  always_comb begin
    held_valid_next = (held_valid && !take) || accept;
    held_next       = held;
    held_slot_next  = held_slot;
    if (accept) begin
      held_next.mask       = mk_mask;
      held_next.word       = mk_word;
      held_next.row        = mk_row;
      held_next.row_last   = mk_row_last;
      held_next.frame_last = mk_frame_last;
      held_slot_next       = mk_row_first ? next_slot(held_slot) : held_slot;
    end

    phase_next = phase;
    count_next = count;
    tail_next  = tail;
    if (shift) begin
      case (phase)
        PHASE_CLEAR: begin
          count_next = count - 5'd1;
          if (count == 5'd0) begin
            phase_next = PHASE_WAIT;
          end
        end
        PHASE_FLUSH: begin
          tail_next.index = tail.index + 8'd1;
          count_next      = count - 5'd1;
          if (count == 5'd0) begin
            phase_next = PHASE_WAIT;
          end
        end
        default: begin
          if (take) begin
            tail_next.index      = {1'b0, held.word};
            tail_next.fetch_ok   = held.row >= 11'd10;
            tail_next.emit_ok    = held.row >= 11'd9;
            tail_next.first_row  = held.row == 11'd9;
            tail_next.odd        = held.row[0];
            tail_next.frame_last = held.frame_last;
            phase_next           = held.row_last ? PHASE_FLUSH : PHASE_ROW;
            count_next           = FLUSH_LAST;
          end
        end
      endcase
    end
  end

  // output buffer of two words
  always_comb begin
    pop            = out_valid && px_ready;
    push           = shift && final_place.emit;
    main_from_skid = skid_valid && pop;
    main_from_push = !skid_valid && push && (!out_valid || pop);
    skid_from_push = !skid_valid && push && out_valid && !pop;
    out_valid_next  = main_from_skid || main_from_push || (out_valid && !pop);
    skid_valid_next = skid_from_push || (skid_valid && !pop);
    shift_next      = !(out_valid_next && skid_valid_next) &&
                      (phase_next != PHASE_ROW || held_valid_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_CLEAR;
      count         <= CLEAR_LAST;
      held_valid    <= 1'b0;
      held_slot     <= 3'd0;
      shift         <= 1'b0;
      shift_delayed <= 1'b0;
      out_valid     <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      phase         <= phase_next;
      count         <= count_next;
      held_valid    <= held_valid_next;
      held_slot     <= held_slot_next;
      shift         <= shift_next;
      shift_delayed <= shift;
      out_valid     <= out_valid_next;
      skid_valid    <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
    tail <= tail_next;
  end

  // position records along the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early[0]    <= '0;
      early[1]    <= '0;
      early_write <= '0;
      for (int s = 1; s < DEPTH; s++) begin
        late[s-1] <= '0;
      end
      final_place <= '0;
      emit_before <= 1'b0;
    end else if (shift) begin
      early[0]    <= early_now;
      early[1]    <= early[0];
      early_write <= '{fresh: early[1].fresh, word: early[1].word, slot: early[1].slot};
      late[0]     <= late_now;
      for (int s = 2; s < DEPTH; s++) begin
        late[s-1] <= late[s-2];
      end
      final_place <= '{emit:      late[DEPTH-2].emit,
                       row_end:   late[DEPTH-2].row_end,
                       frame_end: late[DEPTH-2].frame_end,
                       odd:       late[DEPTH-2].odd};
      emit_before <= final_place.emit;
    end
  end

  // Word counters of the fetch and output stages. The fetches and the
  // outputs of one row are contiguous positions, so a first word is one whose
  // predecessor had none.
  always_comb begin
    fetch_word_next = fetch_word;
    if (shift && late[FETCH_AT-2].fetch) begin
      fetch_word_next = late[FETCH_AT-1].fetch ? fetch_word + 7'd1 : 7'd0;
    end
    store_word_next = store_word;
    if (shift && late[DEPTH-2].emit) begin
      store_word_next = final_place.emit ? store_word + 7'd1 : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= fetch_word_next;
    store_word <= store_word_next;
    if (shift && late[DEPTH-2].emit && !final_place.emit) begin
      out_row <= late[DEPTH-2].frame_start ? 11'd0 : out_row + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Band memories
  // ---------------------------------------------------------------------------

  // Banks 0 to 2 hold the mask words, each word carrying six rows. Banks 3 and
  // 4 hold the distance rows, one written while the other is read.
  logic        bank_en [5];
  logic        bank_we [5];
  logic [7:0]  bank_addr [5];
  logic [47:0] bank_rdata [5];
  logic [47:0] bank_capture [5];
  logic [2:0]  claims [5];
  logic [7:0]  claim_addr [5];
  logic [47:0] mask_word;
  logic [47:0] all_bits;

  // The requests read only part of each record.
  /* verilator lint_off UNUSEDSIGNAL */
  early_t      early_soon;
  write_t      early_write_soon;
  late_t       late_fetch_soon;
  final_t      late_store_soon;
  /* verilator lint_on UNUSEDSIGNAL */

  assign all_bits = '1;

  always_comb begin
    early_soon       = early_entry(phase_next, held_valid_next, held_next, held_slot_next);
    early_write_soon = shift ? '{fresh: early[1].fresh, word: early[1].word, slot: early[1].slot}
                             : early_write;
    late_fetch_soon  = shift ? late[FETCH_AT-2] : late[FETCH_AT-1];
    late_store_soon  = shift ? '{emit:      late[DEPTH-2].emit,
                                 row_end:   late[DEPTH-2].row_end,
                                 frame_end: late[DEPTH-2].frame_end,
                                 odd:       late[DEPTH-2].odd}
                             : final_place;

    for (int b = 0; b < 3; b++) begin
      claims[b][0] = shift_next && early_soon.fresh && early_soon.near_ok &&
                     bank_of(prior_slot(early_soon.slot)) == 2'(b);
      claims[b][1] = shift_next && early_soon.fresh && early_soon.far_ok &&
                     bank_of(next_slot(early_soon.slot)) == 2'(b);
      claims[b][2] = shift_next && early_write_soon.fresh &&
                     bank_of(early_write_soon.slot) == 2'(b);
      if (claims[b][2]) begin
        claim_addr[b] = {half_of(early_write_soon.slot), early_write_soon.word};
      end else if (claims[b][0]) begin
        claim_addr[b] = {half_of(prior_slot(early_soon.slot)), early_soon.word};
      end else begin
        claim_addr[b] = {half_of(next_slot(early_soon.slot)), early_soon.word};
      end
    end

    for (int b = 3; b < 5; b++) begin
      claims[b][0] = shift_next && late_fetch_soon.fetch && late_fetch_soon.odd == (b == 4);
      claims[b][1] = 1'b0;
      claims[b][2] = shift_next && late_store_soon.emit && late_store_soon.odd != (b == 4);
      claim_addr[b] = claims[b][2] ? {1'b0, store_word_next} : {1'b0, fetch_word_next};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 5; b++) begin
        bank_en[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 5; b++) begin
        bank_en[b] <= |claims[b];
        bank_we[b] <= claims[b][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      bank_addr[b]    <= claim_addr[b];
      bank_capture[b] <= bank_rdata[b];
    end
  end

  // A bank must never see two requests in one cycle.
  // The check's disable term is the only synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar b = 0; b < 5; b++) begin : g_claim_check
    assert property (@(posedge clk) disable iff (!rst_n) (claims[b] & (claims[b] - 3'd1)) == 3'd0);
  end
  /* verilator lint_on SYNCASYNCNET */

  logic [47:0] final_dist;

  tps_sram_1p_256x48 u_band_ram_0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (mask_word),
    .wmask (all_bits),
    .rdata (bank_rdata[0])
  );

  tps_sram_1p_256x48 u_band_ram_1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (mask_word),
    .wmask (all_bits),
    .rdata (bank_rdata[1])
  );

  tps_sram_1p_256x48 u_band_ram_2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (mask_word),
    .wmask (all_bits),
    .rdata (bank_rdata[2])
  );

  tps_sram_1p_256x48 u_band_ram_3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (final_dist),
    .wmask (all_bits),
    .rdata (bank_rdata[3])
  );

  tps_sram_1p_256x48 u_band_ram_4 (
    .clk   (clk),
    .en    (bank_en[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (final_dist),
    .wmask (all_bits),
    .rdata (bank_rdata[4])
  );

  // ---------------------------------------------------------------------------
  // Read data and the mask column
  // ---------------------------------------------------------------------------

  // The macro output holds until the next read, so it acts as one stream
  // stage. A copy taken every cycle, with a hold register, stands for the next
  // stage while the stream is stopped.
  logic [47:0] near_now;
  logic [47:0] near_hold;
  logic [23:0] far_now;
  logic [23:0] far_hold;
  logic [47:0] above_now;
  logic [47:0] above_hold;
  logic [47:0] near_word;
  logic [23:0] far_word;
  logic [47:0] above_word;
  logic [7:0]  column [ROWS];

  always_comb begin
    near_now   = shift_delayed ? bank_capture[{1'b0, bank_of(prior_slot(early[1].slot))}]
                               : near_hold;
    far_now    = shift_delayed ? bank_capture[{1'b0, bank_of(next_slot(early[1].slot))}][39:16]
                               : far_hold;
    above_now  = shift_delayed ? bank_capture[late[DEPTH-2].odd ? 4 : 3] : above_hold;
    near_word  = early[1].near_ok ? near_now : '0;
    far_word   = early[1].far_ok ? far_now : '0;
    above_word = late[DEPTH-2].fetch ? above_now : '0;

    column[0] = early[1].mask;
    for (int j = 1; j <= 6; j++) begin
      column[j] = near_word[8*(j-1) +: 8];
    end
    for (int j = 7; j <= 9; j++) begin
      column[j] = far_word[8*(j-7) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    near_hold  <= near_now;
    far_hold   <= far_now;
    above_hold <= above_now;
    if (shift) begin
      mask_word <= {near_word[39:0], early[1].mask};
    end
  end

  // ---------------------------------------------------------------------------
  // Row distances hd
  // ---------------------------------------------------------------------------

  // Row t-j is delayed by j words so that its hd lines up with chain stage j.
  // Each window holds eight words, from four before the chain word to three
  // after it.
  logic [9:0][5:0] across_top;
  logic [7:0][5:0] across_row [9];
  logic [7:0]      final_fg;

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    localparam int TAP   = (j == 0) ? 1 : j;
    localparam int FIRST = (j == 0) ? 31 : 33 - j;

    logic [7:0]  band_row [TAP + 8];
    logic [63:0] window;

    always_ff @(posedge clk) begin
      if (shift) begin
        band_row[0] <= column[j];
        for (int i = 1; i < TAP + 8; i++) begin
          band_row[i] <= band_row[i-1];
        end
      end
    end

    always_comb begin
      for (int r = 0; r < 8; r++) begin
        window[8*r +: 8] = band_row[TAP + 7 - r];
      end
    end

    if (j == 0) begin : g_top
      always_ff @(posedge clk) begin
        if (shift) begin
          for (int i = 0; i < 10; i++) begin
            across_top[i] <= across(window[FIRST + i - 20 +: 41]);
          end
        end
      end
    end else begin : g_lower
      always_ff @(posedge clk) begin
        if (shift) begin
          for (int i = 0; i < 8; i++) begin
            across_row[j-1][i] <= across(window[FIRST + i - 20 +: 41]);
          end
        end
      end
    end

    if (j == ROWS - 1) begin : g_fg
      always_ff @(posedge clk) begin
        if (shift) begin
          final_fg <= band_row[14];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chamfer chain
  // ---------------------------------------------------------------------------

  // Stage j holds pixels 8w+1-j to 8w+8-j of chain word w, so its left-hand
  // neighbours are the last two lanes of the previous word one stage up.
  logic [7:0][5:0] chain [9];
  logic [1:0][5:0] chain_tail [8];
  logic [7:0][5:0] above_prev;
  logic [5:0]      above_prev_last;
  logic [47:0]     up_dist;

  for (genvar j = 1; j < ROWS; j++) begin : g_stage
    logic [9:0][5:0] spread;
    logic [9:0][5:0] other;
    logic [7:0][5:0] result;

    if (j == 1) begin : g_first
      assign spread = across_top;
    end else begin : g_later
      assign spread = {chain[j-2], chain_tail[j-2]};
    end

    // T(min(a, b)) equals min(T(a), T(b)), so d(y-1) joins the last stage
    if (j == ROWS - 1) begin : g_last
      assign other = {above_word[5:0], above_prev, above_prev_last};
    end else begin : g_alone
      assign other = spread;
    end

    for (genvar i = 0; i < 8; i++) begin : g_step
      assign result[i] = chamfer(spread[i], other[i], spread[i+1], other[i+1],
                                 spread[i+2], other[i+2], across_row[j-1][i]);
    end

    always_ff @(posedge clk) begin
      if (shift) begin
        chain[j-1] <= result;
      end
    end

    if (j < ROWS - 1) begin : g_tail
      always_ff @(posedge clk) begin
        if (shift) begin
          chain_tail[j-1] <= chain[j-1][7:6];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      above_prev      <= above_word;
      above_prev_last <= above_prev[7];
      up_dist         <= above_prev;
    end
  end

  assign final_dist = chain[ROWS-2];

  // ---------------------------------------------------------------------------
  // Output words
  // ---------------------------------------------------------------------------

  always_comb begin
    pushed.fg          = final_fg;
    pushed.distance        = final_dist;
    pushed.up          = up_dist;
    pushed.row         = out_row;
    pushed.word        = store_word;
    pushed.row_first   = !emit_before;
    pushed.row_last    = final_place.row_end;
    pushed.frame_first = !emit_before && out_row == 11'd0;
    pushed.frame_last  = final_place.frame_end;
  end

  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      out_main <= out_skid;
    end else if (main_from_push) begin
      out_main <= pushed;
    end
    if (skid_from_push) begin
      out_skid <= pushed;
    end
  end

  assign px_valid       = out_valid;
  assign px_row         = out_main.row;
  assign px_word        = out_main.word;
  assign px_row_first   = out_main.row_first;
  assign px_row_last    = out_main.row_last;
  assign px_frame_first = out_main.frame_first;
  assign px_frame_last  = out_main.frame_last;
  assign px_fg          = out_main.fg;
  assign px_dist        = out_main.distance;
  assign px_dist_up     = out_main.up;

  // ---------------------------------------------------------------------------
  // Frame configuration
  // ---------------------------------------------------------------------------

  // The next frame can arrive before the first output of a short frame, so a
  // middle copy is taken when row 9 of the frame enters the stream.
  tps_pkg::frame_cfg_t cfg_held;
  tps_pkg::frame_cfg_t cfg_band;
  logic                cfg_take;
  logic                cfg_pass;
  logic                cfg_show;
  logic                cfg_held_clk;
  logic                cfg_band_clk;
  logic                cfg_show_clk;

  assign cfg_take = accept && mk_frame_first;
  assign cfg_pass = take && held.row == 11'd9 && held.word == 7'd0;
  assign cfg_show = (main_from_skid && out_skid.frame_first) ||
                    (main_from_push && pushed.frame_first);

  tps_clock_gate u_cfg_held_gate (
    .clk         (clk),
    .enable      (cfg_take),
    .test_enable (test_mode),
    .gated_clk   (cfg_held_clk)
  );

  tps_clock_gate u_cfg_band_gate (
    .clk         (clk),
    .enable      (cfg_pass),
    .test_enable (test_mode),
    .gated_clk   (cfg_band_clk)
  );

  tps_clock_gate u_cfg_show_gate (
    .clk         (clk),
    .enable      (cfg_show),
    .test_enable (test_mode),
    .gated_clk   (cfg_show_clk)
  );

  always_ff @(posedge cfg_held_clk) begin
    cfg_held <= mk_cfg;
  end

  always_ff @(posedge cfg_band_clk) begin
    cfg_band <= cfg_held;
  end

  always_ff @(posedge cfg_show_clk) begin
    px_cfg <= cfg_band;
  end

endmodule
