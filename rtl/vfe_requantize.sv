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

  logic [32:0]        extended;
  logic [32:0]        shifted;
  logic [31:0]        below_mask;
  logic [31:0]        sticky_mask;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic signed [32:0] rounded;

  // One extra bit below the point carries the guard through the shifter
  assign extended = {accumulator, 1'b0};
  assign shifted  = 33'($signed(extended) >>> shift);
  assign guard    = shifted[0];

  assign below_mask  = ~(32'hffff_ffff << shift);
  assign sticky_mask = below_mask >> 1;
  assign sticky      = |(accumulator & sticky_mask);

  // Round half to even
  assign round_up = guard & (sticky | shifted[1]);
  assign rounded  = $signed({shifted[32], shifted[32:1]}) + $signed({32'd0, round_up});

  // Saturation
  if (LOGIT) begin : g_logit
    always_comb begin
      if (rounded > 33'sd32767) begin
        result = WIDTH'(16'h7fff);
      end else if (rounded < -33'sd32768) begin
        result = WIDTH'(16'h8000);
      end else begin
        result = rounded[WIDTH-1:0];
      end
    end
  end else begin : g_feature
    always_comb begin
      if (rounded > 33'sd127) begin
        result = WIDTH'(7'd127);
      end else if (rounded < 33'sd0) begin
        result = '0;
      end else begin
        result = rounded[WIDTH-1:0];
      end
    end
  end

endmodule
