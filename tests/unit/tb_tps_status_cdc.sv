// ---------------------------------------------------------------------------
// tb_tps_status_cdc.sv : frame status copy across clocks and resets
// ---------------------------------------------------------------------------

module tb_tps_status_cdc;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PIX_PERIOD = 6.45;
  localparam realtime FAB_PERIOD = 10.0;
  localparam int      FRAMES     = 20000;
  localparam int      TIMEOUT    = 200;

  logic        pix_clk = 0;
  logic        fab_clk = 0;
  logic        pix_rst_n;
  logic        fab_rst_n;
  logic        frame_done;
  logic [15:0] frames_completed;
  logic [2:0]  flags;
  logic        status_valid;
  logic [15:0] status_frame_count;
  logic [2:0]  status_flags;

  tps_status_cdc dut (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_n),
    .frame_done         (frame_done),
    .frames_completed   (frames_completed),
    .flags              (flags),
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .status_valid       (status_valid),
    .status_frame_count (status_frame_count),
    .status_flags       (status_flags)
  );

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
  // Frames: the count of frame n is a scrambled n, so a count mixed from two
  // frames is caught. Flags are sparse so that their OR tells frames apart.
  // -------------------------------------------------------------------------

  logic [2:0] frame_flags [FRAMES + 1];
  int         frames_sent;
  int         last_reset_frame;
  int         last_fab_reset_frame;

  function automatic logic [15:0] count_of(input int frame);
    return 16'(frame * 40503);
  endfunction

  // 40503 * 30599 = 1 mod 65536
  function automatic int frame_of(input logic [15:0] count);
    return int'(16'(count * 16'd30599));
  endfunction

  // -------------------------------------------------------------------------
  // Data stability at the capture edge
  // -------------------------------------------------------------------------

  realtime transfer_changed;
  int      captures;

  initial transfer_changed = 0;

  always @(dut.transfer_count or dut.transfer_flags) transfer_changed = $realtime;

  always @(posedge fab_clk) begin
    if (dut.capture === 1'b1) begin
      captures++;
      if ($realtime - transfer_changed < FAB_PERIOD) begin
        fail($sformatf("transfer register changed %0.2f ns before the capture", $realtime - transfer_changed));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fabric side: every copy is checked against the frames since the last one
  // -------------------------------------------------------------------------

  int  delivered;
  int  copies;
  int  exact_copies;

  always @(posedge fab_clk) begin
    #0.1;
    if (status_valid === 1'b1) begin
      int   frame;
      int   earliest;
      logic found;
      logic [2:0] merged;
      copies++;
      frame = frame_of(status_frame_count);
      if (frame < 1 || frame > frames_sent) begin
        fail($sformatf("count %h is no frame sent", status_frame_count));
      end else if (frame < delivered || (frame == delivered && last_fab_reset_frame < delivered)) begin
        fail($sformatf("frame %0d delivered after frame %0d", frame, delivered));
      end else begin
        // Exactly the frames since the last copy, unless a reset lost some.
        earliest = (last_reset_frame > delivered || last_fab_reset_frame >= delivered) ? frame - 1 : delivered;
        found = 0;
        merged = 0;
        for (int start = frame - 1; start >= delivered; start--) begin
          merged |= frame_flags[start + 1];
          if (start <= earliest && merged == status_flags) found = 1;
        end
        if (frame == delivered && last_fab_reset_frame >= delivered) found = 1;
        if (!found) fail($sformatf("flags %b do not match frames %0d to %0d", status_flags, delivered + 1, frame));
        if (earliest == delivered) exact_copies++;
        delivered = frame;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pixel side
  // -------------------------------------------------------------------------

  task automatic end_frame();
    frames_sent++;
    frame_flags[frames_sent] = (($urandom % 4) == 0) ? 3'(1 << ($urandom % 3)) : 3'd0;
    frame_done = 1;
    frames_completed = count_of(frames_sent);
    flags = frame_flags[frames_sent];
    @(posedge pix_clk);
    #0.1;
    frame_done = 0;
    frames_completed = 16'($urandom);
    flags = 3'($urandom);
  endtask

  task automatic settle();
    repeat (TIMEOUT) @(posedge pix_clk);
    #0.1;
  endtask

  task automatic pulse_pix_reset();
    repeat ($urandom % 600) #0.01;
    pix_rst_n = 0;
    last_reset_frame = frames_sent;
    repeat (4 + $urandom % 3) @(posedge pix_clk);
    #0.1;
    pix_rst_n = 1;
  endtask

  task automatic pulse_fab_reset();
    repeat ($urandom % 900) #0.01;
    fab_rst_n = 0;
    last_fab_reset_frame = frames_sent;
    #0.1;
    if (status_valid) fail("status_valid high in reset");
    repeat (4 + $urandom % 3) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1;
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  int pix_resets;
  int fab_resets;
  int latest_checks;

  initial begin
    errors = 0;
    frames_sent = 0;
    delivered = 0;
    copies = 0;
    exact_copies = 0;
    captures = 0;
    pix_resets = 0;
    fab_resets = 0;
    latest_checks = 0;
    last_reset_frame = 0;
    last_fab_reset_frame = -1;
    frame_done = 0;
    frames_completed = 0;
    flags = 0;
    pix_rst_n = 0;
    fab_rst_n = 0;
    #1;
    repeat (5) @(posedge pix_clk);
    #0.1;
    pix_rst_n = 1;
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1;
    @(posedge pix_clk);
    #0.1;

    // bursts of frames, from back-to-back to sparse
    while (frames_sent < FRAMES / 2) begin
      end_frame();
      repeat (($urandom % 3 == 0) ? 0 : $urandom % 20) @(posedge pix_clk);
      #0.1;
      if (($urandom % 50) == 0) begin
        settle();
        latest_checks++;
        if (delivered != frames_sent) fail($sformatf("latest frame %0d not delivered, %0d was", frames_sent, delivered));
      end
    end

    // a pixel reset in every cycle of a copy
    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
      for (int cycle = 0; cycle < 16; cycle++) begin
        end_frame();
        repeat (cycle) @(posedge pix_clk);
        pulse_pix_reset();
        pix_resets++;
        end_frame();
        if (($urandom % 2) == 1) end_frame();
        settle();
        latest_checks++;
        if (delivered != frames_sent) fail($sformatf("latest frame %0d not delivered after a pixel reset", frames_sent));
      end
    end

    // a fabric reset in every cycle of a copy
    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
      for (int cycle = 0; cycle < 16; cycle++) begin
        end_frame();
        repeat (cycle) @(posedge pix_clk);
        fork
          pulse_fab_reset();
        join_none
        if (($urandom % 2) == 1) end_frame();
        settle();
        end_frame();
        settle();
        fab_resets++;
        latest_checks++;
        if (delivered != frames_sent) fail($sformatf("latest frame %0d not delivered after a fabric reset", frames_sent));
      end
    end

    $display("frames %0d, copies %0d, exact %0d, captures %0d, pixel resets %0d, fabric resets %0d, latest checks %0d",
             frames_sent, copies, exact_copies, captures, pix_resets, fab_resets, latest_checks);
    if (errors == 0 && copies > FRAMES / 10) begin
      $display("PASS tb_tps_status_cdc");
    end else begin
      $display("FAIL tb_tps_status_cdc: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
