// ---------------------------------------------------------------------------
// tps_passthru.sv : two register stages of the frame-buffer bus
// ---------------------------------------------------------------------------

module tps_passthru (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_be,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_be,
  output logic         out_valid
);

  logic [255:0] stage_data;
  logic [31:0]  stage_be;
  logic         stage_valid;

  // The stages have no reset, so a fabric reset neither clears nor stops the
  // bus. Every word is copied whatever its valid bit.
  always_ff @(posedge clk) begin
    stage_data  <= in_data;
    stage_be    <= in_be;
    stage_valid <= in_valid;
    out_data    <= stage_data;
    out_be      <= stage_be;
    out_valid   <= stage_valid;
  end

endmodule
