// ---------------------------------------------------------------------------
// sram_2p_256x32_model.sv : behavioural two-port macro for unit proofs
// ---------------------------------------------------------------------------

// Stands in for RM_IHPSG13_2P_256x32_c2_bm_bist, so that a proof compares
// the read data and not the pins. The BIST pins are tied off in the design
// and are not modelled.
module sram_2p_256x32_model (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // The array is kept as two halves of 4,096 bits, the most that synthesis
  // takes as one memory. Both ports write both halves, so plain always blocks
  // are used.
  logic [31:0] lower [128];
  logic [31:0] upper [128];

  function automatic logic [31:0] merged(input logic [31:0] old, input logic [31:0] din,
                                         input logic [31:0] mask);
    return (old & ~mask) | (din & mask);
  endfunction

  // port a
  logic [31:0] a_old;
  assign a_old = A_ADDR[7] ? upper[A_ADDR[6:0]] : lower[A_ADDR[6:0]];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_ADDR[7]) begin
        upper[A_ADDR[6:0]] <= merged(a_old, A_DIN, A_BM);
      end else begin
        lower[A_ADDR[6:0]] <= merged(a_old, A_DIN, A_BM);
      end
      if (A_REN) begin
        A_DOUT <= merged(a_old, A_DIN, A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= a_old;
    end
  end

  // port b
  logic [31:0] b_old;
  assign b_old = B_ADDR[7] ? upper[B_ADDR[6:0]] : lower[B_ADDR[6:0]];

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      if (B_ADDR[7]) begin
        upper[B_ADDR[6:0]] <= merged(b_old, B_DIN, B_BM);
      end else begin
        lower[B_ADDR[6:0]] <= merged(b_old, B_DIN, B_BM);
      end
      if (B_REN) begin
        B_DOUT <= merged(b_old, B_DIN, B_BM);
      end
    end else if (B_MEN && B_REN) begin
      B_DOUT <= b_old;
    end
  end

endmodule
