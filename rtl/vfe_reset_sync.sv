// =============================================================================
// vfe_reset_sync.sv
// Core reset synchronizer
// =============================================================================

module vfe_reset_sync (
  input  logic clock,
  input  logic reset_raw_n,
  output logic reset_n,
  output logic reset
);

  // The kit's scan flops have no asynchronous clear, so the raw reset only
  // enters the first stage as data and the output acts as a synchronous reset.
  logic stage_first_q;
  logic stage_second_q;

  always_ff @(posedge clock) begin
    stage_first_q  <= reset_raw_n;
    stage_second_q <= stage_first_q;
  end

  assign reset_n = stage_second_q;
  assign reset   = ~stage_second_q;

endmodule
