// =============================================================================
// vfe_reciprocal.sv
// Denominator reciprocal mantissa and shift
// =============================================================================

module vfe_reciprocal #(
  parameter int COPIES = 1
) (
  input  logic                    clock,
  input  logic                    load,
  input  logic                    step,
  input  logic                    finish,
  input  logic [23:0]             denominator,
  output logic [COPIES-1:0][15:0] reciprocal,
  output logic [4:0]              shift
);

  // One radix-4 digit of the long division by the normalized denominator
  function automatic logic [25:0] divide_step(
    input logic [23:0] remainder,
    input logic [23:0] divisor,
    input logic [25:0] divisor_triple
  );
    logic [26:0] scaled;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;

    scaled      = {1'b0, remainder, 2'b00};
    minus_one   = scaled - {3'd0, divisor};
    minus_two   = scaled - {2'd0, divisor, 1'b0};
    minus_three = scaled - {1'b0, divisor_triple};

    if (!minus_three[26]) begin
      divide_step = {2'd3, minus_three[23:0]};
    end else if (!minus_two[26]) begin
      divide_step = {2'd2, minus_two[23:0]};
    end else if (!minus_one[26]) begin
      divide_step = {2'd1, minus_one[23:0]};
    end else begin
      divide_step = {2'd0, scaled[23:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  logic [4:0]  leading;
  logic [4:0]  zeros;
  logic [25:0] triple;
  logic [23:0] negated;

  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (denominator[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign zeros   = 5'd23 - leading;
  assign triple  = {2'd0, denominator} + {1'b0, denominator, 1'b0};
  assign negated = -denominator;

  // ---------------------------------------------------------------------------
  // Division, two digits a cycle
  // ---------------------------------------------------------------------------

  // With n the denominator shifted up to bit 23, R = 2^38 / n lies in
  // 2^14..2^15. The remainder starts at 2^24 - n, which is the negated
  // denominator shifted alike, and seven digits give the bits below 2^14.
  logic [23:0] divisor_q;
  logic [25:0] divisor_triple_q;
  logic [23:0] remainder_q;
  logic [11:0] quotient_q;
  logic        power_q;
  logic [4:0]  shift_q;
  logic [25:0] first_step;
  logic [25:0] second_step;
  logic [23:0] divisor;

  assign divisor     = denominator << zeros;
  assign first_step  = divide_step(remainder_q, divisor_q, divisor_triple_q);
  assign second_step = divide_step(first_step[23:0], divisor_q, divisor_triple_q);

  always_ff @(posedge clock) begin
    if (load) begin
      divisor_q        <= divisor;
      divisor_triple_q <= triple << zeros;
      remainder_q      <= negated << zeros;
      power_q          <= divisor[22:0] == 23'd0;
      shift_q          <= leading;
    end else if (step) begin
      remainder_q <= second_step[23:0];
      quotient_q  <= {quotient_q[7:0], first_step[25:24], second_step[25:24]};
    end
  end

  // Last digit, with one copy of the result for each group of multipliers
  logic [15:0] result;

  assign result = power_q ? 16'h8000 : {2'b01, quotient_q, first_step[25:24]};

  always_ff @(posedge clock) begin
    if (finish) begin
      reciprocal <= {COPIES{result}};
      shift      <= shift_q;
    end
  end

endmodule
