// ---------------------------------------------------------------------------
// tb_tps_stream_out.sv : output buffer under random backpressure
// ---------------------------------------------------------------------------

module stream_out_bench #(
  parameter int WIDTH  = 66,
  parameter int DEPTH  = 2,
  parameter int CYCLES = 40000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             rst_n;
  logic             in_valid;
  logic             in_ready;
  logic [WIDTH-1:0] in_data;
  logic             out_valid;
  logic             out_ready;
  logic [WIDTH-1:0] out_data;

  tps_stream_out #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  logic [WIDTH-1:0] expected [$];
  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  int               cycle;
  int               phase_cycle;
  int               in_percent;
  int               out_percent;
  int               moved;
  int               fill_seen;
  int               reset_count;
  int               throughput_moved;
  logic             last_in_take;
  logic             last_in_stall;
  logic             last_out_take;
  logic [WIDTH-1:0] last_in_data;
  logic [WIDTH-1:0] last_out_data;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word = (word << 32) | WIDTH'($urandom);
    end
    return word;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0d/%0d] cycle %0d: %s", WIDTH, DEPTH, cycle, message);
    end
  endtask

  // Signals are sampled and driven just after each clock edge. A transfer is
  // counted from the values that were in place before the edge.
  initial begin
    errors = 0;
    done = 0;
    moved = 0;
    fill_seen = 0;
    reset_count = 0;
    throughput_moved = 0;
    held_valid = 0;
    held_data = '0;
    last_in_take = 0;
    last_out_take = 0;
    last_in_data = '0;
    last_out_data = '0;
    last_in_stall = 0;
    rst_n = 0;
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
    in_percent = 100;
    out_percent = 100;
    repeat (3) @(posedge clk);
    #1 rst_n = 1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;

      // transfers at this edge
      if (last_out_take) begin
        if (expected.size() == 0) fail("word out of an empty buffer");
        else begin
          if (last_out_data !== expected[0]) fail($sformatf("got %h, expected %h", last_out_data, expected[0]));
          void'(expected.pop_front());
        end
        moved++;
        if (cycle >= 10 && cycle < 210) throughput_moved++;
      end
      if (last_in_take) begin
        expected.push_back(last_in_data);
      end

      // held output must not change
      if (held_valid) begin
        if (!out_valid) fail("out_valid dropped before the transfer");
        else if (out_data !== held_data) fail("out_data changed before the transfer");
      end

      // occupancy against in_ready
      if (expected.size() > DEPTH) fail("more words held than DEPTH");
      if (expected.size() == DEPTH && !in_ready) fill_seen++;
      if (expected.size() < DEPTH && !in_ready) fail("in_ready low with room left");
      if (expected.size() == DEPTH && in_ready) fail("in_ready high when full");
      if ((expected.size() != 0) !== out_valid) fail("out_valid does not match the words held");

      // stimulus phases: full rate, then random mixes
      phase_cycle = cycle % 2000;
      if (cycle < 300) begin
        in_percent = 100;
        out_percent = (cycle < 250) ? 100 : 0;
      end else if (phase_cycle == 0) begin
        in_percent = 10 + ($urandom % 91);
        out_percent = 10 + ($urandom % 91);
      end

      if (!last_in_stall) begin
        in_valid = ($urandom % 100) < in_percent;
        in_data = random_word();
      end
      out_ready = ($urandom % 100) < out_percent;

      last_in_take = in_valid && in_ready;
      last_in_stall = in_valid && !in_ready;
      last_in_data = in_data;
      last_out_take = out_valid && out_ready;
      last_out_data = out_data;
      held_valid = out_valid && !out_ready;
      held_data = out_data;

      // asynchronous reset, mid-cycle
      if (cycle > 1000 && ($urandom % 3000) == 0) begin
        #2;
        rst_n = 0;
        #0.1;
        if (out_valid) fail("out_valid high in reset");
        @(posedge clk);
        #0.1;
        if (out_valid) fail("out_valid high in reset");
        in_valid = 0;
        rst_n = 1;
        expected.delete();
        held_valid = 0;
        last_in_take = 0;
        last_in_stall = 0;
        last_out_take = 0;
        reset_count++;
      end
    end

    if (throughput_moved != 200) fail($sformatf("%0d words in 200 cycles at full rate", throughput_moved));
    if (fill_seen == 0) fail("buffer never seen full");
    if (moved < CYCLES / 5) fail($sformatf("only %0d words moved", moved));
    $display("[%0d/%0d] %0d words moved, %0d resets, full %0d times", WIDTH, DEPTH, moved, reset_count, fill_seen);
    done = 1;
  end

endmodule

module tb_tps_stream_out;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic label_done;
  logic record_done;
  int   label_errors;
  int   record_errors;

  always #3.225 clk = ~clk;

  stream_out_bench #(.WIDTH(66), .DEPTH(2))  u_labels  (.clk(clk), .done(label_done),  .errors(label_errors));
  stream_out_bench #(.WIDTH(65), .DEPTH(16)) u_records (.clk(clk), .done(record_done), .errors(record_errors));

  initial begin
    wait (label_done && record_done);
    if (label_errors == 0 && record_errors == 0) begin
      $display("PASS tb_tps_stream_out");
    end else begin
      $display("FAIL tb_tps_stream_out: %0d errors", label_errors + record_errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
