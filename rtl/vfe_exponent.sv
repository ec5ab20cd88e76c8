// =============================================================================
// vfe_exponent.sv
// Attention weight from logit and voxel maximum
// =============================================================================

module vfe_exponent #(
  parameter int COLUMNS = 4
) (
  input  logic                     clock,
  input  logic [15:0]              logit,
  input  logic [15:0]              maximum,
  input  logic                     weight_load,
  output logic                     positive,
  output logic [COLUMNS-1:0][15:0] weight_column,
  output logic [15:0]              weight_denominator
);

  // Table E[k] = floor(32768 * exp(-k/4) + 0.5), k = 0..64
  function automatic logic [15:0] exponent_table(input logic [6:0] index);
    case (index)
      7'd0:  exponent_table = 16'd32768;
      7'd1:  exponent_table = 16'd25520;
      7'd2:  exponent_table = 16'd19875;
      7'd3:  exponent_table = 16'd15479;
      7'd4:  exponent_table = 16'd12055;
      7'd5:  exponent_table = 16'd9388;
      7'd6:  exponent_table = 16'd7312;
      7'd7:  exponent_table = 16'd5694;
      7'd8:  exponent_table = 16'd4435;
      7'd9:  exponent_table = 16'd3454;
      7'd10: exponent_table = 16'd2690;
      7'd11: exponent_table = 16'd2095;
      7'd12: exponent_table = 16'd1631;
      7'd13: exponent_table = 16'd1271;
      7'd14: exponent_table = 16'd990;
      7'd15: exponent_table = 16'd771;
      7'd16: exponent_table = 16'd600;
      7'd17: exponent_table = 16'd467;
      7'd18: exponent_table = 16'd364;
      7'd19: exponent_table = 16'd283;
      7'd20: exponent_table = 16'd221;
      7'd21: exponent_table = 16'd172;
      7'd22: exponent_table = 16'd134;
      7'd23: exponent_table = 16'd104;
      7'd24: exponent_table = 16'd81;
      7'd25: exponent_table = 16'd63;
      7'd26: exponent_table = 16'd49;
      7'd27: exponent_table = 16'd38;
      7'd28: exponent_table = 16'd30;
      7'd29: exponent_table = 16'd23;
      7'd30: exponent_table = 16'd18;
      7'd31: exponent_table = 16'd14;
      7'd32: exponent_table = 16'd11;
      7'd33: exponent_table = 16'd9;
      7'd34: exponent_table = 16'd7;
      7'd35: exponent_table = 16'd5;
      7'd36: exponent_table = 16'd4;
      7'd37: exponent_table = 16'd3;
      7'd38: exponent_table = 16'd2;
      7'd39: exponent_table = 16'd2;
      7'd40: exponent_table = 16'd1;
      7'd41: exponent_table = 16'd1;
      7'd42: exponent_table = 16'd1;
      7'd43: exponent_table = 16'd1;
      7'd44: exponent_table = 16'd1;
      7'd45: exponent_table = 16'd0;
      7'd46: exponent_table = 16'd0;
      7'd47: exponent_table = 16'd0;
      7'd48: exponent_table = 16'd0;
      7'd49: exponent_table = 16'd0;
      7'd50: exponent_table = 16'd0;
      7'd51: exponent_table = 16'd0;
      7'd52: exponent_table = 16'd0;
      7'd53: exponent_table = 16'd0;
      7'd54: exponent_table = 16'd0;
      7'd55: exponent_table = 16'd0;
      7'd56: exponent_table = 16'd0;
      7'd57: exponent_table = 16'd0;
      7'd58: exponent_table = 16'd0;
      7'd59: exponent_table = 16'd0;
      7'd60: exponent_table = 16'd0;
      7'd61: exponent_table = 16'd0;
      7'd62: exponent_table = 16'd0;
      7'd63: exponent_table = 16'd0;
      7'd64: exponent_table = 16'd0;
      default: exponent_table = 16'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Difference and clamp
  // ---------------------------------------------------------------------------

  logic signed [16:0] difference;
  logic        [16:0] distance;
  logic        [6:0]  index_q;
  logic        [5:0]  fraction_q;
  logic               beyond_q;
  logic               positive_q;

  assign difference = 17'($signed(logit)) - 17'($signed(maximum));
  assign distance   = difference[16] ? 17'(-difference) : 17'd0;

  always_ff @(posedge clock) begin
    index_q    <= distance[12:6];
    fraction_q <= distance[5:0];
    beyond_q   <= distance > 17'd4096;
    positive_q <= ~difference[16] & (difference != 17'sd0);
  end

  assign positive = positive_q;

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  logic [6:0]  index_next;
  logic [15:0] value;
  logic [15:0] value_next;
  logic [15:0] value_q;
  logic [15:0] step_q;
  logic [5:0]  fraction_table_q;
  logic        beyond_table_q;

  // E[65] is taken as E[64]
  assign index_next = (index_q == 7'd64) ? 7'd64 : index_q + 7'd1;
  assign value      = exponent_table(index_q);
  assign value_next = exponent_table(index_next);

  always_ff @(posedge clock) begin
    value_q          <= value;
    step_q           <= value - value_next;
    fraction_table_q <= fraction_q;
    beyond_table_q   <= beyond_q;
  end

  // ---------------------------------------------------------------------------
  // Interpolation and weight registers
  // ---------------------------------------------------------------------------

  logic [21:0] correction;
  logic [15:0] weight;

  assign correction = step_q * fraction_table_q;
  assign weight     = beyond_table_q ? 16'd0 : value_q - 16'(correction >> 6);

  // One copy for each weighting multiplier and one for the denominator
  always_ff @(posedge clock) begin
    if (weight_load) begin
      weight_column      <= {COLUMNS{weight}};
      weight_denominator <= weight;
    end
  end

endmodule
