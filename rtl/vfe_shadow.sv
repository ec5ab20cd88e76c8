// =============================================================================
// vfe_shadow.sv
// Core copy of the configuration, loaded at tile start
// =============================================================================

module vfe_shadow (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  load,
  input  logic [15:0][7:0][7:0] feature_weights_in,
  input  logic [7:0][7:0]       logit_weights_in,
  input  logic [15:0][31:0]     feature_biases_in,
  input  logic [31:0]           logit_bias_in,
  input  logic [7:0][3:0]       feature_shifts_in,
  input  logic [15:0][4:0]      matrix_shifts_in,
  input  logic [4:0]            logit_shift_in,
  output logic [15:0][7:0][7:0] feature_weights,
  output logic [7:0][7:0]       logit_weights,
  output logic [15:0][31:0]     feature_biases,
  output logic [31:0]           logit_bias,
  output logic [7:0][3:0]       feature_shifts,
  output logic [15:0][4:0]      matrix_shifts,
  output logic [4:0]            logit_shift
);

  // The configuration is held still by the register file while a load is
  // pending, so these flops take it with no synchronizer of their own.
  logic gate_enable;

  assign gate_enable = load | reset;

  // Feature channels, one gate each
  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    logic clock_channel;

    vfe_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (gate_enable),
      .test_enable (scan_enable),
      .gated_clock (clock_channel)
    );

    logic [7:0][7:0] weights_q;
    logic [31:0]     bias_q;
    logic [4:0]      shift_q;

    always_ff @(posedge clock_channel) begin
      weights_q <= feature_weights_in[channel];
      bias_q    <= feature_biases_in[channel];
      shift_q   <= matrix_shifts_in[channel];
    end

    assign feature_weights[channel] = weights_q;
    assign feature_biases[channel]  = bias_q;
    assign matrix_shifts[channel]   = shift_q;
  end

  // Logit column and ingress shifts
  logic clock_logit;

  vfe_clock_gate u_clock_gate_logit (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (clock_logit)
  );

  always_ff @(posedge clock_logit) begin
    logit_weights  <= logit_weights_in;
    logit_bias     <= logit_bias_in;
    logit_shift    <= logit_shift_in;
    feature_shifts <= feature_shifts_in;
  end

endmodule
