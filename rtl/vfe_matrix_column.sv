// =============================================================================
// vfe_matrix_column.sv
// One matrix column: products, bias sum, requantization
// =============================================================================

module vfe_matrix_column #(
  parameter bit LOGIT = 1'b0,
  parameter int WIDTH = LOGIT ? 16 : 7
) (
  input  logic            clock,
  input  logic [7:0][7:0] features,
  input  logic [7:0][7:0] weights,
  input  logic [31:0]     bias,
  input  logic [4:0]      shift,
  output logic [WIDTH-1:0] result
);

  logic [7:0][15:0] products_q;
  logic [31:0]      sum_q;
  logic [31:0]      sum;
  logic [WIDTH-1:0] requantized;

  // Products
  always_ff @(posedge clock) begin
    for (int index = 0; index < 8; index++) begin
      products_q[index] <= 16'($signed(features[index]) * $signed(weights[index]));
    end
  end

  // Sum with bias, wrapping in 32 bits
  always_comb begin
    sum = bias;
    for (int index = 0; index < 8; index++) begin
      sum = sum + 32'($signed(products_q[index]));
    end
  end

  always_ff @(posedge clock) begin
    sum_q <= sum;
  end

  // Requantization
  vfe_requantize #(
    .LOGIT (LOGIT),
    .WIDTH (WIDTH)
  ) u_requantize (
    .accumulator (sum_q),
    .shift       (shift),
    .result      (requantized)
  );

  always_ff @(posedge clock) begin
    result <= requantized;
  end

endmodule
