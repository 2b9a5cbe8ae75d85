// ---------------------------------------------------------------------------
// tps_ahb_regs.sv : AHB-Lite slave and register file
// ---------------------------------------------------------------------------

module tps_ahb_regs
  import tps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // SEQ and NONSEQ are taken alike, so htrans[0] is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // committed set, limits applied
  output frame_cfg_t  committed,

  // status copy from the pixel domain
  input  logic        status_valid,
  input  logic [15:0] status_frame_count,
  input  logic [2:0]  status_flags
);

  // register numbers (offset / 4)
  localparam logic [3:0] ID          = 4'd0;
  localparam logic [3:0] COMMIT      = 4'd1;
  localparam logic [3:0] FRAME_SIZE  = 4'd2;
  localparam logic [3:0] PLANE_A     = 4'd3;
  localparam logic [3:0] PLANE_B     = 4'd4;
  localparam logic [3:0] PLANE_C     = 4'd5;
  localparam logic [3:0] THRESHOLD   = 4'd6;
  localparam logic [3:0] DEPTH       = 4'd7;
  localparam logic [3:0] FRAME_COUNT = 4'd10;
  localparam logic [3:0] STATUS      = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h5450_5301;

  // reset values
  localparam logic [10:0] WIDTH_RESET     = 11'd1024;
  localparam logic [10:0] HEIGHT_RESET    = 11'd768;
  localparam logic [11:0] THRESHOLD_RESET = 12'h040;
  localparam logic [5:0]  DEPTH_RESET     = 6'd8;

  // bus is never stalled
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // -------------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------------

  logic       access;
  logic       mapped;
  logic [3:0] lanes;

  assign access = hsel && hready && htrans[1];
  assign mapped = (haddr[11:6] == 6'd0) && (haddr[5:2] <= STATUS);

  // Sizes above a word are taken as a word.
  always_comb begin
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  logic       write_pending;
  logic [3:0] write_index;
  logic [3:0] write_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_index   <= 4'd0;
      write_lanes   <= 4'd0;
    end else begin
      write_pending <= access && hwrite && mapped;
      write_index   <= haddr[5:2];
      write_lanes   <= lanes;
    end
  end

  // -------------------------------------------------------------------------
  // Data phase
  // -------------------------------------------------------------------------

  logic [31:0] write_mask;

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign write_mask[8*lane +: 8] = {8{write_lanes[lane]}};
  end

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  function automatic logic write_to(input logic [3:0] index, input logic pending, input logic [3:0] target);
    return pending && (index == target);
  endfunction

  // working registers, as written
  logic [10:0]        width;
  logic [10:0]        height;
  logic signed [15:0] plane_a;
  logic signed [15:0] plane_b;
  logic signed [15:0] plane_c;
  logic [11:0]        threshold;
  logic [5:0]         depth;
  logic [15:0]        frame_count;
  logic [2:0]         status;

  // Next values feed both the registers and the read data, so a read right
  // after a write or a status copy returns the new value.
  logic [31:0] frame_size_next;
  logic [31:0] plane_a_next;
  logic [31:0] plane_b_next;
  logic [31:0] plane_c_next;
  logic [31:0] threshold_next;
  logic [31:0] depth_next;
  logic [31:0] frame_count_next;
  logic [31:0] status_next;
  logic [2:0]  status_clear;
  logic        commit;

  always_comb begin
    frame_size_next = {5'd0, height, 5'd0, width};
    plane_a_next    = {16'd0, plane_a};
    plane_b_next    = {16'd0, plane_b};
    plane_c_next    = {16'd0, plane_c};
    threshold_next  = {20'd0, threshold};
    depth_next      = {26'd0, depth};

    if (write_to(write_index, write_pending, FRAME_SIZE)) begin
      frame_size_next = merge(frame_size_next, hwdata, write_mask) & 32'h07FF_07FF;
    end
    if (write_to(write_index, write_pending, PLANE_A)) begin
      plane_a_next = merge(plane_a_next, hwdata, write_mask) & 32'h0000_FFFF;
    end
    if (write_to(write_index, write_pending, PLANE_B)) begin
      plane_b_next = merge(plane_b_next, hwdata, write_mask) & 32'h0000_FFFF;
    end
    if (write_to(write_index, write_pending, PLANE_C)) begin
      plane_c_next = merge(plane_c_next, hwdata, write_mask) & 32'h0000_FFFF;
    end
    if (write_to(write_index, write_pending, THRESHOLD)) begin
      threshold_next = merge(threshold_next, hwdata, write_mask) & 32'h0000_0FFF;
    end
    if (write_to(write_index, write_pending, DEPTH)) begin
      depth_next = merge(depth_next, hwdata, write_mask) & 32'h0000_003F;
    end

    commit = write_to(write_index, write_pending, COMMIT) && write_lanes[0] && hwdata[0];

    // A copy and a clearing write in one cycle leave the bit set.
    status_clear = 3'd0;
    if (write_to(write_index, write_pending, STATUS) && write_lanes[0]) begin
      status_clear = hwdata[2:0];
    end
    status_next = {29'd0, status & ~status_clear};
    frame_count_next = {16'd0, frame_count};
    if (status_valid) begin
      status_next[2:0] = status_next[2:0] | status_flags;
      frame_count_next = {16'd0, status_frame_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width       <= WIDTH_RESET;
      height      <= HEIGHT_RESET;
      plane_a     <= '0;
      plane_b     <= '0;
      plane_c     <= '0;
      threshold   <= THRESHOLD_RESET;
      depth       <= DEPTH_RESET;
      frame_count <= '0;
      status      <= '0;
    end else begin
      width       <= frame_size_next[10:0];
      height      <= frame_size_next[26:16];
      plane_a     <= plane_a_next[15:0];
      plane_b     <= plane_b_next[15:0];
      plane_c     <= plane_c_next[15:0];
      threshold   <= threshold_next[11:0];
      depth       <= depth_next[5:0];
      frame_count <= frame_count_next[15:0];
      status      <= status_next[2:0];
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (haddr[5:2])
        ID:          read_value = ID_VALUE;
        FRAME_SIZE:  read_value = frame_size_next;
        PLANE_A:     read_value = plane_a_next;
        PLANE_B:     read_value = plane_b_next;
        PLANE_C:     read_value = plane_c_next;
        THRESHOLD:   read_value = threshold_next;
        DEPTH:       read_value = depth_next;
        FRAME_COUNT: read_value = frame_count_next;
        STATUS:      read_value = status_next;
        default:     read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (access && !hwrite) begin
      hrdata <= read_value;
    end
  end

  // -------------------------------------------------------------------------
  // Committed set
  // -------------------------------------------------------------------------

  frame_cfg_t limited;
  logic [7:0] width_words;

  assign width_words = width[10:3];

  always_comb begin
    limited.width_words = width_words;
    if (width_words < 8'd2) begin
      limited.width_words = 8'd2;
    end else if (width_words > 8'd128) begin
      limited.width_words = 8'd128;
    end
    limited.height = height[9:0];
    if (height == 11'd0) begin
      limited.height = 10'd1;
    end else if (height > 11'd1023) begin
      limited.height = 10'd1023;
    end
    limited.plane_a   = plane_a;
    limited.plane_b   = plane_b;
    limited.plane_c   = plane_c;
    limited.threshold = threshold;
    limited.depth     = depth;
  end

  // The committed set has reset values, so it is kept on the free-running
  // clock with an enable. A gated bank would miss a reset that is already low
  // at time zero in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed.width_words <= 8'd128;
      committed.height      <= 10'd768;
      committed.plane_a     <= '0;
      committed.plane_b     <= '0;
      committed.plane_c     <= '0;
      committed.threshold   <= THRESHOLD_RESET;
      committed.depth       <= DEPTH_RESET;
    end else if (commit) begin
      committed <= limited;
    end
  end

endmodule
