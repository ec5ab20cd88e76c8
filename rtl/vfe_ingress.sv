// =============================================================================
// vfe_ingress.sv
// Point register and input feature formation
// =============================================================================

module vfe_ingress (
  input  logic            clock,
  input  logic            load,
  input  logic [63:0]     point_data,
  input  logic [7:0][3:0] feature_shifts,
  output logic [7:0]      point_voxel,
  output logic [7:0][7:0] features_logit,
  output logic [7:0][7:0] features_column
);

  logic [63:0]      point_q;
  logic [7:0][17:0] sources;
  logic [7:0][7:0]  features;
  logic [17:0]      magnitude_x;
  logic [17:0]      magnitude_y;

  // Point register, loaded whenever the port is ready. A cycle without a
  // valid point leaves a value that no tracked point uses.
  always_ff @(posedge clock) begin
    if (load) begin
      point_q <= point_data;
    end
  end

  assign point_voxel = point_q[63:56];

  // Source values, 18 bits so that neither the intensity nor the sum wraps
  assign magnitude_x = point_q[15] ? -18'($signed(point_q[15:0])) : 18'($signed(point_q[15:0]));
  assign magnitude_y = point_q[31] ? -18'($signed(point_q[31:16])) : 18'($signed(point_q[31:16]));

  assign sources[0] = 18'($signed(point_q[15:0]));
  assign sources[1] = 18'($signed(point_q[31:16]));
  assign sources[2] = 18'($signed(point_q[47:32]));
  assign sources[3] = 18'($signed(point_q[15:0]));
  assign sources[4] = 18'($signed(point_q[31:16]));
  assign sources[5] = 18'($signed(point_q[47:32]));
  assign sources[6] = {10'd0, point_q[55:48]};
  assign sources[7] = magnitude_x + magnitude_y;

  // Shift and saturate
  for (genvar index = 0; index < 8; index++) begin : g_feature
    logic signed [17:0] shifted;

    assign shifted = $signed(sources[index]) >>> feature_shifts[index];

    always_comb begin
      if (shifted > 18'sd127) begin
        features[index] = 8'd127;
      end else if (shifted < -18'sd128) begin
        features[index] = 8'h80;
      end else begin
        features[index] = shifted[7:0];
      end
    end
  end

  // Feature registers, one copy for the logit column and one for the columns
  always_ff @(posedge clock) begin
    features_logit  <= features;
    features_column <= features;
  end

endmodule
