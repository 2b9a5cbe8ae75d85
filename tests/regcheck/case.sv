// ----------------------------------------------------------------------------
// case.sv : register-check small case
// ----------------------------------------------------------------------------

// Each register is loaded with logic of its own, so that none is constant or
// equal to another, and the output folds every register in.

module regcase_core #(parameter int N = 4) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] din,
  input  logic [1:0] sel,
  output logic [7:0] dout
);

  typedef logic [N-1:1] set_t;

  logic [3:1]      vec_from1;         // packed vector based at 1
  set_t            typed_from1;       // the same through a typedef
  logic [3:0]      vec_zero;          // packed vector based at 0
  logic [2:0]      arr_from1  [1:3];  // unpacked array, ascending from 1
  logic [2:0]      arr_down1  [3:1];  // unpacked array, descending to 1
  logic [2:0]      arr_zero   [3];    // unpacked array, [0:2]
  logic [3:1][1:0] pk_from1;          // packed array based at 1
  logic [2:0][1:0] pk_zero;           // packed array based at 0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_from1   <= '0;
      typed_from1 <= '0;
      vec_zero    <= '0;
      pk_from1    <= '0;
      pk_zero     <= '0;
      for (int i = 1; i <= 3; i++) begin
        arr_from1[i]   <= '0;
        arr_down1[i]   <= '0;
        arr_zero[i-1]  <= '0;
      end
    end else begin
      vec_from1   <= {din[2] ^ vec_from1[1], din[1] & sel[0], din[0] | vec_from1[3]};
      typed_from1 <= {din[5] & typed_from1[2], din[4] ^ sel[1], din[3]};
      vec_zero    <= din[3:0] ^ {vec_zero[2:0], sel[0]};
      for (int i = 1; i <= 3; i++) begin
        arr_from1[i]  <= din[i+2:i] ^ {3{sel[0]}} ^ 3'(i);
        arr_down1[i]  <= din[i+3:i+1] & {arr_down1[i][1:0], sel[1]};
        arr_zero[i-1] <= din[i+4:i+2] | {sel, arr_zero[i-1][2]};
        pk_from1[i]   <= din[2*i-1 -: 2] ^ pk_from1[i] ^ 2'(i);
        pk_zero[i-1]  <= din[2*i -: 2] & ~pk_zero[i-1];
      end
    end
  end


  // the same styles through the module's parameter, with whole-array copies,
  // a set through a function and variable-index writes
  typedef logic [N-1:1] pset_t;
  pset_t           pset;              // parameterised set based at 1
  pset_t           pset_copy;
  logic [2:0]      parr      [1:N-1]; // parameterised array based at 1
  logic [2:0]      parr_copy [1:N-1]; // whole-array copy, no reset
  logic [1:0]      pidx;

  function automatic pset_t lowest(input pset_t s);
    lowest = '0;
    for (int i = N-1; i >= 1; i--) if (s[i]) lowest = '0 | (pset_t'(1) << (i-1));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pset      <= '0;
      pset_copy <= '0;
      pidx      <= '0;
    end else begin
      pidx <= din[7:6];
      if (pidx != 0) pset[{4'(0), pidx}] <= din[0] ^ pset[{4'(0), pidx}];
      pset_copy <= (pset_copy | pset) & ~lowest(pset_copy ^ {din[6:5], sel[1]});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < N; i++)
      if (din[i % 6]) parr[i] <= din[i % 6 +: 3] ^ parr[i] ^ 3'(i);
    parr_copy <= parr;
  end

  logic extra_out;
  always_comb begin
    extra_out = ^pset ^ ^pset_copy;
    for (int i = 1; i < N; i++) extra_out ^= ^parr_copy[i] ^ parr_copy[i][i % 3];
  end

  always_comb begin
    dout = '0;
    dout[0] = ^vec_from1;
    dout[1] = ^typed_from1;
    dout[2] = ^vec_zero;
    for (int i = 1; i <= 3; i++) begin
      dout[3] ^= ^arr_from1[i] ^ arr_from1[i][0];
      dout[4] ^= ^arr_down1[i] & arr_down1[i][2];
      dout[5] ^= ^arr_zero[i-1] | arr_zero[i-1][1];
      dout[6] ^= ^pk_from1[i] ^ pk_from1[i][1];
      dout[7] ^= ^pk_zero[i-1] & pk_zero[i-1][0];
    end
    dout[0] ^= extra_out;
  end

endmodule

// Top of the small case: the registers sit one level down, as in the design.
module regcase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] din,
  input  logic [1:0] sel,
  output logic [7:0] dout
);
  regcase_core #(.N(64)) u_core (.*);
endmodule
