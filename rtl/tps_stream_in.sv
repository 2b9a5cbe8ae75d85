// ---------------------------------------------------------------------------
// tps_stream_in.sv : height stream framing and row slots
// ---------------------------------------------------------------------------

module tps_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  // height stream, bits 15:12 of every lane are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] hs_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hs_tvalid,
  output logic         hs_tready,
  input  logic         hs_tlast,
  input  logic         hs_tuser,

  // register copy
  output logic         cfg_request,
  input  logic         cfg_done,
  input  tps_pkg::frame_cfg_t cfg,

  // framing flags, oldest frame first
  output logic         frame_error,
  input  logic         frame_error_taken,

  // row slots
  output logic         sl_valid,
  input  logic         sl_ready,
  output logic [95:0]  sl_height,
  output logic [10:0]  sl_row,
  output logic [6:0]   sl_word,
  output logic         sl_row_first,
  output logic         sl_row_last,
  output logic         sl_frame_first,
  output logic         sl_frame_last,
  output logic         sl_outside,
  output tps_pkg::frame_cfg_t sl_cfg
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    FRAME,
    FLUSH,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [95:0] height;
    logic [10:0] row;
    logic [6:0]  word;
    logic        row_first;
    logic        row_last;
    logic        frame_first;
    logic        frame_last;
    logic        outside;
  } slot_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] row;
  logic [6:0]  word;
  logic        frame_flag;
  logic        error_full;

  // ==========================================================================
  // Frame copy
  // ==========================================================================

  // Derived counts are registered with the copy to keep the compares short.
  tps_pkg::frame_cfg_t frame_cfg;
  logic [6:0]  last_word;
  logic [10:0] last_input_row;
  logic [10:0] last_flush_row;

  always_ff @(posedge clk) begin
    if (state == COPY && cfg_done) begin
      frame_cfg      <= cfg;
      last_word      <= 7'(cfg.width_words - 8'd1);
      last_input_row <= {1'b0, cfg.height} - 11'd1;
      last_flush_row <= {1'b0, cfg.height} + 11'(tps_pkg::FLUSH_ROWS - 1);
    end
  end

  // The copy changes only while no slot is queued, so it can drive sl_cfg.
  assign sl_cfg = frame_cfg;

  // ==========================================================================
  // Slot source
  // ==========================================================================

  logic  skid_valid;
  logic  take;
  logic  push;
  logic  discard;
  logic  at_row_end;
  logic  at_frame_first;
  slot_t slot;

  assign take           = hs_tvalid && hs_tready;
  assign discard        = take && state == IDLE;
  assign at_row_end     = word == last_word;
  assign at_frame_first = row == '0 && word == '0;

  always_comb begin
    push = 1'b0;
    if (state == FRAME) begin
      push = take;
    end
    if (state == FLUSH) begin
      push = !skid_valid;
    end
  end

  // lane fields
  logic [95:0] beat_height;

  always_comb begin
    for (int lane = 0; lane < tps_pkg::LANES; lane++) begin
      beat_height[12*lane +: 12] = hs_tdata[16*lane +: 12];
    end
  end

  always_comb begin
    slot.height      = (state == FLUSH) ? '0 : beat_height;
    slot.row         = row;
    slot.word        = word;
    slot.row_first   = word == '0;
    slot.row_last    = at_row_end;
    slot.frame_first = at_frame_first && state == FRAME;
    slot.frame_last  = at_row_end && row == last_flush_row && state == FLUSH;
    slot.outside     = state == FLUSH;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic beat_fault;

  assign beat_fault = (hs_tlast != at_row_end) || (hs_tuser && !at_frame_first);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (hs_tvalid && hs_tuser && !hs_tready && !error_full) begin
          state_next = COPY;
        end
      end
      COPY: begin
        if (cfg_done) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (push && at_row_end && row == last_input_row) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (push && slot.frame_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (sl_valid && sl_ready && sl_frame_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      row         <= '0;
      word        <= '0;
      cfg_request <= 1'b0;
      frame_flag  <= 1'b0;
    end else begin
      state       <= state_next;
      cfg_request <= state == IDLE && state_next == COPY;

      // slot counters
      if (state == COPY) begin
        row  <= '0;
        word <= '0;
      end else if (push) begin
        if (at_row_end) begin
          row  <= row + 11'd1;
          word <= '0;
        end else begin
          word <= word + 7'd1;
        end
      end

      // error flag of the frame
      if (state == DRAIN && state_next == IDLE) begin
        frame_flag <= 1'b0;
      end else if (discard || (state == FRAME && take && beat_fault)) begin
        frame_flag <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Framing flags in flight
  // ==========================================================================

  // A frame's flag waits here from its last slot until the splitter loads
  // the frame-end record, because frames that follow can leave this unit
  // before that record. The next frame is held off while the queue is full.
  localparam int ERROR_FRAMES = 4;

  logic [ERROR_FRAMES-1:0] error_queue;
  logic [2:0]              error_count;
  logic                    error_push;
  logic [1:0]              error_slot;

  assign error_push  = state == DRAIN && state_next == IDLE;
  assign error_slot  = 2'(frame_error_taken ? error_count - 3'd1 : error_count);
  assign error_full  = error_count == 3'(ERROR_FRAMES);
  assign frame_error = error_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_queue <= '0;
      error_count <= '0;
    end else begin
      if (frame_error_taken)
        error_queue <= error_queue >> 1;
      if (error_push)
        error_queue[error_slot] <= frame_flag;

      if (error_push && !frame_error_taken)
        error_count <= error_count + 3'd1;
      else if (frame_error_taken && !error_push)
        error_count <= error_count - 3'd1;
    end
  end

  // ==========================================================================
  // Skid buffer and ready
  // ==========================================================================

  // While idle the beat on the bus is inspected with tready low. A beat with
  // tuser starts the copy and waits, any other beat is taken one cycle later
  // and dropped. Dropping therefore runs at half rate.
  slot_t skid;
  logic  out_free;
  logic  skid_valid_next;

  assign out_free = !sl_valid || sl_ready;

  always_comb begin
    if (out_free) begin
      skid_valid_next = skid_valid && push;
    end else begin
      skid_valid_next = skid_valid || push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_valid   <= 1'b0;
      skid_valid <= 1'b0;
      hs_tready  <= 1'b0;
    end else begin
      if (out_free) begin
        sl_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;

      case (state_next)
        IDLE:    hs_tready <= state == IDLE && hs_tvalid && !hs_tuser && !hs_tready;
        FRAME:   hs_tready <= !skid_valid_next;
        default: hs_tready <= 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        {sl_height, sl_row, sl_word, sl_row_first, sl_row_last, sl_frame_first, sl_frame_last,
         sl_outside} <= skid;
      end else begin
        {sl_height, sl_row, sl_word, sl_row_first, sl_row_last, sl_frame_first, sl_frame_last,
         sl_outside} <= slot;
      end
    end
    if (push && (skid_valid || !out_free)) begin
      skid <= slot;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (push) begin
      assert (!(skid_valid && !out_free))
        else $error("slot pushed into a full skid buffer");
    end
    if (frame_error_taken) begin
      assert (error_count != '0)
        else $error("frame-end record taken without a framing flag");
    end
  end

endmodule
