// ---------------------------------------------------------------------------
// tb_tps_ahb_regs.sv : register file against a reference model
// ---------------------------------------------------------------------------

module tb_tps_ahb_regs;

  timeunit 1ns;
  timeprecision 1ps;

  import tps_pkg::*;

  localparam int CYCLES = 200000;

  // register numbers
  localparam int ID          = 0;
  localparam int COMMIT      = 1;
  localparam int FRAME_SIZE  = 2;
  localparam int THRESHOLD   = 6;
  localparam int DEPTH       = 7;
  localparam int FRAME_COUNT = 10;
  localparam int STATUS      = 11;

  // readable bits of each register
  localparam logic [31:0] FIELDS [12] = '{
    32'h5450_5301, 32'h0000_0000, 32'h07FF_07FF, 32'h0000_FFFF,
    32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_0FFF, 32'h0000_003F,
    32'h0000_0000, 32'h0000_0000, 32'h0000_FFFF, 32'h0000_0007
  };
  localparam logic [31:0] RESETS [12] = '{
    32'h5450_5301, 32'h0000_0000, 32'h0300_0400, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0040, 32'h0000_0008,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  logic        clk = 0;
  logic        rst_n;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  frame_cfg_t  committed;
  logic        status_valid;
  logic [15:0] status_frame_count;
  logic [2:0]  status_flags;

  always #5 clk = ~clk;

  tps_ahb_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .committed          (committed),
    .status_valid       (status_valid),
    .status_frame_count (status_frame_count),
    .status_flags       (status_flags)
  );

  // -------------------------------------------------------------------------
  // One bus cycle of stimulus
  // -------------------------------------------------------------------------

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        ready;
    logic        copy;
    logic [15:0] count;
    logic [2:0]  flags;
  } cycle_t;

  cycle_t plan [$];

  function automatic cycle_t idle_cycle();
    cycle_t item;
    item.sel   = 0;
    item.trans = 2'b00;
    item.write = 0;
    item.size  = 3'd2;
    item.addr  = 12'h0;
    item.wdata = $urandom;
    item.ready = 1;
    item.copy  = 0;
    item.count = 0;
    item.flags = 0;
    return item;
  endfunction

  function automatic cycle_t access_cycle(input logic write, input int index, input logic [31:0] data, input int size = 2, input int offset = 0);
    cycle_t item;
    item = idle_cycle();
    item.sel   = 1;
    item.trans = 2'b10;
    item.write = write;
    item.size  = 3'(size);
    item.addr  = 12'(4 * index + offset);
    item.wdata = data;
    return item;
  endfunction

  function automatic logic accepted(input cycle_t item);
    return item.sel && item.ready && item.trans[1];
  endfunction

  function automatic logic [3:0] lanes_of(input cycle_t item);
    case (item.size)
      3'd0:    return 4'b0001 << item.addr[1:0];
      3'd1:    return item.addr[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic int index_of(input logic [11:0] addr);
    if (addr[11:6] != 0 || addr[5:2] > 11) return -1;
    return int'(addr[5:2]);
  endfunction

  // -------------------------------------------------------------------------
  // Reference model
  // -------------------------------------------------------------------------

  logic [31:0] model [12];
  frame_cfg_t  model_committed;
  logic        pending_valid;
  cycle_t      pending;
  logic        read_valid;
  logic [31:0] read_expected;
  int          read_index;

  function automatic frame_cfg_t limit(input logic [31:0] frame_size, input logic [31:0] a, input logic [31:0] b,
                                       input logic [31:0] c, input logic [31:0] threshold, input logic [31:0] depth);
    frame_cfg_t cfg;
    int words;
    int rows;
    words = int'(frame_size[10:3]);
    rows = int'(frame_size[26:16]);
    cfg.width_words = 8'((words < 2) ? 2 : (words > 128) ? 128 : words);
    cfg.height = 10'((rows < 1) ? 1 : (rows > 1023) ? 1023 : rows);
    cfg.plane_a = a[15:0];
    cfg.plane_b = b[15:0];
    cfg.plane_c = c[15:0];
    cfg.threshold = threshold[11:0];
    cfg.depth = depth[5:0];
    return cfg;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 12; i++) model[i] = RESETS[i];
    model_committed = limit(model[2], model[3], model[4], model[5], model[6], model[7]);
    pending_valid = 0;
    read_valid = 0;
  endtask

  // -------------------------------------------------------------------------
  // Coverage of the access rules
  // -------------------------------------------------------------------------

  int cover_read_after_write;
  int cover_write_before_commit;
  int cover_write_after_commit;
  int cover_commit_commit;
  int cover_copy_and_clear;
  int cover_first_cycle;
  int cover_reads [12];
  int cover_byte_writes [12];
  int cover_half_writes [12];
  int cover_unmapped_writes;
  int cover_width_low;
  int cover_width_high;
  int cover_height_low;
  int cover_height_high;
  int cover_commits;
  int cover_resets;

  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t: %s", $time, message);
  endtask

  // Edge update: the data phase of the pending write, then the status copy,
  // then the read of the address phase sees both.
  task automatic model_edge(input cycle_t item, input logic [31:0] data, input logic in_reset);
    logic [31:0] mask;
    logic [3:0]  lanes;
    logic [2:0]  clear;
    int          index;
    logic        commit;

    if (in_reset) begin
      model_reset();
      return;
    end

    clear = 0;
    commit = 0;
    if (pending_valid) begin
      lanes = lanes_of(pending);
      index = index_of(pending.addr);
      for (int lane = 0; lane < 4; lane++) mask[8*lane +: 8] = {8{lanes[lane]}};
      if (index >= 2 && index <= 7) begin
        model[index] = ((model[index] & ~mask) | (data & mask)) & FIELDS[index];
      end
      if (index == COMMIT && lanes[0] && data[0]) commit = 1;
      if (index == STATUS && lanes[0]) clear = data[2:0];
      if (index < 0) cover_unmapped_writes++;
      if (index >= 2 && index <= 7 && pending.size == 0) cover_byte_writes[index]++;
      if (index >= 2 && index <= 7 && pending.size == 1) cover_half_writes[index]++;
    end

    if (commit) begin
      model_committed = limit(model[2], model[3], model[4], model[5], model[6], model[7]);
      cover_commits++;
      if (model[2][10:3] < 2) cover_width_low++;
      if (model[2][10:3] > 128) cover_width_high++;
      if (model[2][26:16] == 0) cover_height_low++;
      if (model[2][26:16] > 1023) cover_height_high++;
    end

    if (pending_valid && accepted(item) && item.write) begin
      if (index_of(pending.addr) >= 2 && index_of(pending.addr) <= 7 && index_of(item.addr) == COMMIT) cover_write_before_commit++;
      if (index_of(pending.addr) == COMMIT && index_of(item.addr) == COMMIT) cover_commit_commit++;
      if (index_of(pending.addr) == COMMIT && index_of(item.addr) >= 2 && index_of(item.addr) <= 7) cover_write_after_commit++;
    end

    if ((clear & item.flags) != 0 && item.copy) cover_copy_and_clear++;
    model[STATUS] = (model[STATUS] & ~{29'd0, clear}) | (item.copy ? {29'd0, item.flags} : 32'd0);
    if (item.copy) model[FRAME_COUNT] = {16'd0, item.count};

    read_valid = 0;
    if (accepted(item) && !item.write) begin
      read_valid = 1;
      read_index = index_of(item.addr);
      read_expected = (read_index < 0 || read_index == COMMIT) ? 32'd0 : model[read_index];
      if (read_index >= 0) cover_reads[read_index]++;
      if (pending_valid && index_of(pending.addr) == read_index) cover_read_after_write++;
    end

    pending_valid = accepted(item) && item.write;
    pending = item;
  endtask

  // -------------------------------------------------------------------------
  // Random and directed stimulus
  // -------------------------------------------------------------------------

  function automatic cycle_t random_cycle(input logic last_accepted);
    cycle_t item;
    int choice;
    item = idle_cycle();
    item.sel = ($urandom % 10) != 0;
    choice = $urandom % 100;
    item.trans = (choice < 45) ? 2'b10 : (choice < 70) ? 2'b11 : (choice < 90) ? 2'b00 : 2'b01;
    item.write = 1'($urandom % 2);
    choice = $urandom % 100;
    item.size = (choice < 30) ? 3'd0 : (choice < 55) ? 3'd1 : (choice < 96) ? 3'd2 : 3'(3 + $urandom % 5);
    choice = $urandom % 100;
    if (choice < 85) begin
      item.addr = 12'(4 * ($urandom % 12));
    end else if (choice < 92) begin
      item.addr = 12'(4 * (12 + $urandom % 4));
    end else begin
      item.addr = 12'($urandom) & 12'hFFC;
    end
    if (item.size == 0) item.addr[1:0] = 2'($urandom);
    if (item.size == 1) item.addr[1] = 1'($urandom);
    item.wdata = $urandom;
    if (index_of(item.addr) == FRAME_SIZE && ($urandom % 3) == 0) begin
      item.wdata[10:0] = (($urandom % 2) == 0) ? 11'($urandom % 24) : 11'(1020 + $urandom % 1028);
      item.wdata[26:16] = (($urandom % 2) == 0) ? 11'($urandom % 3) : 11'(1020 + $urandom % 1028);
    end
    if (index_of(item.addr) == COMMIT && ($urandom % 4) != 0) item.wdata[0] = 1;
    // Another slave may stretch only a cycle in which this one has no data phase.
    item.ready = last_accepted ? 1'b1 : (($urandom % 8) != 0);
    item.copy = ($urandom % 16) == 0;
    item.count = 16'($urandom);
    item.flags = 3'($urandom);
    return item;
  endfunction

  task automatic plan_directed();
    cycle_t item;

    // reset values, then full-width writes to every register
    for (int i = 0; i < 16; i++) plan.push_back(access_cycle(0, i, 0));
    for (int i = 0; i < 16; i++) plan.push_back(access_cycle(1, i, 32'hFFFF_FFFF));
    for (int i = 0; i < 16; i++) plan.push_back(access_cycle(0, i, 0));

    // bytes and halfwords of every working register, each read back at once
    for (int i = 2; i <= 7; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        plan.push_back(access_cycle(1, i, $urandom, 0, lane));
        plan.push_back(access_cycle(0, i, 0));
      end
      for (int half = 0; half < 2; half++) begin
        plan.push_back(access_cycle(1, i, $urandom, 1, 2 * half));
        plan.push_back(access_cycle(0, i, 0));
      end
    end

    // a write just before a commit is included, one just after is not
    plan.push_back(access_cycle(1, THRESHOLD, 32'h0000_0123));
    plan.push_back(access_cycle(1, COMMIT, 32'h1));
    plan.push_back(access_cycle(1, DEPTH, 32'h0000_0011));
    plan.push_back(idle_cycle());
    plan.push_back(idle_cycle());

    // two commits back to back, and a commit of bit 0 clear
    plan.push_back(access_cycle(1, FRAME_SIZE, 32'h0001_0008));
    plan.push_back(access_cycle(1, COMMIT, 32'h1));
    plan.push_back(access_cycle(1, COMMIT, 32'h1));
    plan.push_back(access_cycle(1, FRAME_SIZE, 32'h07FF_07FF));
    plan.push_back(access_cycle(1, COMMIT, 32'h2));
    plan.push_back(access_cycle(1, COMMIT, 32'h100, 0, 1));
    plan.push_back(idle_cycle());

    // status set by a copy, cleared by a write, and a copy meeting a clear
    item = idle_cycle();
    item.copy = 1;
    item.count = 16'h1234;
    item.flags = 3'b111;
    plan.push_back(item);
    plan.push_back(access_cycle(0, STATUS, 0));
    plan.push_back(access_cycle(1, STATUS, 32'h0000_0002, 0, 0));
    plan.push_back(access_cycle(0, STATUS, 0));
    plan.push_back(access_cycle(1, STATUS, 32'h0000_0700, 0, 1));
    plan.push_back(access_cycle(0, STATUS, 0));
    plan.push_back(access_cycle(1, STATUS, 32'h0000_0005));
    item = access_cycle(0, STATUS, 0);
    item.copy = 1;
    item.count = 16'hBEEF;
    item.flags = 3'b100;
    plan.push_back(item);
    plan.push_back(access_cycle(0, FRAME_COUNT, 0));
    plan.push_back(access_cycle(1, FRAME_COUNT, 32'hFFFF_FFFF));
    plan.push_back(access_cycle(0, FRAME_COUNT, 0));
    plan.push_back(idle_cycle());
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  cycle_t current;
  cycle_t previous;
  logic   previous_accepted;
  logic   first_after_reset;
  int     reset_cycles;
  int     reset_wait;
  int     reset_delay;

  task automatic drive(input cycle_t item, input logic [31:0] data);
    hsel = item.sel;
    htrans = item.trans;
    hwrite = item.write;
    hsize = item.size;
    haddr = item.addr;
    hready = item.ready;
    hwdata = data;
    status_valid = item.copy;
    status_frame_count = item.count;
    status_flags = item.flags;
  endtask

  task automatic check_outputs();
    checks++;
    if (hreadyout !== 1'b1) fail("HREADYOUT low");
    if (hresp !== 1'b0) fail("HRESP not OKAY");
    if (committed !== model_committed) fail($sformatf("committed %h, expected %h", committed, model_committed));
    if (read_valid && hrdata !== read_expected) begin
      fail($sformatf("read of register %0d gave %h, expected %h", read_index, hrdata, read_expected));
    end
  endtask

  task automatic run_reset();
    // asserted anywhere in the cycle, released just after an edge
    reset_delay = 1 + $urandom % 8;
    repeat (reset_delay) #1;
    rst_n = 0;
    drive(idle_cycle(), $urandom);
    model_reset();
    #0.1;
    if (committed !== model_committed) fail("committed set not reset");
    if (hrdata !== 32'd0) fail("hrdata not reset");
    repeat (4 + $urandom % 3) @(posedge clk);
    #0.1;
    if (committed !== model_committed) fail("committed set not held in reset");
    rst_n = 1;
    cover_resets++;
  endtask

  initial begin
    errors = 0;
    checks = 0;
    rst_n = 0;
    drive(idle_cycle(), 0);
    model_reset();
    previous = idle_cycle();
    previous_accepted = 0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1;
    first_after_reset = 1;
    plan_directed();
    reset_wait = 3000;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // this cycle's address phase, and the data of the last one
      if (first_after_reset) begin
        current = access_cycle(1'($urandom % 2), $urandom % 12, $urandom);
        cover_first_cycle++;
        first_after_reset = 0;
      end else if (plan.size() != 0) begin
        current = plan.pop_front();
      end else begin
        current = random_cycle(previous_accepted);
      end
      drive(current, (previous_accepted && previous.write) ? previous.wdata : $urandom);

      reset_wait--;
      if (reset_wait == 0) begin
        reset_wait = 500 + $urandom % 5000;
        run_reset();
        previous = idle_cycle();
        previous_accepted = 0;
        first_after_reset = 1;
        // The address phase just driven is abandoned with the reset.
        continue;
      end

      @(posedge clk);
      model_edge(current, hwdata, 1'b0);
      #0.1;
      check_outputs();
      previous = current;
      previous_accepted = accepted(current);
    end

    // every rule must have been exercised
    if (cover_read_after_write == 0) fail("no read right after a write");
    if (cover_write_before_commit == 0) fail("no write right before a commit");
    if (cover_write_after_commit == 0) fail("no write right after a commit");
    if (cover_commit_commit == 0) fail("no back-to-back commits");
    if (cover_copy_and_clear == 0) fail("no copy meeting a clear");
    if (cover_first_cycle < 2) fail("no access in the first cycle after reset");
    if (cover_unmapped_writes == 0) fail("no unmapped write");
    if (cover_width_low == 0 || cover_width_high == 0) fail("width limits not reached");
    if (cover_height_low == 0 || cover_height_high == 0) fail("height limits not reached");
    for (int i = 0; i < 12; i++) begin
      if (cover_reads[i] == 0) fail($sformatf("register %0d never read", i));
    end
    for (int i = 2; i <= 7; i++) begin
      if (cover_byte_writes[i] == 0 || cover_half_writes[i] == 0) fail($sformatf("register %0d missed a byte or halfword write", i));
    end

    $display("cycles %0d, commits %0d, resets %0d, read after write %0d, write before commit %0d, back-to-back commits %0d, copy and clear %0d",
             CYCLES, cover_commits, cover_resets, cover_read_after_write, cover_write_before_commit, cover_commit_commit, cover_copy_and_clear);
    if (errors == 0) begin
      $display("PASS tb_tps_ahb_regs: %0d cycles checked", checks);
    end else begin
      $display("FAIL tb_tps_ahb_regs: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
