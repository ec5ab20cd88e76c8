// =============================================================================
// vfe_sync.sv
// Two-flop level synchronizer
// =============================================================================

module vfe_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic data,
  output logic synchronized
);

  logic stage_first_q;
  logic stage_second_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_first_q  <= RESET_VALUE;
      stage_second_q <= RESET_VALUE;
    end else begin
      stage_first_q  <= data;
      stage_second_q <= stage_first_q;
    end
  end

  assign synchronized = stage_second_q;

endmodule
