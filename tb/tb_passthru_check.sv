// ---------------------------------------------------------------------------
// tb_passthru_check.sv : random traffic and check of the frame-buffer bus
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_passthru_check
  import tb_dingle_pkg::*;
(
  input  logic         clk,
  output logic [255:0] in_data,
  output logic [31:0]  in_be,
  output logic         in_valid,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_be,
  input  logic         out_valid,
  output logic         failed,
  output int           checked
);

  logic [288:0] sent [0:1];
  int           edges = 0;

  initial begin
    failed   = 1'b0;
    checked  = 0;
    in_data  = '0;
    in_be    = '0;
    in_valid = 1'b0;
  end

  // The stages hold unknown words until two edges have passed.
  always @(posedge clk) begin
    if (edges >= 2) begin
      if ({out_valid, out_be, out_data} !== sent[1]) begin
        $display("ERROR %t: pass-through word %0d: expected valid %b be %h data %h",
                 $realtime, edges, sent[1][288], sent[1][287:256], sent[1][255:0]);
        $display("ERROR %t: pass-through word %0d: seen     valid %b be %h data %h",
                 $realtime, edges, out_valid, out_be, out_data);
        failed = 1'b1;
      end
      checked = checked + 1;
    end

    sent[1] = sent[0];
    sent[0] = {in_valid, in_be, in_data};
    edges   = edges + 1;

    for (int word = 0; word < 8; word++)
      in_data[32*word +: 32] <= random_word();
    in_be    <= random_word();
    in_valid <= random_word() >= 32'h8000_0000;
  end

endmodule
