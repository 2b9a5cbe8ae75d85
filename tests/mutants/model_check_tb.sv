// ---------------------------------------------------------------------------
// model_check_tb.sv : macro model against the PDK's behavioural model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module model_check_tb;

  localparam int CYCLES = 200_000;

  logic        clk = 1'b0;
  logic        a_men, a_wen, a_ren;
  logic        b_men, b_wen, b_ren;
  logic [7:0]  a_addr, b_addr;
  logic [31:0] a_din, b_din, a_bm, b_bm;
  logic [31:0] kit_a, kit_b, model_a, model_b;
  int          mismatches = 0;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_kit (
    .A_CLK (clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr),
    .A_DIN (a_din), .A_DLY (1'b1), .A_DOUT (kit_a), .A_BM (a_bm),
    .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0), .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
    .B_CLK (clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr),
    .B_DIN (b_din), .B_DLY (1'b1), .B_DOUT (kit_b), .B_BM (b_bm),
    .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0), .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
  );

  sram_2p_256x32_model u_model (
    .A_CLK (clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr),
    .A_DIN (a_din), .A_DLY (1'b1), .A_DOUT (model_a), .A_BM (a_bm),
    .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0), .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
    .B_CLK (clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr),
    .B_DIN (b_din), .B_DLY (1'b1), .B_DOUT (model_b), .B_BM (b_bm),
    .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0), .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
  );

  task automatic tick();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    {a_men, a_wen, a_ren, b_men, b_wen, b_ren} = '0;
    {a_addr, b_addr, a_din, b_din} = '0;
    a_bm = '1;
    b_bm = '1;

    // Fill
    for (int address = 0; address < 256; address++) begin
      {a_men, a_wen, a_addr, a_din} = {2'b11, 8'(address), 32'($urandom)};
      tick();
    end

    // Random accesses on both ports
    // Eight words a half keep reads and writes meeting often. The ports never
    // take the same word in one cycle, whose result the PDK model leaves to
    // the order of its two processes.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      a_men  = $urandom_range(0, 3) != 0;
      a_wen  = 1'($urandom_range(0, 1));
      a_ren  = 1'($urandom_range(0, 1));
      b_men  = $urandom_range(0, 3) != 0;
      b_wen  = 1'($urandom_range(0, 1));
      b_ren  = 1'($urandom_range(0, 1));
      a_addr = {1'b0, 7'($urandom_range(0, 7))};
      b_addr = {1'b1, 7'($urandom_range(0, 7))};
      if ($urandom_range(0, 3) == 0) begin
        a_addr[7] = 1'b1;
        b_addr    = {1'b0, a_addr[6:1], ~a_addr[0]};
      end
      a_din = $urandom;
      b_din = $urandom;
      a_bm  = $urandom_range(0, 1) ? '1 : 32'($urandom);
      b_bm  = $urandom_range(0, 1) ? '1 : 32'($urandom);
      #5 clk = 1'b1;
      #1;
      if (kit_a !== model_a || kit_b !== model_b) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("cycle %0d: PDK model %h %h, model %h %h", cycle, kit_a, kit_b, model_a, model_b);
        end
      end
      #4 clk = 1'b0;
    end

    $display("MODEL CHECK %s, %0d of %0d cycles differ", mismatches == 0 ? "PASS" : "FAIL", mismatches, CYCLES);
    $finish;
  end

endmodule
