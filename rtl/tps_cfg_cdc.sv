// ---------------------------------------------------------------------------
// tps_cfg_cdc.sv : register copy from fab_clk to pix_clk
// ---------------------------------------------------------------------------

module tps_cfg_cdc
  import tps_pkg::*;
(
  input  logic       test_mode,

  // fabric side
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  input  frame_cfg_t committed,

  // pixel side
  input  logic       pix_clk,
  input  logic       pix_rst_n,
  input  logic       request,
  output logic       done,
  output frame_cfg_t cfg
);

  logic       pix_request;
  logic       fab_acknowledge;
  frame_cfg_t transfer;

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------

  logic request_seen;
  logic load;
  logic load_clk;

  tps_sync u_request_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (pix_request),
    .q     (request_seen)
  );

  assign load = request_seen && !fab_acknowledge;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_acknowledge <= 1'b0;
    end else begin
      fab_acknowledge <= request_seen;
    end
  end

  tps_clock_gate u_load_gate (
    .clk         (fab_clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  // The transfer register has no reset, so a fabric reset never changes data
  // that the pixel side may be sampling.
  always_ff @(posedge load_clk) begin
    transfer <= committed;
  end

  // -------------------------------------------------------------------------
  // Pixel side
  // -------------------------------------------------------------------------

  logic acknowledge_seen;
  logic pending;
  logic wanted;
  logic start;
  logic take;
  logic take_clk;

  // The synchronised acknowledge leaves reset high. After a pixel reset the
  // fabric may still raise an acknowledge for the request that the reset
  // dropped, so no new request goes out until it has been seen low.
  tps_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (fab_acknowledge),
    .q     (acknowledge_seen)
  );

  assign wanted = request || pending;
  assign start  = wanted && !pix_request && !acknowledge_seen;
  assign take   = pix_request && acknowledge_seen;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending     <= 1'b0;
      pix_request <= 1'b0;
      done        <= 1'b0;
    end else begin
      pending <= wanted && !start;
      if (start) begin
        pix_request <= 1'b1;
      end else if (take) begin
        pix_request <= 1'b0;
      end
      done <= take;
    end
  end

  tps_clock_gate u_take_gate (
    .clk         (pix_clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    cfg <= transfer;
  end

endmodule
