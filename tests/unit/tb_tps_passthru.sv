// ---------------------------------------------------------------------------
// tb_tps_passthru.sv : pass-through delay of exactly two cycles
// ---------------------------------------------------------------------------

module tb_tps_passthru;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic         clk = 0;
  logic [255:0] in_data;
  logic [31:0]  in_be;
  logic         in_valid;
  logic [255:0] out_data;
  logic [31:0]  out_be;
  logic         out_valid;

  logic [288:0] sent [$];
  logic [288:0] word;
  int           errors;
  int           compared;

  always #5 clk = ~clk;

  tps_passthru dut (
    .clk       (clk),
    .in_data   (in_data),
    .in_be     (in_be),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_be    (out_be),
    .out_valid (out_valid)
  );

  initial begin
    errors = 0;
    compared = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;

      // output equals the input of two edges back
      if (sent.size() == 3) begin
        void'(sent.pop_front());
        if ({out_data, out_be, out_valid} !== sent[0]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: got %h, expected %h", cycle, {out_data, out_be, out_valid}, sent[0]);
        end
        compared++;
      end

      // random words, with runs of idle and busy cycles
      for (int i = 0; i < 8; i++) begin
        in_data[32*i +: 32] = $urandom;
      end
      in_be = $urandom;
      in_valid = (cycle % 500 < 250) ? (($urandom % 4) != 0) : (($urandom % 4) == 0);
      word = {in_data, in_be, in_valid};
      sent.push_back(word);
    end

    if (errors == 0 && compared == CYCLES - 3) begin
      $display("PASS tb_tps_passthru: %0d words compared", compared);
    end else begin
      $display("FAIL tb_tps_passthru: %0d errors in %0d words", errors, compared);
      $fatal(1);
    end
    $finish;
  end

endmodule
