// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : unknown control outputs after each reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int  ENTRIES      = 4096;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  FRAME_LIMIT  = 40000;
  localparam int  RESET_CYCLES = 10;
  localparam real PIX_PERIOD   = 6.45;
  localparam real FAB_PERIOD   = 10.0;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    #0.5;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  // offset so that no fab_clk edge meets a pix_clk edge
  initial begin
    #2.113;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // -------------------------------------------------------------------------
  // Block
  // -------------------------------------------------------------------------

  // Both resets are low from time 0, as at power-up, so that the design's
  // own assertions are disabled before the first clock edge.
  logic         pix_rst_n  = 1'b0;
  logic         fab_rst_n  = 1'b0;

  logic [127:0] hs_tdata   = '0;
  logic         hs_tvalid  = 1'b0;
  logic         hs_tlast   = 1'b0;
  logic         hs_tuser   = 1'b0;
  wire          hs_tready;

  wire  [63:0]  ls_tdata;
  wire          ls_tvalid, ls_tlast, ls_tuser;
  wire  [63:0]  ds_tdata;
  wire          ds_tvalid, ds_tlast;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout, ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  wire  [255:0] pt_out_data;
  wire  [31:0]  pt_out_be;
  wire          pt_out_valid;
  wire  [7:0]   scan_out;

  dingle_tps dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hs_tdata      (hs_tdata),
    .hs_tvalid     (hs_tvalid),
    .hs_tready     (hs_tready),
    .hs_tlast      (hs_tlast),
    .hs_tuser      (hs_tuser),
    .ls_tdata      (ls_tdata),
    .ls_tvalid     (ls_tvalid),
    .ls_tready     (1'b1),
    .ls_tlast      (ls_tlast),
    .ls_tuser      (ls_tuser),
    .ds_tdata      (ds_tdata),
    .ds_tvalid     (ds_tvalid),
    .ds_tready     (1'b1),
    .ds_tlast      (ds_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Watched outputs
  // -------------------------------------------------------------------------

  localparam int OUTPUTS = 8;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "hs_tready", "ls_tvalid", "ds_tvalid", "ls_tlast", "ls_tuser", "ds_tlast",
    "ahb_hreadyout", "ahb_hresp"
  };
  localparam bit OUTPUT_ON_FAB [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 1, 1};

  wire [OUTPUTS-1:0] watched = {ahb_hresp, ahb_hreadyout, ds_tlast, ls_tuser, ls_tlast,
                                ds_tvalid, ls_tvalid, hs_tready};

  // Outputs are sampled at every edge of both clocks, from the end of their
  // domain's reset until that domain's next reset is asserted. The other
  // domain's outputs stay watched through a reset of one domain.
  bit          pix_live = 1'b0;
  bit          fab_live = 1'b0;
  bit          selected  [OUTPUTS];
  int          samples   [OUTPUTS];
  int          unknowns  [OUTPUTS];
  realtime     first_bad [OUTPUTS];
  realtime     last_bad  [OUTPUTS];

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!(OUTPUT_ON_FAB[i] ? fab_live : pix_live)) continue;
      samples[i]++;
      if ($isunknown(watched[i])) begin
        if (unknowns[i] == 0) first_bad[i] = $realtime;
        last_bad[i] = $realtime;
        unknowns[i]++;
      end
    end
  endtask

  always @(pix_clk or fab_clk) sample();

  task automatic clear_counts();
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]  = 0;
      unknowns[i] = 0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic reset(bit pixel, bit fabric);
    @(negedge pix_clk);
    if (pixel) begin
      pix_live  = 1'b0;
      pix_rst_n = 1'b0;
    end
    if (fabric) begin
      fab_live  = 1'b0;
      fab_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge fab_clk);
    repeat (RESET_CYCLES) @(posedge pix_clk);

    // fab_rst_n is released just after a fab_clk edge, as the fabric does,
    // and pix_rst_n away from both clocks' edges.
    fork
      if (fabric) begin
        @(posedge fab_clk);
        #0.2 fab_rst_n = 1'b1;
        @(posedge fab_clk);
        #0.1 fab_live = 1'b1;
      end
      if (pixel) begin
        @(negedge pix_clk);
        #1.0 pix_rst_n = 1'b1;
        repeat (2) @(posedge pix_clk);
        #0.1 pix_live = 1'b1;
      end
    join
  endtask

  // -------------------------------------------------------------------------
  // Traffic
  // -------------------------------------------------------------------------

  logic [131:0] hs_mem   [ENTRIES];
  logic [51:0]  regs_mem [ENTRIES];
  logic [67:0]  ls_mem   [ENTRIES];
  int           ls_beats;
  int           ds_beats;
  int           frame_ends;

  always @(posedge pix_clk) begin
    if (ls_tvalid === 1'b1) ls_beats++;
    if (ds_tvalid === 1'b1) ds_beats++;
    if (ds_tvalid === 1'b1 && ds_tlast === 1'b1) frame_ends++;
  end

  task automatic load_case(string folder);
    $readmemh({folder, "/hs.hex"}, hs_mem);
    $readmemh({folder, "/regs.hex"}, regs_mem);
    $readmemh({folder, "/ls.hex"}, ls_mem);
    if ($isunknown(hs_mem[0]) || $isunknown(regs_mem[0]) || $isunknown(ls_mem[0]))
      $fatal(1, "XCHECK cannot read the case in %s", folder);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_haddr  = address;
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge fab_clk);
    ahb_hwdata = '0;
  endtask

  task automatic send_frame();
    int beats = int'(hs_mem[0]);
    for (int entry = 1; entry <= int'(regs_mem[0]); entry++)
      if (regs_mem[entry][51:44] == 8'd0)
        ahb_write(regs_mem[entry][43:32], regs_mem[entry][31:0]);
    ahb_write(12'h004, 32'd1);

    for (int beat = 1; beat <= beats; beat++) begin
      @(negedge pix_clk);
      {hs_tuser, hs_tlast, hs_tdata} = hs_mem[beat][129:0];
      hs_tvalid = 1'b1;
      do @(posedge pix_clk); while (hs_tready !== 1'b1);
    end
    @(negedge pix_clk);
    hs_tvalid = 1'b0;
    {hs_tuser, hs_tlast, hs_tdata} = '0;
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------

  int failures;

  task automatic run_case(string name, bit pixel, bit fabric);
    int ends_before;
    int ls_before;
    int waited = 0;

    clear_counts();
    reset(pixel, fabric);
    repeat (IDLE_CYCLES) @(posedge pix_clk);

    ends_before = frame_ends;
    ls_before   = ls_beats;
    send_frame();
    while (frame_ends == ends_before && waited < FRAME_LIMIT) begin
      @(posedge pix_clk);
      waited++;
    end
    repeat (20) @(posedge pix_clk);

    $display("XCHECK case %s traffic ls %0d of %0d beats frame_end %0d",
             name, ls_beats - ls_before, int'(ls_mem[0]), frame_ends - ends_before);
    if (frame_ends - ends_before != 1 || ls_beats - ls_before != int'(ls_mem[0]))
      failures++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!selected[i]) continue;
      if (unknowns[i] == 0)
        $display("XCHECK case %s output %s samples %0d unknown 0", name, OUTPUT_NAMES[i], samples[i]);
      else
        $display("XCHECK case %s output %s samples %0d unknown %0d from %.3f ns to %.3f ns",
                 name, OUTPUT_NAMES[i], samples[i], unknowns[i], first_bad[i], last_bad[i]);
      if (samples[i] == 0 || unknowns[i] != 0) failures++;
    end
  endtask

  string folder  = "tests/cases/single";
  string outputs = "";

  initial begin
    void'($value$plusargs("case=%s", folder));
    load_case(folder);

    // +outputs=a,b limits the report to some of the outputs
    void'($value$plusargs("outputs=%s", outputs));
    for (int i = 0; i < OUTPUTS; i++)
      selected[i] = (outputs == "") || has_word(outputs, OUTPUT_NAMES[i]);

    // Every flop starts unknown, so the first case is the power-up reset.
    run_case("both", 1'b1, 1'b1);
    run_case("pix", 1'b1, 1'b0);
    run_case("fab", 1'b0, 1'b1);
    run_case("both_again", 1'b1, 1'b1);

    $display("XCHECK end %.0f ns", $realtime);
    if (failures == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL %0d", failures);
    $finish;
  end

  function automatic bit has_word(string list, string word);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == word) return 1'b1;
        start = i + 1;
      end
    return 1'b0;
  endfunction

endmodule
