// =============================================================================
// vfe_matrix.sv
// Matrix array: logit column and feature columns
// =============================================================================

module vfe_matrix #(
  parameter int COLUMNS      = 4,
  parameter int GROUPS       = 16 / COLUMNS,
  parameter int SELECT_WIDTH = $clog2(GROUPS)
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_enable,
  input  logic                        columns_enable,
  input  logic                        column_load,
  input  logic [SELECT_WIDTH-1:0]     slot_next,
  input  logic [7:0][7:0]             features_logit,
  input  logic [7:0][7:0]             features_column,
  input  logic [15:0][7:0][7:0]       feature_weights,
  input  logic [15:0][31:0]           feature_biases,
  input  logic [15:0][4:0]            matrix_shifts,
  input  logic [7:0][7:0]             logit_weights,
  input  logic [31:0]                 logit_bias,
  input  logic [4:0]                  logit_shift,
  output logic [15:0]                 logit,
  output logic [COLUMNS-1:0][6:0]     column_features
);

  // The weight register of group g loads in the cycle four after the slot in
  // which its point was accepted, so the select runs four slots behind.
  localparam int SELECT_LAG = 4;

  logic [SELECT_WIDTH-1:0] select_next;

  assign select_next = SELECT_WIDTH'((32'(slot_next) + GROUPS - SELECT_LAG) % GROUPS);

  // ---------------------------------------------------------------------------
  // Logit column
  // ---------------------------------------------------------------------------

  vfe_matrix_column #(
    .LOGIT (1'b1)
  ) u_logit_column (
    .clock    (clock),
    .features (features_logit),
    .weights  (logit_weights),
    .bias     (logit_bias),
    .shift    (logit_shift),
    .result   (logit)
  );

  // ---------------------------------------------------------------------------
  // Feature columns
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0] column_clocks;
  logic [1:0][7:0][7:0] column_feature_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [SELECT_WIDTH-1:0] weight_select_q;
    logic [SELECT_WIDTH-1:0] bias_select_q;
    logic [SELECT_WIDTH-1:0] shift_select_q;
    logic [7:0][7:0]         column_weight_q;
    logic [31:0]             column_bias_q;
    logic [4:0]              column_shift_q;

    // Clock gate, open in pass 2 and in reset
    vfe_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (columns_enable | reset),
      .test_enable (scan_enable),
      .gated_clock (column_clocks[column])
    );

    // Group select, one copy per column and stage
    always_ff @(posedge clock) begin
      if (reset) begin
        weight_select_q <= '0;
        bias_select_q   <= '0;
        shift_select_q  <= '0;
      end else begin
        weight_select_q <= select_next;
        bias_select_q   <= weight_select_q;
        shift_select_q  <= bias_select_q;
      end
    end

    // Weights, bias and shift of the group, each a cycle ahead of its stage
    always_ff @(posedge column_clocks[column]) begin
      column_weight_q <= feature_weights[COLUMNS * weight_select_q + column];
      column_bias_q   <= feature_biases[COLUMNS * bias_select_q + column];
      column_shift_q  <= matrix_shifts[COLUMNS * shift_select_q + column];
    end

    vfe_matrix_column #(
      .LOGIT (1'b0)
    ) u_feature_column (
      .clock    (column_clocks[column]),
      .features (column_feature_q[column / (COLUMNS / 2)]),
      .weights  (column_weight_q),
      .bias     (column_bias_q),
      .shift    (column_shift_q),
      .result   (column_features[column])
    );
  end

  // Column feature register, two copies, loaded in slot 0 for the frame
  for (genvar copy = 0; copy < 2; copy++) begin : g_feature_copy
    always_ff @(posedge column_clocks[copy * (COLUMNS / 2)]) begin
      if (column_load) begin
        column_feature_q[copy] <= features_column;
      end
    end
  end

endmodule
