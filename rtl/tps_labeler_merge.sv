// ---------------------------------------------------------------------------
// tps_labeler_merge.sv : runs, groups and table update of one word
// ---------------------------------------------------------------------------

module tps_labeler_merge (
  input  logic [63:0][5:0] table_q,
  input  logic [63:0]      in_use,
  input  logic [7:0]       mask,
  input  logic [9:0][5:0]  above_label,
  input  logic [9:0]       above_counted,
  input  logic [5:0]       left_label,
  input  logic             left_counted,
  output logic [7:0][5:0]  lane_label,
  output logic [63:0][5:0] table_next,
  output logic [63:0]      alloc,
  output logic [63:0]      retire,
  output logic             overflow
);

  function automatic logic [63:0] decode(input logic [5:0] value);
    return 64'd1 << value;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] value;
    value = '0;
    for (int i = 0; i < 64; i++) begin
      value = value | ({6{onehot[i]}} & 6'(i));
    end
    return value;
  endfunction

  // Exclusive prefix OR as a Sklansky tree of six levels.
  function automatic logic [63:0] lower_set(input logic [63:0] bits);
    logic [63:0] prefix;
    prefix = bits;
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> l) & 1) == 1) begin
          prefix[i] = prefix[i] | prefix[((i >> l) << l) - 1];
        end
      end
    end
    return {prefix[62:0], 1'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  logic [7:0]       run_start;
  logic [7:0][1:0]  run_of_lane;
  logic [3:0][7:0]  run_lanes;
  logic [3:0]       run_exists;

  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      run_start[i]   = mask[i] & ((i == 0) ? 1'b1 : ~mask[i - 1]);
      count          = count + 3'(run_start[i]);
      run_of_lane[i] = 2'(count - 3'd1);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        run_lanes[k][i] = mask[i] & (run_of_lane[i] == 2'(k));
      end
      run_exists[k] = |run_lanes[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Touched roots
  // ---------------------------------------------------------------------------

  logic [3:0][9:0]  touch;
  logic [3:0]       left_touch;
  logic [3:0]       has_root;
  logic [9:0][5:0]  root;
  logic [9:0][63:0] root_bit;
  logic [3:0][63:0] run_roots;

  // position p is the pixel p - 1 of the row above
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 10; p++) begin
        logic near;
        near = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (i >= p - 2 && i <= p) begin
            near = near | run_lanes[k][i];
          end
        end
        touch[k][p] = above_counted[p] & near;
      end
      left_touch[k] = (k == 0) & left_counted & mask[0];
      has_root[k]   = (|touch[k]) | left_touch[k];
    end
  end

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      root[p]     = table_q[above_label[p]];
      root_bit[p] = decode(root[p]);
    end
    for (int k = 0; k < 4; k++) begin
      run_roots[k] = left_touch[k] ? decode(left_label) : '0;
      for (int p = 0; p < 10; p++) begin
        run_roots[k] = run_roots[k] | ({64{touch[k][p]}} & root_bit[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------

  logic [3:0][3:0]  link;
  logic [3:0][3:0]  reach;
  logic [3:0][63:0] group;
  logic [3:0][63:0] group_lower;
  logic [3:0][5:0]  group_label;

  // two squarings of the link matrix close every chain of four runs
  always_comb begin
    logic [3:0][3:0] half;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        link[j][k] = (j == k) | (|(run_roots[j] & run_roots[k]));
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        half[j][k] = 1'b0;
        for (int m = 0; m < 4; m++) begin
          half[j][k] = half[j][k] | (link[j][m] & link[m][k]);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        reach[j][k] = 1'b0;
        for (int m = 0; m < 4; m++) begin
          reach[j][k] = reach[j][k] | (half[j][m] & half[m][k]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group[k] = '0;
      for (int j = 0; j < 4; j++) begin
        group[k] = group[k] | ({64{reach[k][j]}} & run_roots[j]);
      end
      group_lower[k] = lower_set(group[k]);
      group_label[k] = encode(group[k] & ~group_lower[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // New labels
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] free_pick;
  logic [3:0][5:0]  free_label;
  logic [3:0]       free_found;
  logic [3:0]       rootless;
  logic [3:0][5:0]  run_label;

  tps_labeler_free u_free (
    .in_use (in_use),
    .pick   (free_pick),
    .label  (free_label),
    .found  (free_found)
  );

  always_comb begin
    logic [1:0] order;
    order    = '0;
    alloc    = '0;
    overflow = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rootless[k] = run_exists[k] & ~has_root[k];
      if (rootless[k]) begin
        run_label[k] = free_found[order] ? free_label[order] : 6'd0;
        alloc        = alloc | free_pick[order];
        overflow     = overflow | ~free_found[order];
        order        = order + 2'd1;
      end else begin
        run_label[k] = group_label[k];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_label[i] = mask[i] ? run_label[run_of_lane[i]] : 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Table update
  // ---------------------------------------------------------------------------

  logic [63:0] grouped;
  logic [63:0] pick_high;
  logic [63:0] pick_low;

  // Each root gets the number of the first run whose group holds it, so an
  // entry needs three one-bit lookups rather than a compare per root.
  always_comb begin
    grouped   = '0;
    pick_high = '0;
    pick_low  = '0;
    retire    = '0;
    for (int r = 0; r < 64; r++) begin
      grouped[r]   = group[0][r] | group[1][r] | group[2][r] | group[3][r];
      pick_high[r] = ~group[0][r] & ~group[1][r] & (group[2][r] | group[3][r]);
      pick_low[r]  = ~group[0][r] & (group[1][r] | (~group[2][r] & group[3][r]));
    end
    for (int k = 0; k < 4; k++) begin
      retire = retire | (group[k] & group_lower[k]);
    end
  end

  always_comb begin
    table_next[0] = '0;
    for (int e = 1; e < 64; e++) begin
      logic [5:0] value;
      value = table_q[e];
      if (alloc[e]) begin
        table_next[e] = 6'(e);
      end else if (grouped[value]) begin
        table_next[e] = group_label[{pick_high[value], pick_low[value]}];
      end else begin
        table_next[e] = value;
      end
    end
  end

endmodule
