// ---------------------------------------------------------------------------
// tps_labeler_assign.sv : split labels of non-core foreground pixels
// ---------------------------------------------------------------------------

module tps_labeler_assign (
  input  logic            clk,
  input  logic            load,
  input  logic            fire,

  // first stage
  input  logic [7:0]      fg,
  input  logic [9:0][5:0] up_label,
  input  logic [9:0][5:0] up_dist,
  input  logic [7:0][5:0] distance,

  // second stage
  input  logic [7:0]      core,
  input  logic [7:0][5:0] core_label,
  input  logic [5:0]      left_label,
  output logic [7:0][5:0] label
);

  // ===========================================================================
  // Best of the row above
  // ===========================================================================

  logic [7:0][5:0] above_label;
  logic [7:0][5:0] above_dist;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [5:0] best_label;
      logic [5:0] best_dist;
      best_label = up_label[i + 1];
      best_dist  = up_dist[i + 1];
      if (up_label[i] != 0 && (best_label == 0 || up_dist[i] > best_dist)) begin
        best_label = up_label[i];
        best_dist  = up_dist[i];
      end
      if (up_label[i + 2] != 0 && (best_label == 0 || up_dist[i + 2] > best_dist)) begin
        best_label = up_label[i + 2];
        best_dist  = up_dist[i + 2];
      end
      above_label[i] = best_label;
      above_dist[i]  = best_dist;
    end
  end

  // ===========================================================================
  // Stage register
  // ===========================================================================

  logic [7:0]      fg_q;
  logic [7:0][5:0] above_label_q;
  logic [7:0][5:0] above_dist_q;
  logic [7:0][5:0] distance_q;
  logic [5:0]      left_dist;

  always_ff @(posedge clk) begin
    if (load) begin
      fg_q          <= fg;
      above_label_q <= above_label;
      above_dist_q  <= above_dist;
      distance_q    <= distance;
    end
    if (fire) begin
      left_dist <= distance_q[7];
    end
  end

  // ===========================================================================
  // Left-neighbour chain
  // ===========================================================================

  always_comb begin
    logic [5:0] previous_label;
    logic [5:0] previous_dist;
    logic       previous_set;
    previous_label = left_label;
    previous_dist  = left_dist;
    previous_set   = (left_label != 0);
    for (int i = 0; i < 8; i++) begin
      logic left_wins;
      logic label_set;
      left_wins = (above_label_q[i] == 0) | (previous_dist > above_dist_q[i]);
      if (core[i]) begin
        label[i]  = core_label[i];
        label_set = (core_label[i] != 0);
      end else if (!fg_q[i]) begin
        label[i]  = '0;
        label_set = 1'b0;
      end else if (previous_set && left_wins) begin
        label[i]  = previous_label;
        label_set = 1'b1;
      end else begin
        label[i]  = above_label_q[i];
        label_set = (above_label_q[i] != 0);
      end
      previous_label = label[i];
      previous_dist  = distance_q[i];
      previous_set   = label_set;
    end
  end

endmodule
