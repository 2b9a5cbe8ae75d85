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
  output logic             last_set,
  output logic [63:0][5:0] table_next,
  output logic [63:0]      alloc,
  output logic [63:0]      retire,
  output logic             overflow
);

  function automatic logic [63:0] decode(input logic [5:0] value);
    return 64'd1 << value;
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
  // Sources
  // ---------------------------------------------------------------------------

  // Index 0 is the left neighbour and index p + 1 the pixel p - 1 of the row
  // above. Labelled neighbours that touch each other already share a root,
  // so each stretch of them is looked up once, through its first pixel. Two
  // stretches never start in the same slot (the left neighbour with pixels
  // -1 and 0, then pixels 1 and 2, and so on), so five lookups cover a word.
  logic [10:0]        counted;
  logic [10:0][5:0]   label_at;
  logic [10:0][3:0]   touch_at;
  logic [10:0]        source;
  logic [4:0][5:0]    source_label;
  logic [4:0]         source_valid;
  logic [4:0][4:0]    owner;
  logic [3:0][4:0]    touch;
  logic [3:0]         has_root;

  function automatic int slot_of(input int index);
    return (index <= 2) ? 0 : (index - 1) / 2;
  endfunction

  always_comb begin
    counted[0]  = left_counted & mask[0];
    label_at[0] = left_label;
    touch_at[0] = 4'b0001;
    for (int p = 0; p < 10; p++) begin
      counted[p + 1]  = above_counted[p];
      label_at[p + 1] = above_label[p];
      for (int k = 0; k < 4; k++) begin
        logic near;
        near = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (i >= p - 2 && i <= p) begin
            near = near | run_lanes[k][i];
          end
        end
        touch_at[p + 1][k] = near;
      end
    end
  end

  always_comb begin
    source[0] = counted[0];
    source[1] = counted[1] & ~counted[0];
    source[2] = counted[2] & ~counted[1] & ~counted[0];
    for (int i = 3; i < 11; i++) begin
      source[i] = counted[i] & ~counted[i - 1];
    end
    source_label = '0;
    source_valid = '0;
    for (int i = 0; i < 11; i++) begin
      source_label[slot_of(i)] = source_label[slot_of(i)] | ({6{source[i]}} & label_at[i]);
      source_valid[slot_of(i)] = source_valid[slot_of(i)] | source[i];
    end
  end

  // a stretch belongs to the latest slot at or before it that has a source
  always_comb begin
    for (int q = 0; q < 5; q++) begin
      for (int m = 0; m < 5; m++) begin
        logic latest;
        latest = (m <= q) & source_valid[m];
        for (int t = 0; t < 5; t++) begin
          if (t > m && t <= q) begin
            latest = latest & ~source_valid[t];
          end
        end
        owner[q][m] = latest;
      end
    end
    touch = '0;
    for (int i = 0; i < 11; i++) begin
      for (int m = 0; m < 5; m++) begin
        for (int k = 0; k < 4; k++) begin
          touch[k][m] = touch[k][m] | (counted[i] & owner[slot_of(i)][m] & touch_at[i][k]);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      has_root[k] = |touch[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Roots and groups
  // ---------------------------------------------------------------------------

  logic [4:0][5:0]  root;
  logic [4:0][4:0]  same;
  logic [4:0][4:0]  less;
  logic [4:0][4:0]  link;
  logic [4:0][4:0]  joined;
  logic [4:0][5:0]  target;
  logic [4:0]       retiring;
  logic [3:0][5:0]  group_label;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      root[j] = table_q[source_label[j]];
    end
    for (int j = 0; j < 5; j++) begin
      for (int m = 0; m < 5; m++) begin
        same[j][m] = (root[j] == root[m]) & source_valid[j] & source_valid[m];
        less[j][m] = (root[j] < root[m]) & source_valid[j] & source_valid[m];
      end
    end
  end

  // Sources join when they share a root or a run. Two squarings close every
  // chain of five sources.
  always_comb begin
    logic [4:0][4:0] half;
    for (int j = 0; j < 5; j++) begin
      for (int m = 0; m < 5; m++) begin
        link[j][m] = same[j][m];
        for (int k = 0; k < 4; k++) begin
          link[j][m] = link[j][m] | (touch[k][j] & touch[k][m]);
        end
      end
    end
    for (int j = 0; j < 5; j++) begin
      for (int m = 0; m < 5; m++) begin
        half[j][m] = 1'b0;
        for (int t = 0; t < 5; t++) begin
          half[j][m] = half[j][m] | (link[j][t] & link[t][m]);
        end
      end
    end
    for (int j = 0; j < 5; j++) begin
      for (int m = 0; m < 5; m++) begin
        joined[j][m] = 1'b0;
        for (int t = 0; t < 5; t++) begin
          joined[j][m] = joined[j][m] | (half[j][t] & half[t][m]);
        end
      end
    end
  end

  // smallest root among the joined sources
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      target[j]   = '0;
      retiring[j] = 1'b0;
      for (int m = 0; m < 5; m++) begin
        logic smallest;
        smallest = joined[j][m];
        for (int t = 0; t < 5; t++) begin
          if (t < m) begin
            smallest = smallest & (~joined[j][t] | less[m][t]);
          end else if (t > m) begin
            smallest = smallest & (~joined[j][t] | less[m][t] | same[m][t]);
          end
        end
        target[j]   = target[j] | ({6{smallest}} & root[m]);
        retiring[j] = retiring[j] | (joined[j][m] & less[m][j]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic taken;
      taken          = 1'b0;
      group_label[k] = '0;
      for (int j = 0; j < 5; j++) begin
        if (touch[k][j] && !taken) begin
          group_label[k] = target[j];
          taken          = 1'b1;
        end
      end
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
  logic [3:0]       run_set;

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
      run_set[k]  = has_root[k];
      if (rootless[k]) begin
        run_set[k]   = free_found[order];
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
    last_set = mask[7] & run_set[run_of_lane[7]];
  end

  // ---------------------------------------------------------------------------
  // Table update
  // ---------------------------------------------------------------------------

  always_comb begin
    retire = '0;
    for (int j = 0; j < 5; j++) begin
      retire = retire | ({64{retiring[j]}} & decode(root[j]));
    end
  end

  always_comb begin
    table_next[0] = '0;
    for (int e = 1; e < 64; e++) begin
      logic [5:0] moved;
      logic       hit;
      moved = '0;
      hit   = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (source_valid[j] && table_q[e] == root[j]) begin
          moved = moved | target[j];
          hit   = 1'b1;
        end
      end
      if (alloc[e]) begin
        table_next[e] = 6'(e);
      end else if (hit) begin
        table_next[e] = moved;
      end else begin
        table_next[e] = table_q[e];
      end
    end
  end

endmodule
