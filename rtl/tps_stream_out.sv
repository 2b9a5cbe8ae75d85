// ---------------------------------------------------------------------------
// tps_stream_out.sv : output stream buffer with registered outputs
// ---------------------------------------------------------------------------

module tps_stream_out #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // stream in
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // stream out
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // DEPTH words in all: the output register and STORE entries behind it.
  localparam int STORE      = DEPTH - 1;
  localparam int INDEX_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(STORE + 1);
  localparam int SLOTS      = 2 ** INDEX_BITS;

  logic [WIDTH-1:0]      store [SLOTS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  logic load;
  logic take;
  logic bypass;
  logic push;
  logic pop;

  // handshakes
  assign load   = !out_valid || out_ready;
  assign take   = in_valid && in_ready;
  assign bypass = take && load && (count == '0);
  assign push   = take && !bypass;
  assign pop    = load && (count != '0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      in_ready    <= 1'b1;
      out_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      count    <= count_next;
      in_ready <= (count_next != COUNT_BITS'(STORE));
      if (load) begin
        out_valid <= pop || take;
      end
    end
  end

  // storage, one gated clock an entry
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic             write_clk;
    logic [WIDTH-1:0] data;

    tps_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX_BITS'(entry))),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= in_data;
    end

    assign store[entry] = data;
  end

  // The read index never reaches the slots above STORE. They read as zero so
  // that the read multiplexer is fully defined.
  for (genvar entry = STORE; entry < SLOTS; entry++) begin : g_unused
    assign store[entry] = '0;
  end

  // Reset the output register so that the sideband (tlast, tuser) is known
  // from reset on, although tvalid is low until the first word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (pop) begin
      out_data <= store[read_index];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

endmodule
