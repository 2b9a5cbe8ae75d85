// ---------------------------------------------------------------------------
// tps_labeler_free.sv : the four smallest free labels
// ---------------------------------------------------------------------------

module tps_labeler_free (
  input  logic [63:0]      in_use,
  output logic [3:0][63:0] pick,
  output logic [3:0][5:0]  label,
  output logic [3:0]       found
);

  // Each position carries the count of free labels at or below it, as a
  // thermometer saturated at four. A Sklansky tree keeps the count to six
  // levels, because a running count over 64 labels would not fit the cycle.
  typedef logic [3:0] count_t;

  function automatic count_t add(input count_t a, input count_t b);
    count_t sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  logic [63:0]   free;
  count_t [63:0] below;

  assign free = ~in_use & ~64'd1;

  // exclusive prefix count
  always_comb begin
    count_t [63:0] count;
    for (int i = 0; i < 64; i++) begin
      count[i] = {3'b000, free[i]};
    end
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> l) & 1) == 1) begin
          count[i] = add(count[i], count[((i >> l) << l) - 1]);
        end
      end
    end
    below[0] = '0;
    for (int i = 1; i < 64; i++) begin
      below[i] = count[i - 1];
    end
  end

  // k-th free label
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 64; i++) begin
        logic at_least;
        logic beyond;
        at_least   = (k == 0) ? 1'b1 : below[i][k - 1];
        beyond     = below[i][k];
        pick[k][i] = free[i] & at_least & ~beyond;
      end
      found[k] = |pick[k];
      label[k] = '0;
      for (int i = 0; i < 64; i++) begin
        label[k] = label[k] | ({6{pick[k][i]}} & 6'(i));
      end
    end
  end

endmodule
