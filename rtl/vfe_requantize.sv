// =============================================================================
// vfe_requantize.sv
// Rounding shift with ReLU or logit saturation
// =============================================================================

module vfe_requantize #(
  parameter bit LOGIT = 1'b0,
  parameter int WIDTH = LOGIT ? 16 : 7
) (
  input  logic [31:0]      accumulator,
  input  logic [4:0]       shift,
  output logic [WIDTH-1:0] result
);

  logic [32:0] extended;
  logic [32:0] shifted;
  logic [31:0] quotient;
  logic [31:0] below_mask;
  logic [31:0] sticky_mask;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        above;
  logic        below;

  // One extra bit below the point carries the guard through the shifter
  assign extended = {accumulator, 1'b0};
  assign shifted  = 33'($signed(extended) >>> shift);
  assign quotient = shifted[32:1];
  assign guard    = shifted[0];

  assign below_mask  = ~(32'hffff_ffff << shift);
  assign sticky_mask = below_mask >> 1;
  assign sticky      = |(accumulator & sticky_mask);

  // Round half to even
  assign round_up = guard & (sticky | quotient[0]);

  // Saturation, decided on the quotient so that only the kept bits take the
  // round-up increment. The quotient plus round_up never leaves 32 bits.
  if (LOGIT) begin : g_logit
    assign above = (~quotient[31] & (|quotient[30:15]))
                 | ((quotient[31:15] == 17'd0) & (&quotient[14:0]) & round_up);
    assign below = (quotient[31] & ~(&quotient[30:15]))
                 & ~((&quotient[31:16]) & ~quotient[15] & (&quotient[14:0]) & round_up);

    always_comb begin
      if (above) begin
        result = WIDTH'(16'h7fff);
      end else if (below) begin
        result = WIDTH'(16'h8000);
      end else begin
        result = quotient[WIDTH-1:0] + WIDTH'(round_up);
      end
    end
  end else begin : g_feature
    assign above = (~quotient[31] & (|quotient[30:7]))
                 | ((quotient[31:7] == 25'd0) & (&quotient[6:0]) & round_up);
    assign below = quotient[31] & ~((&quotient) & round_up);

    always_comb begin
      if (above) begin
        result = WIDTH'(7'd127);
      end else if (below) begin
        result = '0;
      end else begin
        result = quotient[WIDTH-1:0] + WIDTH'(round_up);
      end
    end
  end

endmodule
