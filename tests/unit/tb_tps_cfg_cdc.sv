// ---------------------------------------------------------------------------
// tb_tps_cfg_cdc.sv : register copy across clocks and resets
// ---------------------------------------------------------------------------

module tb_tps_cfg_cdc;

  timeunit 1ns;
  timeprecision 1ps;

  import tps_pkg::*;

  localparam realtime PIX_PERIOD = 6.45;
  localparam realtime FAB_PERIOD = 10.0;
  localparam int      TRANSFERS  = 3000;
  localparam int      TIMEOUT    = 200;

  localparam frame_cfg_t RESET_SET = '{
    width_words: 8'd128, height: 10'd768, plane_a: '0, plane_b: '0, plane_c: '0,
    threshold: 12'h040, depth: 6'd8
  };

  logic       pix_clk = 0;
  logic       fab_clk = 0;
  logic       pix_rst_n;
  logic       fab_rst_n;
  frame_cfg_t committed;
  logic       request;
  logic       done;
  frame_cfg_t cfg;

  tps_cfg_cdc dut (
    .test_mode (1'b0),
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .committed (committed),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .request   (request),
    .done      (done),
    .cfg       (cfg)
  );

  // The fabric clock starts at a random phase.
  initial begin
    repeat ($urandom % 1000) #0.01;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  initial begin
    forever #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Register sets: every field follows from one seed, so a set mixed from
  // two commits is caught.
  // -------------------------------------------------------------------------

  function automatic frame_cfg_t make_set(input logic [15:0] seed);
    frame_cfg_t set;
    set.width_words = seed[7:0] ^ 8'h5A;
    set.height      = {seed[1:0], seed[15:8]};
    set.plane_a     = seed;
    set.plane_b     = ~seed;
    set.plane_c     = {seed[7:0], seed[15:8]};
    set.threshold   = seed[11:0] ^ 12'hC3C;
    set.depth       = seed[15:10];
    return set;
  endfunction

  function automatic logic whole(input frame_cfg_t set);
    return set == RESET_SET || set == make_set(set.plane_a);
  endfunction

  // -------------------------------------------------------------------------
  // Fabric side: commits at random times, reset values during a reset
  // -------------------------------------------------------------------------

  frame_cfg_t history [$];
  logic       fab_quiet;

  initial begin
    committed = RESET_SET;
    history.push_back(committed);
    fab_quiet = 0;
    forever begin
      @(posedge fab_clk or negedge fab_rst_n);
      if (!fab_rst_n) begin
        committed = RESET_SET;
        history.push_back(committed);
        wait (fab_rst_n);
      end else if (!fab_quiet && ($urandom % 6) == 0) begin
        #0.1;
        committed = make_set(16'($urandom));
        history.push_back(committed);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Data stability at the capture edge
  // -------------------------------------------------------------------------

  realtime transfer_changed;
  int      captures;

  initial transfer_changed = 0;

  always @(dut.transfer) transfer_changed = $realtime;

  always @(posedge pix_clk) begin
    if (dut.take === 1'b1) begin
      captures++;
      if ($realtime - transfer_changed < PIX_PERIOD) begin
        fail($sformatf("transfer register changed %0.2f ns before the capture", $realtime - transfer_changed));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pixel side
  // -------------------------------------------------------------------------

  frame_cfg_t last_cfg;
  logic       cfg_known;
  int         dones;

  // cfg holds from done until the next copy completes
  always @(posedge pix_clk) begin
    #0.1;
    if (done) begin
      last_cfg = cfg;
      cfg_known = 1;
    end else if (cfg_known && cfg !== last_cfg) begin
      fail("cfg changed without done");
    end
  end

  // A copy ends with done, or is abandoned by a pixel reset.
  task automatic copy(input int reset_side, input int reset_cycle, output logic completed);
    int         first;
    int         cycles;
    logic       reset_done;
    logic       valid;
    frame_cfg_t result;

    first = history.size() - 1;
    @(posedge pix_clk);
    #0.1;
    request = 1;
    @(posedge pix_clk);
    #0.1;
    request = 0;
    if (done) fail("done in the cycle after the request");

    completed = 0;
    reset_done = 0;
    for (cycles = 0; cycles < TIMEOUT; cycles++) begin
      if (reset_side == 1 && cycles == reset_cycle && !reset_done) begin
        pulse_pix_reset();
        reset_done = 1;
        return;
      end
      if (reset_side == 2 && cycles == reset_cycle && !reset_done) begin
        fork
          pulse_fab_reset();
        join_none
        reset_done = 1;
      end
      if (done) begin
        completed = 1;
        break;
      end
      @(posedge pix_clk);
      #0.1;
    end
    if (!completed) begin
      fail("copy did not complete");
      return;
    end
    dones++;
    result = cfg;

    // the set must be whole, and committed at some time during the copy
    if (!whole(result)) fail($sformatf("torn set %h", result));
    valid = 0;
    for (int i = first; i < history.size(); i++) begin
      if (history[i] == result) valid = 1;
    end
    if (!valid) fail($sformatf("set %h was not committed during the copy", result));
    @(posedge pix_clk);
    #0.1;
    if (done) fail("done longer than one cycle");
  endtask

  task automatic pulse_pix_reset();
    // asserted anywhere in the cycle, released in step with pix_clk
    repeat ($urandom % 600) #0.01;
    pix_rst_n = 0;
    #0.1;
    if (done) fail("done high in reset");
    repeat (4 + $urandom % 3) @(posedge pix_clk);
    #0.1;
    if (done) fail("done high in reset");
    pix_rst_n = 1;
  endtask

  task automatic pulse_fab_reset();
    repeat ($urandom % 900) #0.01;
    fab_rst_n = 0;
    repeat (4 + $urandom % 3) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1;
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  logic completed;
  int   pix_resets;
  int   fab_resets;
  int   merged_pairs;

  initial begin
    errors = 0;
    dones = 0;
    captures = 0;
    cfg_known = 0;
    pix_resets = 0;
    fab_resets = 0;
    merged_pairs = 0;
    request = 0;
    pix_rst_n = 0;
    fab_rst_n = 0;
    #1;
    repeat (5) @(posedge pix_clk);
    #0.1;
    pix_rst_n = 1;
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1;

    // copies with random gaps
    for (int i = 0; i < TRANSFERS; i++) begin
      copy(0, 0, completed);
      repeat ($urandom % 8) @(posedge pix_clk);
    end

    // a pixel reset in every cycle of a copy, then a request at once
    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
      for (int cycle = 0; cycle < 16; cycle++) begin
        copy(1, cycle, completed);
        pix_resets++;
        copy(0, 0, completed);
        repeat ($urandom % 5) @(posedge pix_clk);
      end
    end

    // a fabric reset in every cycle of a copy
    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
      for (int cycle = 0; cycle < 16; cycle++) begin
        copy(2, cycle, completed);
        fab_resets++;
        wait (fab_rst_n);
        copy(0, 0, completed);
        repeat ($urandom % 5) @(posedge pix_clk);
      end
    end

    // A request while a copy is busy is served by a copy that starts after
    // it, either a second copy or the first one if that had not yet started.
    for (int i = 0; i < 200; i++) begin
      int         second;
      int         seen;
      frame_cfg_t result;
      @(posedge pix_clk);
      #0.1;
      request = 1;
      @(posedge pix_clk);
      #0.1;
      request = 0;
      repeat ($urandom % 6) @(posedge pix_clk);
      #0.1;
      second = history.size() - 1;
      request = 1;
      @(posedge pix_clk);
      #0.1;
      request = 0;
      seen = 0;
      repeat (TIMEOUT) begin
        if (done) begin
          seen++;
          result = cfg;
        end
        @(posedge pix_clk);
        #0.1;
      end
      if (seen < 1 || seen > 2) fail($sformatf("%0d copies for two requests", seen));
      if (seen == 2) merged_pairs++;
      if (seen >= 1) begin
        logic valid;
        valid = 0;
        for (int j = second; j < history.size(); j++) begin
          if (history[j] == result) valid = 1;
        end
        if (!valid) fail("last copy older than the second request");
      end
      dones += seen;
    end
    if (merged_pairs == 0) fail("no request was served by a second copy");

    $display("copies %0d, captures %0d, pixel resets %0d, fabric resets %0d, second copies %0d", dones, captures, pix_resets, fab_resets, merged_pairs);
    if (errors == 0 && dones >= TRANSFERS) begin
      $display("PASS tb_tps_cfg_cdc");
    end else begin
      $display("FAIL tb_tps_cfg_cdc: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
