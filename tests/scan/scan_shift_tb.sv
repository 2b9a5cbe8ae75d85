// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of the stitched scan chains
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // -------------------------------------------------------------------------
  // Chain list
  // -------------------------------------------------------------------------

  // scan_chains.svh is written for each run from the chain list and the
  // netlist. It gives CHAINS, LENGTH, FIRST, NAMES, each flop's reset and
  // reset value, the held vector that taps every listed flop's Q, and the
  // function held_bit.
  `include "scan_chains.svh"

  localparam int WALK_BITS   = 64;
  localparam int WALK_ONE    = 32;
  localparam int RANDOM_BITS = 256;
  localparam int PEEKS       = 16;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[k]) if (LENGTH[k] > result) result = LENGTH[k];
    return result;
  endfunction

  localparam int CYCLES = longest() + WALK_BITS + RANDOM_BITS;

  // -------------------------------------------------------------------------
  // Block
  // -------------------------------------------------------------------------

  logic         pix_clk   = 1'b0;
  logic         fab_clk   = 1'b0;
  logic         pix_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en   = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;

  wire          hs_tready, ls_tvalid, ls_tlast, ls_tuser, ds_tvalid, ds_tlast;
  wire  [63:0]  ls_tdata, ds_tdata;
  wire          ahb_hreadyout, ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [255:0] pt_out_data;
  wire  [31:0]  pt_out_be;
  wire          pt_out_valid;

  dingle_tps dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hs_tdata      (128'd0),
    .hs_tvalid     (1'b0),
    .hs_tready     (hs_tready),
    .hs_tlast      (1'b0),
    .hs_tuser      (1'b0),
    .ls_tdata      (ls_tdata),
    .ls_tvalid     (ls_tvalid),
    .ls_tready     (1'b0),
    .ls_tlast      (ls_tlast),
    .ls_tuser      (ls_tuser),
    .ds_tdata      (ds_tdata),
    .ds_tvalid     (ds_tvalid),
    .ds_tready     (1'b0),
    .ds_tlast      (ds_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pt_in_data    (256'd0),
    .pt_in_be      (32'd0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_be     (pt_out_be),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // Each chain gets a walking one and then random bits. Bit n is driven
  // before clock edge n + 1.
  bit pattern [CHAINS][CYCLES];

  function automatic void make_patterns(int unsigned seed);
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++)
      for (int n = 0; n < CYCLES; n++)
        pattern[k][n] = (n < WALK_BITS) ? (n == WALK_ONE) : 1'($urandom);
  endfunction

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int measured   [CHAINS];
  int flop_errors;
  int failures;

  task automatic compare_outputs(int edges);
    for (int k = 0; k < CHAINS; k++) begin
      if (measured[k] < 0 && scan_out[k] === 1'b1)
        measured[k] = edges - WALK_ONE;
      if (edges < LENGTH[k]) continue;
      compared[k]++;
      if ($isunknown(scan_out[k])) begin
        if (unknowns[k] == 0)
          $display("SCAN chain %0d: scan_out is %b after %0d edges", k, scan_out[k], edges);
        unknowns[k]++;
      end else if (scan_out[k] !== pattern[k][edges - LENGTH[k]]) begin
        if (mismatches[k] < 3)
          $display("SCAN chain %0d: scan_out %b after %0d edges, bit %0d was %b",
                   k, scan_out[k], edges, edges - LENGTH[k], pattern[k][edges - LENGTH[k]]);
        mismatches[k]++;
      end
    end
  endtask

  // After edge n, the flop at position p of a chain holds bit n - 1 - p.
  task automatic compare_flops(int edges);
    for (int k = 0; k < CHAINS; k++)
      for (int p = 0; p < LENGTH[k]; p++) begin
        logic seen;
        seen = held_bit(k, p);
        if (seen !== pattern[k][edges - 1 - p]) begin
          if (flop_errors < 5)
            $display("SCAN chain %0d: flop %0d (%s) holds %b after %0d edges, expected %b",
                     k, p, flop_name(k, p), seen, edges, pattern[k][edges - 1 - p]);
          flop_errors++;
        end
      end
  endtask

  task automatic shift_edge();
    #10 pix_clk = 1'b1;
    #10 fab_clk = 1'b1;
    #10 pix_clk = 1'b0;
    #10 fab_clk = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Reset pulses in test mode
  // -------------------------------------------------------------------------

  // RESET_GROUP numbers the resets as below, and 0 marks a flop whose reset
  // pins are tied off.
  localparam int NO_PULSE  = -1;
  localparam int PIX_RESET = 1;
  localparam int FAB_RESET = 2;

  bit loaded [FLOPS];
  int early [3];

  function automatic bit expected(int flop, int pulsed);
    return (pulsed != NO_PULSE && RESET_GROUP[flop] == pulsed) ? RESET_VALUE[flop] : loaded[flop];
  endfunction

  // Flops with a reset take the opposite of their reset value, so that every
  // one of them must change.
  task automatic load_chains();
    int last;
    last = longest();
    for (int f = 0; f < FLOPS; f++)
      loaded[f] = (RESET_GROUP[f] != 0) ? !RESET_VALUE[f] : 1'($urandom);
    for (int n = 0; n < last; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int position;
        position = last - 1 - n;
        scan_in[k] = (position < LENGTH[k]) ? loaded[FIRST[k] + position] : 1'b0;
      end
      shift_edge();
    end
  endtask

  // early counts, by reset, the readings of its flops at their reset value
  // while that reset has not been pulsed.
  task automatic check_held(string name, string stage, int pulsed, inout int wrong);
    for (int f = 0; f < FLOPS; f++)
      if (held[f] !== expected(f, pulsed)) begin
        if (wrong < 5)
          $display("SCAN %s %s: flop %s holds %b, expected %b",
                   name, stage, NAMES[f], held[f], expected(f, pulsed));
        wrong++;
        if (RESET_GROUP[f] != 0 && RESET_GROUP[f] != pulsed && held[f] === RESET_VALUE[f])
          early[RESET_GROUP[f]]++;
      end
  endtask

  task automatic unload(string name, int pulsed, inout int wrong, inout int unknown);
    for (int m = 0; m < longest(); m++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int flop;
        if (m >= LENGTH[k]) continue;
        flop = FIRST[k] + LENGTH[k] - 1 - m;
        if ($isunknown(scan_out[k])) begin
          if (unknown < 3)
            $display("SCAN %s unload: chain %0d gives %b for flop %s", name, k, scan_out[k], NAMES[flop]);
          unknown++;
        end else if (scan_out[k] !== expected(flop, pulsed)) begin
          if (wrong < 5)
            $display("SCAN %s unload: chain %0d gives %b for flop %s, expected %b",
                     name, k, scan_out[k], NAMES[flop], expected(flop, pulsed));
          wrong++;
        end
      end
      scan_in = '0;
      shift_edge();
    end
  endtask

  // The clocks are stopped low while the reset is pulsed.
  task automatic reset_check(int pulsed, string name);
    int reset = 0;
    int loaded_wrong = 0;
    int held_wrong = 0;
    int shifted_wrong = 0;
    int unknown = 0;

    early = '{3{0}};
    load_chains();
    check_held(name, "load", NO_PULSE, loaded_wrong);

    #10;
    if (pulsed == PIX_RESET) pix_rst_n = 1'b0;
    else                     fab_rst_n = 1'b0;
    #20;
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #10;
    check_held(name, "pulse", pulsed, held_wrong);
    unload(name, pulsed, shifted_wrong, unknown);

    foreach (RESET_GROUP[f]) if (RESET_GROUP[f] == pulsed) reset++;
    $write("SCAN RESET %s reset %0d kept %0d ", name, reset, FLOPS - reset);
    $display("loaded_wrong %0d held_wrong %0d shifted_wrong %0d unknown %0d early %0d %0d",
             loaded_wrong, held_wrong, shifted_wrong, unknown, early[PIX_RESET], early[FAB_RESET]);
    if (reset == 0 || loaded_wrong != 0 || held_wrong != 0 || shifted_wrong != 0 || unknown != 0)
      failures++;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    make_patterns(seed);
    foreach (measured[k]) measured[k] = -1;

    // The two clocks never share an edge. A pix_clk flop that feeds a fab_clk
    // flop then passes its bit on in the same cycle, and the chain measures
    // short.
    for (int n = 0; n < CYCLES; n++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n];
      shift_edge();
      compare_outputs(n + 1);
      if (n + 1 > CYCLES - PEEKS) compare_flops(n + 1);
    end

    // Report
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d listed %0d measured %0d compared %0d mismatches %0d unknown %0d",
               k, LENGTH[k], measured[k], compared[k], mismatches[k], unknowns[k]);
      if (measured[k] != LENGTH[k] || compared[k] == 0 || mismatches[k] != 0 || unknowns[k] != 0)
        failures++;
    end
    $display("SCAN flops %0d checked %0d times wrong %0d", FLOPS, PEEKS, flop_errors);
    $display("SCAN cycles %0d seed %0d", CYCLES, seed);
    if (flop_errors != 0) failures++;

    reset_check(PIX_RESET, "pix_rst_n");
    reset_check(FAB_RESET, "fab_rst_n");

    if (failures == 0) $display("SCAN PASS");
    else $error("SCAN FAIL %0d", failures);
    $finish;
  end

endmodule
