// ---------------------------------------------------------------------------
// tb_dingle_tps.sv : self-checking testbench of the block top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_dingle_tps;

  import tb_dingle_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  BEATS          = 262144;
  localparam int  RECORDS        = 262144;
  localparam int  ENTRIES        = 4096;
  localparam int  FRAMES         = 64;
  localparam int  QUEUE          = 256;
  localparam int  GRACE_CYCLES   = 2000;
  localparam int  LATENCY_LIMIT  = 232500;
  localparam int  INTERVAL_LIMIT = 122880;
  localparam real WATCHDOG_NS    = 250000.0;
  localparam real RUN_LIMIT_NS   = 30.0e6;
  localparam real FAB_PERIOD     = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real   pix_period = 6.45;
  logic  pix_clk    = 1'b0;
  logic  fab_clk    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    #0.5;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // The fabric clock is offset so that its edges never meet those of pix_clk.
  initial begin
    #2.113;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         pix_rst_n     = 1'b1;
  logic         fab_rst_n     = 1'b1;

  logic [127:0] hs_tdata      = '0;
  logic         hs_tvalid     = 1'b0;
  logic         hs_tlast      = 1'b0;
  logic         hs_tuser      = 1'b0;
  wire          hs_tready;

  wire  [63:0]  ls_tdata;
  wire          ls_tvalid;
  logic         ls_tready     = 1'b1;
  wire          ls_tlast;
  wire          ls_tuser;

  wire  [63:0]  ds_tdata;
  wire          ds_tvalid;
  logic         ds_tready     = 1'b1;
  wire          ds_tlast;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready    = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic [255:0] pt_in_data;
  logic [31:0]  pt_in_be;
  logic         pt_in_valid;
  wire  [255:0] pt_out_data;
  wire  [31:0]  pt_out_be;
  wire          pt_out_valid;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  wire  [7:0]   scan_out;

  dingle_tps dut (.*);

  // ==========================================================================
  // Checkers
  // ==========================================================================

  bit pix_reset_applied = 1'b0;
  bit fab_reset_applied = 1'b0;
  bit ls_unstable;
  bit ds_unstable;
  bit pt_failed;
  int pt_checked;

  tb_stream_check #(.NAME("ls"), .WIDTH(66)) u_ls_check (
    .clk    (pix_clk),
    .rst_n  (pix_rst_n),
    .enable (pix_reset_applied),
    .valid  (ls_tvalid),
    .ready  (ls_tready),
    .beat   ({ls_tuser, ls_tlast, ls_tdata}),
    .failed (ls_unstable)
  );

  tb_stream_check #(.NAME("ds"), .WIDTH(65)) u_ds_check (
    .clk    (pix_clk),
    .rst_n  (pix_rst_n),
    .enable (pix_reset_applied),
    .valid  (ds_tvalid),
    .ready  (ds_tready),
    .beat   ({ds_tlast, ds_tdata}),
    .failed (ds_unstable)
  );

  tb_passthru_check u_pt_check (
    .clk       (fab_clk),
    .in_data   (pt_in_data),
    .in_be     (pt_in_be),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_be    (pt_out_be),
    .out_valid (pt_out_valid),
    .failed    (pt_failed),
    .checked   (pt_checked)
  );

  // ==========================================================================
  // Beat log
  // ==========================================================================

  // With +beats, every beat taken on the label and descriptor streams is
  // printed as a line that starts with BEAT, in the order taken, so that
  // runs of the two revisions can be compared beat by beat
  // (make final-compare). The bench writes no file.
  bit beat_log;

  initial beat_log = $test$plusargs("beats");

  always @(posedge pix_clk) begin
    if (beat_log) begin
      if (ls_tvalid === 1'b1 && ls_tready === 1'b1)
        $display("BEAT ls %b %b %h", ls_tuser, ls_tlast, ls_tdata);
      if (ds_tvalid === 1'b1 && ds_tready === 1'b1)
        $display("BEAT ds %b %h", ds_tlast, ds_tdata);
    end
  end

  // ==========================================================================
  // Run state and failure
  // ==========================================================================

  string test_name  = "workload";
  string cases_dir  = "tests/cases";
  string case_name  = "none";
  bit    failed     = 1'b0;
  real   last_progress_time = 0.0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %t: run %s, case %s: %s", $realtime, test_name, case_name, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void note_progress();
    last_progress_time = $realtime;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [131:0] hs_mem   [0:BEATS-1];
  logic [67:0]  ls_mem   [0:BEATS-1];
  logic [67:0]  ds_mem   [0:RECORDS-1];
  logic [51:0]  regs_mem [0:ENTRIES-1];

  int hs_total;
  int ls_total;
  int ds_total;
  int regs_total;

  // beats sent and expected in the current pass
  int hs_last;
  int ls_last;
  int ds_last;
  int hs_frame_total;

  // working registers in force for each frame, by word index
  logic [31:0] shadow [0:FRAMES-1][0:7];

  task automatic read_hex_file(string name, output string path);
    int handle;
    path = $sformatf("%s/%s/%s", cases_dir, case_name, name);
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic do_load_case(string name);
    string path;
    logic [31:0] working [0:7];
    int frame;

    case_name = name;

    read_hex_file("hs.hex", path);
    $readmemh(path, hs_mem);
    hs_total = int'(hs_mem[0]);
    read_hex_file("ls.hex", path);
    $readmemh(path, ls_mem);
    ls_total = int'(ls_mem[0]);
    read_hex_file("ds.hex", path);
    $readmemh(path, ds_mem);
    ds_total = int'(ds_mem[0]);
    read_hex_file("regs.hex", path);
    $readmemh(path, regs_mem);
    regs_total = int'(regs_mem[0]);

    if (hs_total < 1 || hs_total >= BEATS || ls_total >= BEATS || ds_total >= RECORDS ||
        regs_total >= ENTRIES)
      fail($sformatf("case sizes out of range: hs %0d ls %0d ds %0d regs %0d",
                     hs_total, ls_total, ds_total, regs_total));

    hs_last        = hs_total;
    ls_last        = ls_total;
    ds_last        = ds_total;
    hs_frame_total = 0;
    for (int index = 1; index <= hs_total; index++)
      if (hs_mem[index][129])
        hs_frame_total++;
    if (hs_frame_total > FRAMES)
      fail($sformatf("%0d frames, bench holds %0d", hs_frame_total, FRAMES));

    // cumulative register sets
    for (int index = 0; index < 8; index++)
      working[index] = reset_value(index);
    for (frame = 0; frame < hs_frame_total; frame++) begin
      for (int entry = 1; entry <= regs_total; entry++) begin
        int word;
        word = int'(regs_mem[entry][43:34]);
        if (int'(regs_mem[entry][51:44]) == frame && regs_mem[entry][33:32] == 2'b00 &&
            word >= WORKING_FIRST && word <= WORKING_LAST)
          working[word] = regs_mem[entry][31:0];
      end
      for (int index = 0; index < 8; index++)
        shadow[frame][index] = working[index];
    end

    frame = 0;
    for (int index = 1; index <= ds_total; index++)
      if (ds_mem[index][64])
        frame++;
    $display("%t: case %s: %0d frames, %0d input, %0d label and %0d descriptor beats, %0d register writes",
             $realtime, name, frame, hs_total, ls_total, ds_total, regs_total);
  endtask

  // Only the first frames are sent and expected.
  task automatic keep_frames(int count);
    int seen;
    seen = 0;
    for (int index = 1; index <= hs_total; index++)
      if (hs_mem[index][129]) begin
        if (seen == count) begin
          hs_last = index - 1;
          break;
        end
        seen++;
      end
    seen = 0;
    for (int index = 1; index <= ls_total; index++)
      if (ls_mem[index][65]) begin
        if (seen == count) begin
          ls_last = index - 1;
          break;
        end
        seen++;
      end
    seen = 0;
    for (int index = 1; index <= ds_total; index++)
      if (ds_mem[index][64]) begin
        seen++;
        if (seen == count) begin
          ds_last = index;
          break;
        end
      end
    hs_frame_total = count;
  endtask

  task automatic keep_first_frame();
    keep_frames(1);
  endtask

  // ==========================================================================
  // Pixel domain: input driver, output comparison, reset checks
  // ==========================================================================

  int  pix_cycle          = 0;
  int  pix_release_edges  = 2;
  int  pix_reset_count    = 0;

  bit  hs_enable          = 1'b0;
  bit  hs_hold_in_reset   = 1'b0;
  int  hs_next            = 1;
  int  hs_taken           = 0;
  int  hs_gap_percent     = 0;
  int  hs_pause_at        = 0;
  int  hs_starts_presented = 0;
  int  hs_starts_accepted  = 0;
  int  hs_present_cycle [0:FRAMES-1];
  int  hs_accept_cycle  [0:FRAMES-1];
  real hs_present_time  [0:FRAMES-1];
  real hs_accept_time   [0:FRAMES-1];

  int  ls_next            = 1;
  int  ls_frames_done     = 0;
  int  ls_end_cycle     [0:FRAMES-1];
  int  ls_stall_percent   = 0;
  bit  ls_block           = 1'b0;

  int  ds_next            = 1;
  int  ds_frames_done     = 0;
  int  ds_end_cycle     [0:FRAMES-1];
  bit  ds_end_seen        = 1'b0;
  real ds_end_valid_time  = 0.0;
  int  ds_end_valid_cycle = 0;
  int  ds_stall_percent   = 0;
  bit  ds_block           = 1'b0;

  // register set committed for the frame that the driver presents next
  int  regs_ready_frame   = -1;
  int  regs_ready_epoch   = 0;
  int  fab_epoch          = 0;

  // FRAME_COUNT and STATUS as the frame-end records so far imply
  logic [15:0] count_expected  = '0;
  logic [2:0]  status_expected = '0;

  function automatic bit beat_allowed(int index);
    if (!hs_mem[index][129])
      return 1'b1;
    return regs_ready_frame == hs_starts_presented && regs_ready_epoch == fab_epoch;
  endfunction

  function automatic void check_label_beat();
    logic [65:0] expected;
    logic [65:0] seen;
    seen = {ls_tuser, ls_tlast, ls_tdata};
    if (ls_next > ls_last)
      fail($sformatf("label beat %0d beyond the %0d expected: tuser %b tlast %b data %h",
                     ls_next, ls_last, ls_tuser, ls_tlast, ls_tdata));
    expected = ls_mem[ls_next][65:0];
    if (seen !== expected) begin
      $display("ERROR: label beat %0d of %0d (frame %0d)", ls_next, ls_last, ls_frames_done);
      $display("ERROR:   expected tuser %b tlast %b data %h", expected[65], expected[64], expected[63:0]);
      $display("ERROR:   seen     tuser %b tlast %b data %h", seen[65], seen[64], seen[63:0]);
      fail($sformatf("label beat %0d differs", ls_next));
    end
    if (ls_next == ls_last || ls_mem[ls_next + 1][65]) begin
      if (ls_frames_done < FRAMES)
        ls_end_cycle[ls_frames_done] = pix_cycle;
      ls_frames_done++;
    end
    ls_next++;
  endfunction

  function automatic void check_descriptor_beat();
    logic [64:0] expected;
    logic [64:0] seen;
    seen = {ds_tlast, ds_tdata};
    if (ds_next > ds_last)
      fail($sformatf("descriptor beat %0d beyond the %0d expected: tlast %b data %h",
                     ds_next, ds_last, ds_tlast, ds_tdata));
    expected = ds_mem[ds_next][64:0];
    if (seen !== expected) begin
      $display("ERROR: descriptor beat %0d of %0d (frame %0d)", ds_next, ds_last, ds_frames_done);
      $display("ERROR:   expected tlast %b data %h", expected[64], expected[63:0]);
      $display("ERROR:   seen     tlast %b data %h", seen[64], seen[63:0]);
      fail($sformatf("descriptor beat %0d differs", ds_next));
    end
    if (expected[64]) begin
      if (ds_frames_done < FRAMES)
        ds_end_cycle[ds_frames_done] = pix_cycle;
      ds_frames_done++;
      count_expected  = expected[59:44] + 16'd1;
      status_expected = status_expected | record_flags(expected[63:0]);
    end
    ds_next++;
  endfunction

  // A source that has not seen the reset keeps its beat on the bus.
  always @(negedge pix_rst_n) begin
    if (!hs_hold_in_reset)
      hs_tvalid <= 1'b0;
    pix_reset_count++;
  end

  always @(posedge pix_clk) begin
    bit in_reset;
    bit accepted;

    if (ls_unstable || ds_unstable)
      fail("output stream changed while stalled");

    // outputs held low through the reset and the two synchroniser edges
    in_reset = !pix_rst_n || pix_release_edges < 2;
    if (pix_reset_applied && in_reset &&
        (hs_tready !== 1'b0 || ls_tvalid !== 1'b0 || ds_tvalid !== 1'b0))
      fail($sformatf("pixel reset: hs_tready %b ls_tvalid %b ds_tvalid %b, all must be low",
                     hs_tready, ls_tvalid, ds_tvalid));
    if (!pix_rst_n) begin
      pix_release_edges = 0;
      pix_reset_applied = 1'b1;
    end else if (pix_release_edges < 2) begin
      pix_release_edges++;
    end

    // transfers
    accepted = 1'b0;
    if (pix_reset_applied && !in_reset) begin
      if (hs_tready !== 1'b0 && hs_tready !== 1'b1)
        fail($sformatf("hs_tready is %b", hs_tready));

      if (hs_tvalid && hs_tready) begin
        accepted = 1'b1;
        hs_taken++;
        if (hs_tuser) begin
          if (hs_starts_accepted < FRAMES) begin
            hs_accept_cycle[hs_starts_accepted] = pix_cycle;
            hs_accept_time[hs_starts_accepted]  = $realtime;
          end
          hs_starts_accepted++;
        end
        hs_next++;
        note_progress();
      end

      if (ls_tvalid === 1'b1 && ls_tready) begin
        check_label_beat();
        note_progress();
      end

      if (ds_tvalid === 1'b1) begin
        if (ds_tlast !== (ds_tdata[63:60] == RECORD_FRAME_END))
          fail($sformatf("ds_tlast %b on a record of type %0d", ds_tlast, ds_tdata[63:60]));
        if (ds_tlast && !ds_end_seen) begin
          ds_end_seen        = 1'b1;
          ds_end_valid_cycle = pix_cycle;
          ds_end_valid_time  = $realtime;
        end
        if (ds_tready) begin
          check_descriptor_beat();
          note_progress();
        end
      end
    end

    // next input beat, held until taken
    if (!pix_rst_n) begin
      if (!hs_hold_in_reset)
        hs_tvalid <= 1'b0;
    end else if (!hs_tvalid || accepted) begin
      if (hs_enable && hs_next <= hs_last && beat_allowed(hs_next) &&
          hs_next != hs_pause_at && !random_percent(hs_gap_percent)) begin
        hs_tvalid <= 1'b1;
        hs_tuser  <= hs_mem[hs_next][129];
        hs_tlast  <= hs_mem[hs_next][128];
        hs_tdata  <= hs_mem[hs_next][127:0];
        if (hs_mem[hs_next][129]) begin
          if (hs_starts_presented < FRAMES) begin
            hs_present_cycle[hs_starts_presented] = pix_cycle;
            hs_present_time[hs_starts_presented]  = $realtime;
          end
          hs_starts_presented++;
        end
      end else begin
        hs_tvalid <= 1'b0;
        hs_tuser  <= random_word() >= 32'hC000_0000;
        hs_tlast  <= random_word() >= 32'hC000_0000;
        hs_tdata  <= {random_word(), random_word(), random_word(), random_word()};
      end
    end

    ls_tready <= !(ls_block || random_percent(ls_stall_percent));
    ds_tready <= !(ds_block || random_percent(ds_stall_percent));
    scan_in   <= random_word();
    pix_cycle++;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge pix_clk) begin
    if ($realtime - last_progress_time > WATCHDOG_NS)
      fail($sformatf("no progress for %0.0f ns: input %0d of %0d, labels %0d of %0d, descriptors %0d of %0d",
                     WATCHDOG_NS, hs_next - 1, hs_last, ls_next - 1, ls_last, ds_next - 1, ds_last));
    if ($realtime > RUN_LIMIT_NS)
      fail("run time limit reached");
  end

  // ==========================================================================
  // Fabric domain: AHB-Lite master
  // ==========================================================================

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit          q_write   [0:QUEUE-1];
  logic [11:0] q_addr    [0:QUEUE-1];
  logic [2:0]  q_size    [0:QUEUE-1];
  logic [31:0] q_data    [0:QUEUE-1];
  logic [1:0]  q_trans   [0:QUEUE-1];
  bit          q_select  [0:QUEUE-1];
  logic [31:0] q_rdata   [0:QUEUE-1];
  bit          q_aborted [0:QUEUE-1];
  int          q_epoch   [0:QUEUE-1];
  bit          q_check   [0:QUEUE-1];
  logic [31:0] q_expected [0:QUEUE-1];
  logic [31:0] q_lanes   [0:QUEUE-1];
  int          q_wait    [0:QUEUE-1];
  string       q_what    [0:QUEUE-1];
  int          q_tail    = 0;
  int          q_issued  = 0;
  int          q_done    = 0;

  bit          address_valid = 1'b0;
  int          address_id;
  int          address_wait  = 0;
  bit          data_valid    = 1'b0;
  int          data_id;

  logic [31:0] hrdata_last;
  bit          hrdata_known  = 1'b0;

  bit          fab_assert_request  = 1'b0;
  bit          fab_release_request = 1'b0;

  real fab_assert_time = 0.0;

  always @(negedge fab_rst_n) begin
    fab_assert_time = $realtime;
    fab_epoch++;
    fab_reset_applied = 1'b1;
    count_expected    = '0;
    status_expected   = '0;
  end

  always @(posedge fab_clk) begin
    bit issue;
    bit read_phase;
    int slot;

    if (pt_failed)
      fail("pass-through bus differs");
    if (fab_reset_applied && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b, must be 1 and 0", ahb_hreadyout, ahb_hresp));

    // HRDATA holds outside the read data phases of this slave
    read_phase = data_valid && !q_write[data_id % QUEUE];
    if (hrdata_known && fab_rst_n === 1'b1 && !read_phase && ahb_hrdata !== hrdata_last)
      fail($sformatf("ahb_hrdata changed to 0x%08h outside a read data phase, held 0x%08h",
                     ahb_hrdata, hrdata_last));
    hrdata_last  = ahb_hrdata;
    hrdata_known = fab_reset_applied && fab_rst_n === 1'b1;

    // data phase ends
    if (data_valid) begin
      slot = data_id % QUEUE;
      if (!fab_rst_n || q_epoch[slot] != fab_epoch)
        q_aborted[slot] = 1'b1;
      else if (!q_write[slot])
        q_rdata[slot] = ahb_hrdata;
      if (q_check[slot] && q_aborted[slot])
        fail($sformatf("read of %s (0x%03h)%s was cut by a fabric reset",
                       register_name(int'(q_addr[slot]) / 4), q_addr[slot], q_what[slot]));
      if (q_check[slot] && (q_rdata[slot] & q_lanes[slot]) !== (q_expected[slot] & q_lanes[slot]))
        fail($sformatf("read of %s (0x%03h, size %0d)%s gave 0x%08h, expected 0x%08h in lanes 0x%08h",
                       register_name(int'(q_addr[slot]) / 4), q_addr[slot], q_size[slot], q_what[slot],
                       q_rdata[slot], q_expected[slot], q_lanes[slot]));
      q_done     = data_id + 1;
      data_valid = 1'b0;
      note_progress();
    end

    // address phase taken at this edge, unless another slave holds HREADY low
    if (address_valid) begin
      slot = address_id % QUEUE;
      if (!fab_rst_n || q_epoch[slot] != fab_epoch) begin
        q_aborted[slot] = 1'b1;
        q_done          = address_id + 1;
        address_valid   = 1'b0;
        address_wait    = 0;
        ahb_hready     <= 1'b1;
      end else if (address_wait > 0) begin
        address_wait--;
        if (address_wait == 0)
          ahb_hready <= 1'b1;
      end else begin
        if (q_select[slot] && q_trans[slot] == NONSEQ) begin
          data_valid = 1'b1;
          data_id    = address_id;
        end else begin
          q_done = address_id + 1;
        end
        address_valid = 1'b0;
      end
    end

    // resets in step with fab_clk
    issue = fab_rst_n;
    if (fab_assert_request) begin
      fab_rst_n          <= 1'b0;
      fab_assert_request  = 1'b0;
      issue               = 1'b0;
    end else if (fab_release_request) begin
      fab_rst_n           <= 1'b1;
      fab_release_request  = 1'b0;
      issue                = 1'b1;
    end

    // next address phase
    if (address_valid) begin
      // still held on the bus
    end else if (issue && q_issued < q_tail) begin
      slot = q_issued % QUEUE;
      ahb_hsel       <= q_select[slot];
      ahb_haddr      <= q_addr[slot];
      ahb_htrans     <= q_trans[slot];
      ahb_hwrite     <= q_write[slot];
      ahb_hsize      <= q_size[slot];
      ahb_hready     <= q_wait[slot] == 0;
      q_epoch[slot]   = fab_epoch;
      address_valid   = 1'b1;
      address_id      = q_issued;
      address_wait    = q_wait[slot];
      q_issued++;
    end else begin
      ahb_hsel   <= 1'b0;
      ahb_haddr  <= random_word();
      ahb_htrans <= IDLE;
      ahb_hwrite <= random_word() >= 32'h8000_0000;
      ahb_hsize  <= 3'd2;
    end

    // Another slave's write data under a held write is its complement, so a
    // write taken too early leaves a wrong value.
    if (data_valid && q_write[data_id % QUEUE])
      ahb_hwdata <= q_data[data_id % QUEUE];
    else if (address_valid && q_write[address_id % QUEUE])
      ahb_hwdata <= ~q_data[address_id % QUEUE];
    else
      ahb_hwdata <= random_word();
  end

  // ==========================================================================
  // Bus transfers
  // ==========================================================================

  // With wait_cycles, a transfer to another slave goes first, and its data
  // phase holds HREADY low while this transfer's address phase is on the bus.
  task automatic ahb_push(bit write, logic [11:0] address, logic [31:0] data, output int id,
                          input logic [2:0] size = 3'd2, input bit select = 1'b1,
                          input logic [1:0] trans = NONSEQ, input int wait_cycles = 0);
    int slot;
    if (q_tail - q_done >= QUEUE - 2)
      fail("bus queue full");
    if (wait_cycles > 0) begin
      slot            = q_tail % QUEUE;
      q_write[slot]   = random_percent(50);
      q_addr[slot]    = random_word();
      q_data[slot]    = random_word();
      q_size[slot]    = 3'd2;
      q_select[slot]  = 1'b0;
      q_trans[slot]   = NONSEQ;
      q_wait[slot]    = 0;
      q_aborted[slot] = 1'b0;
      q_check[slot]   = 1'b0;
      q_tail++;
    end
    id              = q_tail;
    slot            = id % QUEUE;
    q_write[slot]   = write;
    q_addr[slot]    = address;
    q_data[slot]    = data;
    q_size[slot]    = size;
    q_select[slot]  = select;
    q_trans[slot]   = trans;
    q_wait[slot]    = wait_cycles;
    q_aborted[slot] = 1'b0;
    q_rdata[slot]   = 'x;
    q_check[slot]   = 1'b0;
    q_lanes[slot]   = 32'hFFFF_FFFF;
    q_tail++;
  endtask

  // The engine compares the read data when the transfer ends.
  // Byte and halfword reads are compared in their own lanes only.
  task automatic ahb_push_expect(logic [11:0] address, logic [31:0] expected, string what,
                                 output int id, input logic [2:0] size = 3'd2,
                                 input int wait_cycles = 0);
    ahb_push(1'b0, address, 32'h0, id, size, 1'b1, NONSEQ, wait_cycles);
    q_check[id % QUEUE]    = 1'b1;
    q_expected[id % QUEUE] = expected;
    q_what[id % QUEUE]     = what;
    if (size == 3'd0)
      q_lanes[id % QUEUE] = 32'hFF << (8 * address[1:0]);
    else if (size == 3'd1)
      q_lanes[id % QUEUE] = 32'hFFFF << (16 * address[1]);
  endtask

  task automatic ahb_wait(int id);
    while (!(q_done > id)) @(negedge fab_clk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    int id;
    @(negedge fab_clk);
    ahb_push(1'b1, address, data, id);
    ahb_wait(id);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int id;
    @(negedge fab_clk);
    ahb_push(1'b0, address, 32'h0, id);
    ahb_wait(id);
    if (q_aborted[id % QUEUE])
      fail("read cut by a fabric reset");
    data = q_rdata[id % QUEUE];
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what = "");
    int id;
    @(negedge fab_clk);
    ahb_push_expect(address, expected, what, id);
    ahb_wait(id);
  endtask

  // ==========================================================================
  // Register writes for the frames of a case
  // ==========================================================================

  bit regs_auto      = 1'b0;
  bit regs_dirty     = 1'b0;
  bit writer_stop    = 1'b0;
  bit writer_running = 1'b0;

  // The six working registers and the commit go out in consecutive cycles.
  task automatic write_register_set(logic [31:0] values [0:7], bit with_commit = 1'b1);
    int id;
    @(negedge fab_clk);
    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++)
      ahb_push(1'b1, 12'(4 * index), values[index], id);
    if (with_commit)
      ahb_push(1'b1, ADDR_COMMIT, 32'h1, id);
    ahb_wait(id);
  endtask

  task automatic write_frame_registers(int frame, bit full);
    int id;
    int count;
    logic [31:0] values [0:7];

    if (full) begin
      for (int index = 0; index < 8; index++)
        values[index] = shadow[frame][index];
      write_register_set(values);
      return;
    end

    count = 0;
    @(negedge fab_clk);
    for (int entry = 1; entry <= regs_total; entry++)
      if (int'(regs_mem[entry][51:44]) == frame) begin
        ahb_push(1'b1, regs_mem[entry][43:32], regs_mem[entry][31:0], id);
        count++;
      end
    if (count > 0) begin
      ahb_push(1'b1, ADDR_COMMIT, 32'h1, id);
      ahb_wait(id);
    end
  endtask

  // Frame f's set is written once frame f - 1 has been taken and before
  // frame f is presented. A fabric reset in between forces a full rewrite.
  task automatic regs_writer();
    int target;
    int epoch;
    bit full;

    writer_running = 1'b1;
    while (!writer_stop) begin
      @(negedge fab_clk);
      target = hs_starts_accepted;
      if (regs_auto && fab_rst_n && target < hs_frame_total && hs_starts_presented == target &&
          (regs_ready_frame != target || regs_ready_epoch != fab_epoch)) begin
        epoch = fab_epoch;
        full  = target == 0 || regs_dirty || regs_ready_epoch != fab_epoch ||
                regs_ready_frame != target - 1;
        regs_dirty = 1'b0;
        write_frame_registers(target, full);
        if (fab_epoch == epoch) begin
          regs_ready_epoch = epoch;
          regs_ready_frame = target;
        end
      end
    end
    writer_running = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic stream_restart();
    hs_next             = 1;
    hs_starts_presented = 0;
    hs_starts_accepted  = 0;
    ls_next             = 1;
    ls_frames_done      = 0;
    ds_next             = 1;
    ds_frames_done      = 0;
    ds_end_seen         = 1'b0;
  endtask

  // Asserted and released between pix_clk edges. With rerun, the streams
  // restart during the reset and the first beat is presented right after it.
  task automatic pix_reset(int cycles, bit rerun = 1'b0);
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    hs_enable = 1'b0;
    #(pix_period / 4.0);
    stream_restart();
    if (rerun) begin
      regs_ready_frame = 0;
      regs_ready_epoch = fab_epoch;
      hs_enable        = 1'b1;
    end
    #(cycles * pix_period - pix_period / 4.0);
    pix_rst_n = 1'b1;
    note_progress();
    repeat (3) @(negedge pix_clk);
  endtask

  // Asserted at a fab_clk edge, or between edges when asynchronous, and
  // always released at an edge.
  task automatic fab_reset_assert(bit asynchronous);
    if (asynchronous) begin
      @(negedge fab_clk);
      #(FAB_PERIOD * real'(random_range(1, 9)) / 20.0);
      fab_rst_n = 1'b0;
    end else begin
      @(negedge fab_clk);
      fab_assert_request = 1'b1;
      while (fab_rst_n) @(negedge fab_clk);
    end
  endtask

  // released at the first edge that leaves the reset at least this long
  task automatic fab_reset_release(int cycles);
    real delay;
    delay = fab_assert_time + cycles * FAB_PERIOD - FAB_PERIOD / 2.0 - 0.01 - $realtime;
    if (delay > 0.0)
      #(delay);
    @(negedge fab_clk);
    fab_release_request = 1'b1;
    while (!fab_rst_n) @(negedge fab_clk);
    note_progress();
  endtask

  task automatic fab_reset(int cycles, bit asynchronous = 1'b0);
    fab_reset_assert(asynchronous);
    fab_reset_release(cycles);
    repeat (2) @(negedge fab_clk);
  endtask

  task automatic power_up();
    bit          randomized;
    logic [255:0] first_word;

    // random start state, seen on the pass-through stages before any edge
    #0.2;
    first_word = pt_out_data;
    randomized = $test$plusargs("verilator+rand+reset+2");
    if (randomized && (first_word === '0 || first_word === 'x || first_word === 'z))
      fail($sformatf("random start state had no effect: pt_out_data %h", first_word));
    if (randomized)
      $display("%t: random start state, pt_out_data %h", $realtime, first_word);

    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(8.0 * pix_period);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    fab_reset_release(1);
    repeat (4) @(negedge pix_clk);
    repeat (2) @(negedge fab_clk);
  endtask

  // ==========================================================================
  // Running a case
  // ==========================================================================

  task automatic do_case_start(bit write_registers);
    hs_enable  = 1'b0;
    regs_auto  = 1'b0;
    while (writer_running) @(negedge fab_clk);
    pix_reset(random_range(4, 8));
    ahb_write(ADDR_STATUS, 32'h7);
    status_expected = '0;
    if (write_registers) begin
      regs_ready_frame = -1;
    end else begin
      regs_ready_frame = 0;
      regs_ready_epoch = fab_epoch;
    end
    regs_dirty  = 1'b0;
    writer_stop = 1'b0;
    regs_auto   = 1'b1;
    note_progress();
    fork
      regs_writer();
    join_none
    hs_enable = 1'b1;
  endtask

  function automatic bit case_complete();
    return hs_next > hs_last && ls_next > ls_last && ds_next > ds_last;
  endfunction

  task automatic case_wait();
    while (!(hs_next > hs_last && ls_next > ls_last && ds_next > ds_last)) @(negedge pix_clk);
    repeat (GRACE_CYCLES) @(negedge pix_clk);
  endtask

  task automatic writer_halt();
    writer_stop = 1'b1;
    while (writer_running) @(negedge fab_clk);
    regs_auto = 1'b0;
  endtask

  task automatic check_frame_status(string when = "");
    ahb_expect(ADDR_FRAME_COUNT, {16'h0, count_expected}, when);
    ahb_expect(ADDR_STATUS, {29'h0, status_expected}, when);
  endtask

  // every set STATUS bit is cleared on its own, the others stay
  task automatic clear_status_bits();
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (status_expected[bit_index]) begin
        ahb_write(ADDR_STATUS, 32'h1 << bit_index);
        status_expected[bit_index] = 1'b0;
        ahb_expect(ADDR_STATUS, {29'h0, status_expected}, " after a clear");
      end
  endtask

  task automatic do_case_finish(bit with_status);
    case_wait();
    writer_halt();
    hs_enable = 1'b0;
    if (with_status)
      check_frame_status(" at the end of the case");
    $display("%t: case %s passed: %0d frames, %0d label and %0d descriptor beats, status %b",
             $realtime, case_name, ds_frames_done, ls_next - 1, ds_next - 1, status_expected);
    clear_status_bits();
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // One process runs the long steps, so that each is compiled only once.
  localparam int STEP_LOAD   = 1;
  localparam int STEP_START  = 2;
  localparam int STEP_FINISH = 3;
  localparam int STEP_RUN    = 4;

  event  step_request;
  event  step_done;
  int    step_code;
  string step_case;
  bit    step_flag;

  initial forever begin
    @(step_request);
    case (step_code)
      STEP_LOAD:   do_load_case(step_case);
      STEP_START:  do_case_start(step_flag);
      STEP_FINISH: do_case_finish(step_flag);
      default: begin
        do_load_case(step_case);
        do_case_start(1'b1);
        do_case_finish(1'b1);
      end
    endcase
    -> step_done;
  end

  task automatic step(int code, string name, bit flag);
    step_code = code;
    step_case = name;
    step_flag = flag;
    -> step_request;
    @(step_done);
  endtask

  task automatic load_case(string name);
    step(STEP_LOAD, name, 1'b1);
  endtask

  task automatic case_start(bit write_registers = 1'b1);
    step(STEP_START, "", write_registers);
  endtask

  task automatic case_finish(bit with_status = 1'b1);
    step(STEP_FINISH, "", with_status);
  endtask

  task automatic run_case(string name);
    step(STEP_RUN, name, 1'b1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Two full frames back to back with both outputs always ready. The figure
  // is the interval between the acceptance of their first beats, and it is
  // judged only after every beat has been compared.
  task automatic test_frame_pair(string name, string figure);
    int interval;
    int latency;
    load_case(name);
    case_start();
    case_wait();
    for (int frame = 0; frame < ds_frames_done && frame < FRAMES; frame++) begin
      latency = (ls_end_cycle[frame] > ds_end_cycle[frame] ? ls_end_cycle[frame] : ds_end_cycle[frame]) -
                hs_present_cycle[frame];
      $display("%t: frame %0d: first beat presented in cycle %0d, taken in %0d, last output %0d cycles later",
               $realtime, frame, hs_present_cycle[frame], hs_accept_cycle[frame], latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("frame %0d took %0d cycles, limit %0d", frame, latency, LATENCY_LIMIT));
    end
    if (hs_starts_accepted < 2)
      fail($sformatf("the %s case needs two frames", name));
    interval = hs_accept_cycle[1] - hs_accept_cycle[0];
    $display("FIGURE %s %0d", figure, interval);
    case_finish();
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("first beats taken %0d cycles apart, limit %0d", interval, INTERVAL_LIMIT));
  endtask

  task automatic test_stalls();
    string names [2] = '{"b2b", "rowend"};
    foreach (names[index]) begin
      for (int mode = 0; mode < 3; mode++) begin
        load_case(names[index]);
        ls_stall_percent = mode != 1 ? 40 : 0;
        ds_stall_percent = mode != 0 ? 60 : 0;
        hs_gap_percent   = 25;
        if (mode == 0)
          $display("%t: backpressure on ls", $realtime);
        else if (mode == 1)
          $display("%t: backpressure on ds", $realtime);
        else
          $display("%t: backpressure on ls and ds", $realtime);
        case_start();

        // one output held off for a while, the other keeps running
        if (mode == 2 && index == 0) begin
          while (!(ls_next > ls_last / 4)) @(negedge pix_clk);
          ds_block = 1'b1;
          repeat (3000) @(negedge pix_clk);
          ds_block = 1'b0;
          while (!(ls_next > ls_last / 2)) @(negedge pix_clk);
          ls_block = 1'b1;
          repeat (3000) @(negedge pix_clk);
          ls_block = 1'b0;
          note_progress();
        end

        case_finish();
      end
    end
    ls_stall_percent = 0;
    ds_stall_percent = 0;
    hs_gap_percent   = 0;
    test_pause_in_next_frame();
    test_row_handover();
    test_framing_order();
  endtask

  // Frame-end records that wait behind later frames, with ds held low from
  // the start of the case or with the label stream stalled, must still
  // carry the framing flag of their own frame.
  task automatic test_framing_order();
    string names [2] = '{"framing_held", "framing_queue"};
    foreach (names[index]) begin
      load_case(names[index]);
      $display("%t: ds held low for 6,000 cycles", $realtime);
      ds_block = 1'b1;
      case_start();
      repeat (6000) @(negedge pix_clk);
      ds_block = 1'b0;
      note_progress();
      case_finish();
    end

    load_case("framing_next");
    $display("%t: ls ready in half of the cycles", $realtime);
    ls_stall_percent = 50;
    case_start();
    case_finish();
    ls_stall_percent = 0;
  endtask

  // Each frame of the turnover case that ends in many labels is followed at
  // once by a frame whose first row takes those labels again, first with
  // both outputs always ready, then with both ready in random cycles.
  task automatic test_turnover();
    run_case("turnover");
    $display("%t: ls and ds ready in random cycles", $realtime);
    ls_stall_percent = 30;
    ds_stall_percent = 30;
    run_case("turnover");
    ls_stall_percent = 0;
    ds_stall_percent = 0;
  endtask

  // The label stream stops for 200 cycles a few beats before the last beat
  // of each row whose first word has no foreground while the next row's
  // first word has, 2 to 7 beats before it in turn. One of the stops leaves
  // the row's last word in the labeler with the next row's first word right
  // behind it, so that both reach the splitter in consecutive cycles.
  task automatic test_row_handover();
    localparam logic [63:0] FG_BITS = 64'h4040_4040_4040_4040;
    int first;
    int stops;
    int target;
    load_case("reuse");
    $display("%t: label stream stopped before row ends", $realtime);
    case_start();
    first = 1;
    stops = 0;
    for (int index = 1; index < ls_last; index++)
      if (ls_mem[index][64]) begin
        if ((ls_mem[first][63:0] & FG_BITS) == '0 && (ls_mem[index + 1][63:0] & FG_BITS) != '0) begin
          target = index - 2 - stops % 6;
          while (ls_next < target) @(negedge pix_clk);
          ls_block = 1'b1;
          repeat (200) @(negedge pix_clk);
          ls_block = 1'b0;
          stops++;
        end
        first = index + 1;
      end
    note_progress();
    case_finish();
  endtask

  // The input stops after two rows of the second frame. The first frame must
  // still complete on both outputs while the input waits.
  task automatic test_pause_in_next_frame();
    int second_start;
    int row_beats;
    int waited;
    load_case("b2b");
    second_start = 0;
    row_beats = 0;
    for (int index = 1; index <= hs_last && row_beats == 0; index++)
      if (hs_mem[index][128])
        row_beats = index;
    for (int index = 2; index <= hs_last && second_start == 0; index++)
      if (hs_mem[index][129])
        second_start = index;
    hs_pause_at = second_start + 2 * row_beats;
    $display("%t: input paused after two rows of the second frame", $realtime);
    case_start();
    while (hs_next != hs_pause_at) @(negedge pix_clk);
    waited = 0;
    while (ds_frames_done < 1 && waited < 20000) begin
      @(negedge pix_clk);
      waited++;
    end
    if (ds_frames_done < 1 || ls_frames_done < 1)
      fail($sformatf("first frame incomplete %0d cycles into the pause", waited));
    else
      $display("%t: first frame complete %0d cycles into the pause", $realtime, waited);
    repeat (2000) @(negedge pix_clk);
    hs_pause_at = 0;
    note_progress();
    case_finish();
  endtask

  // every register but FRAME_COUNT and STATUS, which a frame end may change
  task automatic snapshot_registers(output logic [31:0] values [0:REGISTERS-1]);
    for (int index = 0; index < REGISTERS - 2; index++)
      ahb_read(12'(4 * index), values[index]);
  endtask

  task automatic compare_registers(logic [31:0] previous [0:REGISTERS-1], string when);
    logic [31:0] after [0:REGISTERS-1];
    snapshot_registers(after);
    for (int index = 0; index < REGISTERS - 2; index++)
      if (after[index] !== previous[index])
        fail($sformatf("%s changed %s: 0x%08h, before 0x%08h",
                       register_name(index), when, after[index], previous[index]));
  endtask

  // FRAME_COUNT and STATUS first, before a frame end can copy into them
  task automatic expect_reset_values(string when, bit with_status = 1'b1);
    if (with_status) begin
      ahb_expect(ADDR_FRAME_COUNT, 32'h0, when);
      ahb_expect(ADDR_STATUS, 32'h0, when);
    end
    for (int index = 0; index < REGISTERS - 2; index++)
      ahb_expect(12'(4 * index), index == 1 ? 32'h0 : reset_value(index), when);
  endtask

  // Pixel reset in mid-traffic, then the case again from its start with the
  // committed set left in place.
  task automatic pix_reset_mid_traffic(string name, int cycles, int percent);
    logic [31:0] previous [0:REGISTERS-1];
    load_case(name);
    keep_first_frame();
    case_start();
    while (!(ls_next > 1 + (ls_last * percent) / 100)) @(negedge pix_clk);
    writer_halt();
    snapshot_registers(previous);
    repeat (random_range(0, 40)) @(negedge pix_clk);
    $display("%t: pixel reset for %0d cycles after %0d input and %0d label beats",
             $realtime, cycles, hs_next - 1, ls_next - 1);
    pix_reset(cycles, 1'b1);
    compare_registers(previous, "in a pixel reset");
    case_finish();
  endtask

  // Reset k cycles after the first beat is presented, k swept over the copy.
  task automatic pix_reset_copy_sweep(string name);
    for (int offset = 0; offset <= 12; offset++) begin
      load_case(name);
      keep_first_frame();
      case_start();
      while (!(hs_starts_presented > 0)) @(negedge pix_clk);
      writer_stop = 1'b1;
      repeat (offset) @(negedge pix_clk);
      pix_reset(offset % 3 == 0 ? 4 : random_range(4, 20), 1'b1);
      case_finish();
    end
    $display("%t: pixel reset swept over cycles 0 to 12 of the register copy", $realtime);
  endtask

  // Reset around the frame-end record, where the status copy is made.
  task automatic pix_reset_status_sweep(string name);
    int end_offset;
    load_case(name);
    keep_first_frame();
    case_start();
    case_wait();
    end_offset = ds_end_valid_cycle - hs_present_cycle[0];
    case_finish();
    for (int offset = -8; offset <= 4; offset++) begin
      load_case(name);
      keep_first_frame();
      case_start();
      while (!(hs_starts_presented > 0)) @(negedge pix_clk);
      writer_stop = 1'b1;
      repeat (end_offset + offset) @(negedge pix_clk);
      pix_reset(4);
      case_start(1'b0);
      case_finish();
    end
    $display("%t: pixel reset swept over cycles %0d to %0d after the first beat, around the frame end",
             $realtime, end_offset - 8, end_offset + 4);
  endtask

  // value of a register as frame 0 of the loaded case set it
  function automatic logic [31:0] frame_register(int index);
    if (index >= WORKING_FIRST && index <= WORKING_LAST)
      return shadow[0][index] & field_mask(index);
    return index == 1 ? 32'h0 : reset_value(index);
  endfunction

  // The pixel reset is held for the minimum length, 4 pix_clk and 3 fab_clk
  // cycles, while register reads run and the source, which has not seen the
  // reset, keeps a beat of the frame on the bus. The block must hold
  // hs_tready low until the synchroniser releases it, then drop the rest of
  // the frame. Each dropped beat raises the framing flag of the next frame.
  task automatic pix_reset_minimum(string name);
    real length;
    real phase;
    real release_phase;
    int  id;
    int  taken;
    int  waited;

    length = 4.0 * pix_period > 3.0 * FAB_PERIOD ? 4.0 * pix_period : 3.0 * FAB_PERIOD;
    load_case(name);
    keep_first_frame();
    case_start();
    while (!(hs_next > hs_last / 2 && ls_next > 1 && hs_tvalid && !hs_tuser)) @(negedge pix_clk);
    writer_halt();

    @(negedge fab_clk);
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < REGISTERS - 2; index++)
        ahb_push_expect(12'(4 * index), frame_register(index), " across a pixel reset", id);

    // asserted and released away from the rising edges of pix_clk
    @(negedge pix_clk);
    phase = pix_period * real'(random_range(10, 40)) / 100.0;
    release_phase = (phase + length) / pix_period;
    release_phase = release_phase - $floor(release_phase);
    if (release_phase > 0.4 && release_phase < 0.6)
      phase = phase + pix_period / 2.0;
    #(phase);
    hs_hold_in_reset = 1'b1;
    pix_rst_n        = 1'b0;
    ls_next          = 1;
    ls_frames_done   = 0;
    ds_next          = 1;
    ds_frames_done   = 0;
    ds_end_seen      = 1'b0;
    $display("%t: pixel reset for %0.2f ns with beat %0d of %0d on the bus",
             $realtime, length, hs_next, hs_last);
    #(length);
    pix_rst_n = 1'b1;
    taken     = hs_taken;
    waited    = 0;
    while (hs_taken == taken && waited < 16) begin
      @(negedge pix_clk);
      waited++;
    end
    hs_hold_in_reset = 1'b0;
    if (hs_taken == taken)
      fail("no beat was dropped in the 16 pix_clk cycles after the pixel reset");
    note_progress();
    ahb_wait(id);

    // the rest of the frame is dropped, then the case runs from its start
    while (!(hs_next > hs_last)) @(negedge pix_clk);
    $display("%t: %0d beats dropped after the pixel reset, the first %0d cycles after the release",
             $realtime, hs_taken - taken, waited);
    ds_mem[ds_last][43] = 1'b1;
    hs_next             = 1;
    hs_starts_presented = 0;
    hs_starts_accepted  = 0;
    regs_ready_frame    = 0;
    regs_ready_epoch    = fab_epoch;
    note_progress();
    case_finish();
  endtask

  task automatic test_reset_pix();
    pix_reset_minimum("single");
    pix_reset_mid_traffic("single", 4, 30);
    pix_reset_mid_traffic("single", random_range(5, 60), 60);
    pix_reset_mid_traffic("minimum", random_range(5, 60), 0);
    pix_reset_copy_sweep("minimum");
    pix_reset_status_sweep("minimum");
  endtask

  // Fabric reset while a frame streams: that frame keeps its set, the next
  // frames get theirs written again.
  // label beat halfway through the second frame, or the first if alone
  function automatic int frame_middle();
    int second;
    int third;
    second = 0;
    third  = ls_last + 1;
    for (int index = 2; index <= ls_last; index++)
      if (ls_mem[index][65]) begin
        if (second != 0) begin
          third = index;
          break;
        end
        second = index;
      end
    return second == 0 ? (1 + ls_last) / 2 : (second + third) / 2;
  endfunction

  task automatic fab_reset_mid_frame(string name, int cycles, bit asynchronous);
    int middle;
    load_case(name);
    middle = frame_middle();
    case_start();
    while (!(ls_next > middle)) @(negedge pix_clk);
    regs_auto = 1'b0;
    $display("%t: fabric reset for %0d cycles after %0d input and %0d label beats",
             $realtime, cycles, hs_next - 1, ls_next - 1);
    fab_reset(cycles, asynchronous);
    expect_reset_values(" after a fabric reset");
    regs_auto = 1'b1;
    case_finish();
  endtask

  // The first transfer after the release is taken.
  task automatic fab_release_with_transfers();
    int          write_id;
    int          read_id;
    logic [31:0] value;

    value = random_word() & field_mask(5);
    fab_reset_assert(1'b1);
    @(negedge fab_clk);
    ahb_push(1'b1, ADDR_PLANE_C, value, write_id);
    ahb_push(1'b0, ADDR_PLANE_C, 32'h0, read_id);
    fab_reset_release(4);
    ahb_wait(read_id);
    if (q_aborted[read_id % QUEUE] || q_rdata[read_id % QUEUE] !== value)
      fail($sformatf("write and read in the first cycles after fab_rst_n rose: read 0x%08h, expected 0x%08h",
                     q_rdata[read_id % QUEUE], value));

    fab_reset_assert(1'b0);
    @(negedge fab_clk);
    ahb_push(1'b0, ADDR_FRAME_SIZE, 32'h0, read_id);
    fab_reset_release(4);
    ahb_wait(read_id);
    if (q_aborted[read_id % QUEUE] || q_rdata[read_id % QUEUE] !== reset_value(2))
      fail($sformatf("read in the first cycle after fab_rst_n rose: FRAME_SIZE 0x%08h",
                     q_rdata[read_id % QUEUE]));
    $display("%t: transfers in the first cycle after the fabric reset were taken", $realtime);
  endtask

  // A fabric reset during the register copy may leave the frame with its own
  // set or with the reset set. The reset set frames 1,024 x 768, which the
  // small case never completes, so that outcome shows as no output at all.
  task automatic fab_reset_copy_sweep(string name);
    real window;
    real reset_time;
    int  steps;
    int  own_set = 0;
    int  reset_set = 0;

    load_case(name);
    keep_first_frame();
    case_start();
    case_wait();
    window = hs_accept_time[0] - hs_present_time[0];
    case_finish();
    steps = int'(window / FAB_PERIOD) + 3;

    for (int offset = 0; offset < steps; offset++) begin
      load_case(name);
      keep_first_frame();
      case_start();
      while (!(hs_starts_presented > 0)) @(negedge pix_clk);
      writer_stop = 1'b1;
      repeat (offset) @(negedge fab_clk);
      fab_rst_n  = 1'b0;
      reset_time = $realtime;
      fab_reset_release(4);
      writer_halt();
      expect_reset_values(" after a fabric reset in the register copy", 1'b0);
      while (!(hs_next > hs_last)) @(negedge pix_clk);
      repeat (GRACE_CYCLES) @(negedge pix_clk);
      // The status copy of so short a frame can fall inside the reset.
      if (case_complete()) begin
        own_set++;
        case_finish(1'b0);
      end else begin
        if (ls_next > 1 || ds_next > 1)
          fail($sformatf("fabric reset in the register copy: the frame stopped after %0d label and %0d descriptor beats",
                         ls_next - 1, ds_next - 1));
        if (hs_starts_accepted > 0 && hs_accept_time[0] < reset_time)
          fail("fabric reset after the first beat was taken changed the frame");
        reset_set++;
        hs_enable = 1'b0;
        run_case(name);
      end
    end
    $display("%t: fabric reset swept over %0d cycles of the register copy: own set %0d, reset set %0d",
             $realtime, steps, own_set, reset_set);
    if (own_set == 0)
      fail("no fabric reset in the sweep left the frame its own set");
  endtask

  // A fabric reset around the status copy leaves FRAME_COUNT and STATUS
  // either cleared or copied.
  task automatic fab_reset_status_sweep(string name);
    real end_offset;
    int  cleared = 0;
    int  copied = 0;
    logic [31:0] count;
    logic [31:0] status;
    logic [15:0] count_copy;
    logic [2:0]  status_copy;

    load_case(name);
    keep_first_frame();
    case_start();
    case_wait();
    end_offset = ds_end_valid_time - hs_present_time[0];
    count_copy  = count_expected;
    status_copy = status_expected;
    case_finish();

    for (int offset = -6; offset <= 6; offset++) begin
      load_case(name);
      keep_first_frame();
      case_start();
      while (!(hs_starts_presented > 0)) @(negedge pix_clk);
      if (end_offset + (offset - 1) * FAB_PERIOD > 0.0)
        #(end_offset + (offset - 1) * FAB_PERIOD);
      fab_reset_assert(1'b0);
      fab_reset_release(4);
      case_wait();
      writer_halt();
      ahb_read(ADDR_FRAME_COUNT, count);
      ahb_read(ADDR_STATUS, status);
      if (count === 32'h0 && status === 32'h0)
        cleared++;
      else if (count === {16'h0, count_copy} && status === {29'h0, status_copy})
        copied++;
      else
        fail($sformatf("after a fabric reset at the frame end FRAME_COUNT 0x%08h STATUS 0x%08h, expected 0/0 or 0x%0h/0x%0h",
                       count, status, count_copy, status_copy));
      $display("%t: case %s passed with a fabric reset %0d cycles from the frame end", $realtime, name, offset);
    end
    $display("%t: fabric reset swept around the status copy: cleared %0d, copied %0d", $realtime, cleared, copied);
  endtask

  // The fabric reset is held for the minimum of 4 fab_clk cycles while a
  // frame streams and register reads are in flight. The pixel domain must
  // keep taking beats through the reset.
  task automatic fab_reset_minimum(string name);
    int id;
    int taken;
    load_case(name);
    keep_first_frame();
    case_start();
    while (!(hs_next > hs_last / 2 && ls_next > 1)) @(negedge pix_clk);
    writer_halt();
    @(negedge fab_clk);
    for (int index = 0; index < REGISTERS - 2; index++)
      ahb_push(1'b0, 12'(4 * index), 32'h0, id);
    fab_reset_assert(1'b0);
    taken = hs_taken;
    fab_reset_release(4);
    $display("%t: fabric reset for 4 cycles, %0d beats taken meanwhile", $realtime, hs_taken - taken);
    if (hs_taken == taken)
      fail("no height beat was taken during the fabric reset");
    repeat (2) @(negedge fab_clk);
    expect_reset_values(" after a fabric reset of the minimum length");
    case_finish();
  endtask

  task automatic test_reset_fab();
    fab_reset_minimum("single");
    fab_reset_mid_frame("b2b", 4, 1'b0);
    fab_reset_mid_frame("single", random_range(5, 30), 1'b1);
    fab_release_with_transfers();
    fab_reset_copy_sweep("minimum");
    fab_reset_status_sweep("minimum");
  endtask

  task automatic both_resets(int pix_cycles, int fab_cycles);
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    hs_enable = 1'b0;
    fork
      begin
        #(pix_cycles * pix_period);
        pix_rst_n = 1'b1;
      end
      fab_reset_release(fab_cycles);
    join
    stream_restart();
    repeat (4) @(negedge pix_clk);
    note_progress();
  endtask

  task automatic test_reset_both();
    for (int round = 0; round < 2; round++) begin
      load_case("single");
      case_start();
      while (!(ls_next > 1 + ls_last / 2)) @(negedge pix_clk);
      writer_halt();
      if (round == 0)
        both_resets(4, 4);
      else
        both_resets(random_range(5, 50), random_range(5, 30));
      $display("%t: both resets, round %0d", $realtime, round);
      expect_reset_values(" after both resets");
      run_case("single");
      run_case("minimum");
    end
  endtask

  task automatic test_review();
    string names [5] = '{"neck", "recycle", "dented", "framing", "minimum"};
    foreach (names[index])
      run_case(names[index]);
  endtask

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  task automatic register_fields();
    logic [31:0] value;
    logic [31:0] random_value;
    logic [31:0] lanes;
    int          id;
    int          read_id;

    // reset values
    expect_reset_values(" after power-up");

    // every field, and a read in the cycle after the write
    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++) begin
      logic [31:0] patterns [3];
      patterns = '{32'hFFFF_FFFF, 32'h0, random_word()};
      foreach (patterns[pattern]) begin
        @(negedge fab_clk);
        ahb_push(1'b1, 12'(4 * index), patterns[pattern], id);
        ahb_push(1'b0, 12'(4 * index), 32'h0, read_id);
        ahb_wait(read_id);
        if (q_rdata[read_id % QUEUE] !== (patterns[pattern] & field_mask(index)))
          fail($sformatf("%s read 0x%08h in the cycle after a write of 0x%08h",
                         register_name(index), q_rdata[read_id % QUEUE], patterns[pattern]));
      end
    end

    // byte and halfword writes
    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++) begin
      value = random_word() & field_mask(index);
      ahb_write(12'(4 * index), value);
      for (int size = 0; size < 2; size++)
        for (int lane = 0; lane < 4; lane += size + 1) begin
          random_value = random_word();
          lanes = size == 0 ? 32'hFF << (8 * lane) : 32'hFFFF << (8 * lane);
          @(negedge fab_clk);
          ahb_push(1'b1, 12'(4 * index + lane), random_value, id, 3'(size));
          ahb_wait(id);
          value = ((value & ~lanes) | (random_value & lanes)) & field_mask(index);
          ahb_expect(12'(4 * index), value, $sformatf(" after a %0d-byte write at lane %0d", size + 1, lane));
        end
    end

    // read-only registers ignore writes
    for (int index = 0; index < REGISTERS; index++)
      if (index == 0 || index == 8 || index == 9 || index == 10) begin
        ahb_write(12'(4 * index), random_word());
        ahb_expect(12'(4 * index), reset_value(index), " after a write");
      end
    ahb_expect(ADDR_COMMIT, 32'h0);

    // STATUS clears only set bits
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h0, " after a clear of nothing");

    // unmapped addresses and transfers that are not taken
    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++)
      ahb_write(12'(4 * index), reset_value(index));
    begin
      logic [11:0] unmapped [7] = '{12'h030, 12'h03C, 12'h040, 12'h100, 12'h408, 12'h80C, 12'hFFC};
      foreach (unmapped[index]) begin
        ahb_write(unmapped[index], random_word());
        ahb_expect(unmapped[index], 32'h0, " (unmapped)");
      end
    end
    @(negedge fab_clk);
    ahb_push(1'b1, ADDR_PLANE_A, 32'h1234, id, 3'd2, 1'b1, IDLE);
    ahb_push(1'b1, ADDR_PLANE_B, 32'h5678, id, 3'd2, 1'b0, NONSEQ);
    ahb_wait(id);
    expect_reset_values(" after unmapped writes and idle transfers");
    $display("%t: register fields, byte lanes, unmapped addresses and idle transfers passed", $realtime);
  endtask

  // Commit order, seen through the frames of the minimum case. The wrong set
  // differs in the frame size, which always changes the output.
  task automatic register_commit_order();
    logic [31:0] right [0:7];
    logic [31:0] wrong [0:7];
    logic [31:0] width;
    int          id;

    load_case("minimum");
    keep_first_frame();
    for (int index = 0; index < 8; index++) begin
      right[index] = shadow[0][index];
      wrong[index] = shadow[0][index];
    end
    width = right[2][10:0] & 32'h7F8;
    wrong[2][10:0] = width >= 32'd1024 || width < 32'd16 ? 11'd512 : 11'(width + 8);
    wrong[6] = right[6] ^ 32'h100;

    hs_enable = 1'b0;
    write_register_set(wrong);

    for (int round = 0; round < 2; round++) begin
      pix_reset(4);

      // last write in the cycle before COMMIT, or two commits back to back
      if (round == 0) begin
        @(negedge fab_clk);
        for (int index = WORKING_LAST; index >= WORKING_FIRST; index--)
          ahb_push(1'b1, 12'(4 * index), right[index], id);
        ahb_push(1'b1, ADDR_COMMIT, 32'h1, id);
        ahb_wait(id);
      end else begin
        for (int index = WORKING_FIRST; index <= WORKING_LAST; index++)
          ahb_write(12'(4 * index), right[index]);
        @(negedge fab_clk);
        ahb_push(1'b1, ADDR_COMMIT, 32'h1, id);
        ahb_push(1'b1, ADDR_COMMIT, 32'h1, id);
        ahb_wait(id);
      end

      // neither uncommitted writes nor a write of 0 to COMMIT apply
      write_register_set(wrong, 1'b0);
      @(negedge fab_clk);
      ahb_push(1'b1, ADDR_COMMIT, 32'hFFFF_FFFE, id, 3'd2, 1'b1, NONSEQ, 3);
      ahb_wait(id);

      ahb_write(ADDR_STATUS, 32'h7);
      status_expected  = '0;
      stream_restart();
      regs_ready_frame = 0;
      regs_ready_epoch = fab_epoch;
      hs_enable        = 1'b1;

      // a commit after the first beat is taken waits for the next frame
      while (!(hs_starts_accepted > 0)) @(negedge pix_clk);
      write_register_set(wrong);
      case_wait();
      hs_enable = 1'b0;
      check_frame_status(" after the commit order frame");
    end
    $display("%t: commit order passed on case minimum", $realtime);
  endtask

  // A beat with the wrong tlast raises the framing flag and is otherwise
  // used as counted, so only the frame-end record changes.
  task automatic register_status_clear();
    int beat;
    int id;
    load_case("minimum");
    keep_first_frame();
    beat = hs_last > 1 ? 2 : 1;
    hs_mem[beat][128] = !hs_mem[beat][128];
    ds_mem[ds_last][43] = 1'b1;
    case_start();
    case_wait();
    writer_halt();
    hs_enable = 1'b0;
    if (status_expected[0] !== 1'b1)
      fail("framing flag not expected after a wrong tlast");
    check_frame_status(" after a framing error");
    ahb_write(ADDR_STATUS, 32'h0);
    ahb_expect(ADDR_STATUS, {29'h0, status_expected}, " after a write of 0");
    @(negedge fab_clk);
    ahb_push(1'b1, ADDR_STATUS, 32'h0, id, 3'd2, 1'b1, NONSEQ, 3);
    ahb_push_expect(ADDR_STATUS, {29'h0, status_expected}, " after a write of 0 behind HREADY low", id);
    ahb_wait(id);
    ahb_write(ADDR_STATUS, ~{29'h0, status_expected});
    ahb_expect(ADDR_STATUS, {29'h0, status_expected}, " after a clear of the other bits");
    clear_status_bits();
    $display("%t: STATUS set by a framing error and cleared by writing 1", $realtime);
  endtask

  // byte and halfword reads and writes
  task automatic register_narrow_reads();
    logic [31:0] values [0:REGISTERS];
    logic [31:0] lanes;
    logic [31:0] data;
    logic [11:0] address;
    int          id;

    for (int index = 0; index <= REGISTERS; index++)
      values[index] = index == 0 ? ID_VALUE : 32'h0;
    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++) begin
      values[index] = random_word() & field_mask(index);
      ahb_write(12'(4 * index), values[index]);
    end

    @(negedge fab_clk);
    for (int index = 0; index <= REGISTERS; index++)
      for (int size = 0; size < 2; size++)
        for (int lane = 0; lane < 4; lane += size + 1)
          ahb_push_expect(12'(4 * index + lane), values[index], " (narrow)", id, 3'(size),
                          random_percent(30) ? random_range(1, 3) : 0);
    ahb_wait(id);

    // narrow writes over all ones and all zeros, read back in the next cycle
    // in their own lanes and then as a word
    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++)
      for (int background = 0; background < 2; background++)
        for (int size = 0; size < 2; size++)
          for (int lane = 0; lane < 4; lane += size + 1) begin
            address = 12'(4 * index + lane);
            data    = random_word();
            lanes   = size == 0 ? 32'hFF << (8 * lane) : 32'hFFFF << (8 * lane);
            values[index] = background == 0 ? 32'h0 : field_mask(index);
            ahb_write(12'(4 * index), values[index]);
            values[index] = ((values[index] & ~lanes) | (data & lanes)) & field_mask(index);
            @(negedge fab_clk);
            ahb_push(1'b1, address, data, id, 3'(size));
            ahb_push_expect(address, values[index], " in the cycle after a narrow write", id, 3'(size));
            ahb_push_expect(12'(4 * index), values[index], " after a narrow write", id);
            ahb_wait(id);
          end

    for (int index = WORKING_FIRST; index <= WORKING_LAST; index++)
      ahb_write(12'(4 * index), reset_value(index));
    $display("%t: byte and halfword reads passed", $realtime);
  endtask

  // Random transfers of every size, about half of them behind HREADY held
  // low for 1 to 4 cycles by another slave, against a copy of the registers.
  task automatic register_ready_low();
    logic [31:0] values [0:REGISTERS];
    logic [31:0] lanes;
    logic [31:0] data;
    logic [11:0] address;
    int          index;
    int          size;
    int          lane;
    int          waits;
    int          held = 0;
    int          id;

    for (int number = 0; number <= REGISTERS; number++)
      values[number] = number == 0 ? ID_VALUE : reset_value(number);

    @(negedge fab_clk);
    for (int transfer = 0; transfer < 240; transfer++) begin
      index   = random_range(0, REGISTERS);
      size    = random_range(0, 2);
      lane    = size == 0 ? random_range(0, 3) : size == 1 ? 2 * random_range(0, 1) : 0;
      address = index == REGISTERS ? 12'h0F0 + 12'(lane) : 12'(4 * index + lane);
      waits   = random_percent(50) ? random_range(1, 4) : 0;
      held   += waits > 0;
      if (index != 1 && index != 11 && random_percent(50)) begin
        data  = random_word();
        lanes = size == 0 ? 32'hFF << (8 * lane) : size == 1 ? 32'hFFFF << (8 * lane) : 32'hFFFF_FFFF;
        if (index >= WORKING_FIRST && index <= WORKING_LAST)
          values[index] = ((values[index] & ~lanes) | (data & lanes)) & field_mask(index);
        ahb_push(1'b1, address, data, id, 3'(size), 1'b1, NONSEQ, waits);
      end else begin
        ahb_push_expect(address, values[index], " behind HREADY low", id, 3'(size), waits);
      end
      if (random_percent(10))
        ahb_push(1'b0, address, 32'h0, id, 3'd2, 1'b1, IDLE, waits);
      if (transfer % 16 == 15)
        ahb_wait(id);
    end
    ahb_wait(id);

    for (int number = WORKING_FIRST; number <= WORKING_LAST; number++)
      ahb_write(12'(4 * number), reset_value(number));
    expect_reset_values(" after the transfers behind HREADY low");
    $display("%t: 240 transfers passed, %0d of them behind HREADY low", $realtime, held);
  endtask

  // Frames 0 and 1 of the minimum case, with a framing error in frame 1
  task automatic status_meeting_load();
    int second;
    load_case("minimum");
    keep_frames(2);
    second = 0;
    for (int index = 2; index <= hs_last && second == 0; index++)
      if (hs_mem[index][129])
        second = index;
    hs_mem[second + 1][128] = !hs_mem[second + 1][128];
    ds_mem[ds_last][43] = 1'b1;
  endtask

  // A status copy and a clearing write in the same fab_clk cycle leave the
  // bit set. A clearing write is swept over the copy of frame 1, between a
  // read of FRAME_COUNT before it and one after it. A read of STATUS in the
  // write's data phase returns the value after that cycle, so it reads 1
  // only when the copy falls in that very cycle.
  task automatic register_status_meeting();
    int          poll_id   [0:4095];
    real         poll_time [0:4095];
    int          polls;
    int          checked;
    int          id;
    int          ids [0:3];
    real         copy_offset;
    real         delay;
    int          offset;
    int          trials;
    int          meetings = 0;
    logic [31:0] count_before;
    logic [31:0] meeting;
    logic [31:0] count_after;
    logic [31:0] status;

    // the copy's edge, from reads of FRAME_COUNT in every cycle
    status_meeting_load();
    case_start();
    while (!(hs_starts_presented > 1)) @(negedge pix_clk);
    polls       = 0;
    checked     = 0;
    copy_offset = -1.0;
    while (copy_offset < 0.0) begin
      @(negedge fab_clk);
      if (polls == 4096)
        fail("FRAME_COUNT did not reach 2 in frame 1 of the minimum case");
      ahb_push(1'b0, ADDR_FRAME_COUNT, 32'h0, poll_id[polls]);
      poll_time[polls] = $realtime;
      polls++;
      while (checked < polls && q_done > poll_id[checked]) begin
        if (q_rdata[poll_id[checked] % QUEUE] === 32'd2 && copy_offset < 0.0)
          copy_offset = poll_time[checked] + 1.5 * FAB_PERIOD - hs_present_time[1];
        checked++;
      end
    end
    ahb_wait(poll_id[polls - 1]);
    case_finish();

    for (trials = 0; trials < 28 && !(trials >= 14 && meetings > 0); trials++) begin
      offset = trials % 7 - 3;
      status_meeting_load();
      case_start();
      while (!(hs_starts_presented > 1)) @(negedge pix_clk);

      // the write's data phase ends about offset cycles after the copy's edge
      delay = hs_present_time[1] + copy_offset + (real'(offset) - 4.5) * FAB_PERIOD - $realtime;
      if (delay > 0.0)
        #(delay);
      @(negedge fab_clk);
      ahb_push(1'b0, ADDR_FRAME_COUNT, 32'h0, ids[0]);
      ahb_push(1'b1, ADDR_STATUS, 32'h1, ids[1]);
      ahb_push(1'b0, ADDR_STATUS, 32'h0, ids[2]);
      ahb_push(1'b0, ADDR_FRAME_COUNT, 32'h0, ids[3]);
      ahb_wait(ids[3]);
      count_before = q_rdata[ids[0] % QUEUE];
      meeting = q_rdata[ids[2] % QUEUE];
      count_after  = q_rdata[ids[3] % QUEUE];

      case_wait();
      writer_halt();
      hs_enable = 1'b0;
      ahb_read(ADDR_STATUS, status);
      ahb_expect(ADDR_FRAME_COUNT, {16'h0, count_expected}, " after the clearing write");

      if (count_before === 32'd2 && status[0] !== 1'b0)
        fail($sformatf("a clearing write after the status copy left STATUS 0x%08h", status));
      if (count_after !== 32'd2 && status[0] !== 1'b1)
        fail($sformatf("a status copy after the clearing write left STATUS 0x%08h", status));
      if (meeting[0] === 1'b1 && (count_before === 32'd2 || count_after !== 32'd2 || status[0] !== 1'b1))
        fail($sformatf("STATUS read 1 in the write's data phase, but FRAME_COUNT %0d and %0d around it and STATUS 0x%08h after",
                       count_before, count_after, status));
      if (meeting[0] === 1'b1)
        meetings++;
      $display("%t: clearing write %0d cycles from the status copy: FRAME_COUNT %0d then %0d, STATUS %b in the data phase, %b after",
               $realtime, offset, count_before, count_after, meeting[2:0], status[2:0]);

      ahb_write(ADDR_STATUS, 32'h7);
      status_expected = '0;
    end
    $display("%t: clearing write swept over the status copy: %0d trials, %0d in the copy's cycle",
             $realtime, trials, meetings);
    if (meetings == 0)
      fail("no trial placed the clearing write in the cycle of the status copy");
  endtask

  task automatic test_registers();
    register_fields();
    register_narrow_reads();
    register_ready_low();
    register_commit_order();
    register_status_clear();
    register_status_meeting();
    run_case("minimum");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int unsigned seed;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("run %s, seed %0d, pix_clk %0.3f ns, fab_clk %0.3f ns",
             test_name, seed, pix_period, FAB_PERIOD);

    power_up();

    case (test_name)
      "workload":  test_frame_pair("workload", "frame_cycles");
      "worst":     test_frame_pair("worst", "frame_cycles_worst");
      "single":    run_case("single");
      "b2b":       run_case("b2b");
      "stalls":    test_stalls();
      "reset_pix": test_reset_pix();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "regions": begin
        run_case("regions");
        run_case("overflow");
      end
      "rowend": begin
        run_case("rowend");
        run_case("tangle");
        run_case("lanes");
        run_case("freecount");
        run_case("spares");
        test_turnover();
      end
      "review":    test_review();
      "registers": test_registers();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    if (pt_checked < 100)
      fail($sformatf("only %0d pass-through words checked", pt_checked));
    $display("%t: %0d pass-through words checked, %0d pixel resets", $realtime, pt_checked, pix_reset_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
