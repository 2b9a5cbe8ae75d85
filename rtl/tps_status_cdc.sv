// ---------------------------------------------------------------------------
// tps_status_cdc.sv : frame status copy from pix_clk to fab_clk
// ---------------------------------------------------------------------------

module tps_status_cdc (
  // pixel side
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        frame_done,
  input  logic [15:0] frames_completed,
  input  logic [2:0]  flags,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        status_valid,
  output logic [15:0] status_frame_count,
  output logic [2:0]  status_flags
);

  logic        pix_request;
  logic        fab_acknowledge;
  logic [15:0] transfer_count;
  logic [2:0]  transfer_flags;

  // -------------------------------------------------------------------------
  // Pixel side
  // -------------------------------------------------------------------------

  logic        acknowledge_seen;
  logic        pending;
  logic [15:0] pending_count;
  logic [2:0]  pending_flags;
  logic        start;
  logic        take;
  logic        keep;

  // The synchronised acknowledge leaves reset high. After a pixel reset the
  // fabric may still take the request that the reset dropped, so the
  // transfer register is not reloaded until the acknowledge has been seen low.
  tps_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (fab_acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = pending && !pix_request && !acknowledge_seen;
  assign take  = pix_request && acknowledge_seen;
  assign keep  = pending && !start;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending     <= 1'b0;
      pix_request <= 1'b0;
    end else begin
      pending <= keep || frame_done;
      if (start) begin
        pix_request <= 1'b1;
      end else if (take) begin
        pix_request <= 1'b0;
      end
    end
  end

  // Frames that end while a copy is busy add their flags to the next copy,
  // which sends the latest count.
  always_ff @(posedge pix_clk) begin
    if (frame_done) begin
      pending_count <= frames_completed;
      pending_flags <= flags | (keep ? pending_flags : 3'd0);
    end
    if (start) begin
      transfer_count <= pending_count;
      transfer_flags <= pending_flags;
    end
  end

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------

  logic request_seen;
  logic capture;

  tps_sync u_request_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (pix_request),
    .q     (request_seen)
  );

  assign capture = request_seen && !fab_acknowledge;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_acknowledge <= 1'b0;
      status_valid    <= 1'b0;
    end else begin
      fab_acknowledge <= request_seen;
      status_valid    <= capture;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (capture) begin
      status_frame_count <= transfer_count;
      status_flags       <= transfer_flags;
    end
  end

endmodule
