// =============================================================================
// vfe_scatter_max.sv
// Pass 1 voxel maximum and count update
// =============================================================================

module vfe_scatter_max (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_stage,
  input  logic        update_stage,
  input  logic [7:0]  point_voxel,
  input  logic [15:0] logit,
  input  logic        occupied,
  input  logic [63:0] entry,
  output logic [7:0]  lookup_voxel,
  output logic        read_enable,
  output logic [7:0]  read_voxel,
  output logic        write_enable,
  output logic [7:0]  write_voxel,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic        occupy,
  output logic        dropped,
  output logic        kept
);

  localparam logic [5:0] COUNT_LIMIT = 6'd32;

  // Voxel index, one register a stage
  logic [7:0] voxel_stage2_q;
  logic [7:0] voxel_stage3_q;
  logic [7:0] voxel_stage4_q;
  logic [7:0] voxel_stage5_q;

  always_ff @(posedge clock) begin
    voxel_stage2_q <= point_voxel;
    voxel_stage3_q <= voxel_stage2_q;
    voxel_stage4_q <= voxel_stage3_q;
    voxel_stage5_q <= voxel_stage4_q;
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic same_voxel;
  logic occupied_q;
  logic forward_q;

  assign lookup_voxel = voxel_stage4_q;
  assign read_enable  = read_stage;
  assign read_voxel   = voxel_stage4_q;

  // The point ahead writes this row in the cycle of this read, and the macro
  // returns the old row, so its result is forwarded instead.
  assign same_voxel = update_stage & (voxel_stage5_q == voxel_stage4_q);

  always_ff @(posedge clock) begin
    if (reset) begin
      occupied_q <= 1'b0;
      forward_q  <= 1'b0;
    end else begin
      occupied_q <= occupied | same_voxel;
      forward_q  <= same_voxel;
    end
  end

  // ---------------------------------------------------------------------------
  // Update stage
  // ---------------------------------------------------------------------------

  logic [63:0] forward_entry_q;
  logic [63:0] current;
  logic [63:0] updated;
  logic [15:0] current_maximum;
  logic [5:0]  current_count;
  logic        full;

  assign current         = forward_q ? forward_entry_q : entry;
  assign current_maximum = current[15:0];
  assign current_count   = current[21:16];
  assign full            = current_count == COUNT_LIMIT;

  always_comb begin
    updated = current;
    if (!occupied_q) begin
      updated = {42'd0, 6'd1, logit};
    end else if (!full) begin
      updated[21:16] = current_count + 6'd1;
      if ($signed(logit) > $signed(current_maximum)) begin
        updated[15:0] = logit;
      end
    end
  end

  always_ff @(posedge clock) begin
    forward_entry_q <= updated;
  end

  // A first write stores the whole entry, later ones only maximum and count
  assign write_enable = update_stage & ~(occupied_q & full);
  assign write_voxel  = voxel_stage5_q;
  assign write_data   = updated;
  assign write_mask   = occupied_q ? 64'h0000_0000_003f_ffff : 64'hffff_ffff_ffff_ffff;

  assign occupy  = update_stage & ~occupied_q;
  assign dropped = update_stage & occupied_q & full;
  assign kept    = update_stage & ~(occupied_q & full);

endmodule
