// ---------------------------------------------------------------------------
// tb_stream_check.sv : AXI4-Stream stability check for one output
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_stream_check #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] beat,
  output logic             failed
);

  logic             holding = 1'b0;
  logic [WIDTH-1:0] held;

  initial failed = 1'b0;

  // A reset between two edges may drop tvalid, so it ends the hold.
  always @(negedge rst_n)
    holding = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      holding = 1'b0;
    end else begin
      if (valid !== 1'b0 && valid !== 1'b1) begin
        $display("ERROR %t: %s_tvalid is %b", $realtime, NAME, valid);
        failed = 1'b1;
      end

      if (holding && (valid !== 1'b1 || beat !== held)) begin
        $display("ERROR %t: %s changed while stalled: held %h, now valid %b beat %h",
                 $realtime, NAME, held, valid, beat);
        failed = 1'b1;
      end

      holding = (valid === 1'b1) && (ready !== 1'b1);
      held    = beat;
    end
  end

endmodule
