// =============================================================================
// vfe_normalizer.sv
// Pass 3 voxel search, scaling and feature stream
// =============================================================================

module vfe_normalizer (
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               start,
  input  logic [255:0]       occupancy,
  input  logic [63:0]        entry,
  input  logic [1:0][127:0]  bank_data,
  output logic               release_enable,
  output logic [7:0]         release_voxel,
  output logic               read_enable,
  output logic [7:0]         read_voxel,
  output logic [3:0]         bank_enable,
  output logic [7:0]         bank_address,
  output logic               empty,
  output logic               sent,
  output logic               last_sent,
  output logic               ft_tvalid,
  input  logic               ft_tready,
  output logic [127:0]       ft_tdata,
  output logic [7:0]         ft_tuser,
  output logic               ft_tlast
);

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  // One voxel takes a four-slot frame in each step. The frame holds in slot 3
  // while the previous beat waits on the port, so every step stalls together.
  logic       running_q;
  logic [1:0] slot_q;
  logic       advance;
  logic [3:0] at_slot;
  logic       clock_normalizer;

  assign advance = running_q & ~((slot_q == 2'd3) & ft_tvalid);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      at_slot[slot] = advance & (slot_q == 2'(slot));
    end
  end

  always_ff @(posedge clock) begin
    if (reset | last_sent) begin
      running_q <= 1'b0;
      slot_q    <= 2'd0;
    end else if (start) begin
      running_q <= 1'b1;
      slot_q    <= 2'd0;
    end else if (advance) begin
      slot_q <= slot_q + 2'd1;
    end
  end

  vfe_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (running_q | reset),
    .test_enable (scan_enable),
    .gated_clock (clock_normalizer)
  );

  // ---------------------------------------------------------------------------
  // Search, slots 1 and 2
  // ---------------------------------------------------------------------------

  logic [15:0]      group_any;
  logic [15:0][3:0] group_lowest;
  logic [15:0]      search_any_q;
  logic [15:0][3:0] search_lowest_q;
  logic [3:0]       first_group;
  logic             found;
  logic [7:0]       voxel_found;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group]    = |occupancy[16 * group +: 16];
      group_lowest[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (occupancy[16 * group + bit_index]) begin
          group_lowest[group] = 4'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clock_normalizer) begin
    if (at_slot[1]) begin
      search_any_q    <= group_any;
      search_lowest_q <= group_lowest;
    end
  end

  always_comb begin
    first_group = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (search_any_q[group]) begin
        first_group = 4'(group);
      end
    end
  end

  assign found          = |search_any_q;
  assign voxel_found    = {first_group, search_lowest_q[first_group]};
  assign release_enable = at_slot[2] & found;
  assign release_voxel  = voxel_found;

  // ---------------------------------------------------------------------------
  // Voxel context, one register a step
  // ---------------------------------------------------------------------------

  logic       valid_search_q;
  logic       last_search_q;
  logic [7:0] voxel_search_q;
  logic       valid_divide_q;
  logic       last_divide_q;
  logic       zero_divide_q;
  logic [7:0] voxel_divide_q;
  logic       valid_scale_q;
  logic       last_scale_q;
  logic       zero_scale_q;
  logic [7:0] voxel_scale_q;
  logic       valid_output_q;
  logic       last_output_q;
  logic [7:0] voxel_output_q;
  logic       denominator_read_q;
  logic       bank_valid_q;
  logic [23:0] denominator_q;
  logic [5:0]  count_q;
  logic        zero;

  assign zero = (count_q == 6'd0) | (denominator_q == 24'd0);

  always_ff @(posedge clock) begin
    if (reset | start) begin
      valid_search_q     <= 1'b0;
      last_search_q      <= 1'b0;
      valid_divide_q     <= 1'b0;
      last_divide_q      <= 1'b0;
      zero_divide_q      <= 1'b0;
      valid_scale_q      <= 1'b0;
      last_scale_q       <= 1'b0;
      zero_scale_q       <= 1'b0;
      valid_output_q     <= 1'b0;
      last_output_q      <= 1'b0;
      denominator_read_q <= 1'b0;
      bank_valid_q       <= 1'b0;
    end else begin
      denominator_read_q <= read_enable;
      if (at_slot[2]) begin
        valid_search_q <= found;
      end
      if (at_slot[2]) begin
        bank_valid_q <= valid_divide_q & ~zero_divide_q;
      end
      if (at_slot[3]) begin
        last_search_q <= ~|occupancy;
      end
      if (at_slot[1]) begin
        valid_divide_q <= valid_search_q;
        last_divide_q  <= last_search_q;
        zero_divide_q  <= zero;
        valid_scale_q  <= valid_divide_q;
        last_scale_q   <= last_divide_q;
        zero_scale_q   <= zero_divide_q;
        valid_output_q <= valid_scale_q;
        last_output_q  <= last_scale_q;
      end
    end
  end

  always_ff @(posedge clock_normalizer) begin
    if (at_slot[2]) begin
      voxel_search_q <= voxel_found;
    end
    if (at_slot[2]) begin
      bank_address <= voxel_divide_q;
    end
    if (at_slot[1]) begin
      voxel_divide_q <= voxel_search_q;
      voxel_scale_q  <= voxel_divide_q;
      voxel_output_q <= voxel_scale_q;
    end
  end

  assign empty = at_slot[1] & valid_search_q & (count_q == 6'd0);

  // ---------------------------------------------------------------------------
  // Denominator read, slot 3, and its register, slot 0
  // ---------------------------------------------------------------------------

  assign read_enable = at_slot[3] & valid_search_q;
  assign read_voxel  = voxel_search_q;

  always_ff @(posedge clock_normalizer) begin
    if (denominator_read_q) begin
      denominator_q <= entry[51:28];
      count_q       <= entry[27:22];
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal, loaded in slot 1 and finished four slots later
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] reciprocal;
  logic [4:0]  shift;

  vfe_reciprocal #(
    .COPIES (4)
  ) u_reciprocal (
    .clock       (clock_normalizer),
    .load        (at_slot[1]),
    .step        (at_slot[2] | at_slot[3] | at_slot[0]),
    .finish      (at_slot[1]),
    .denominator (denominator_q),
    .reciprocal  (reciprocal),
    .shift       (shift)
  );

  // ---------------------------------------------------------------------------
  // Bank reads, bank k in slot k + 3
  // ---------------------------------------------------------------------------

  assign bank_enable = {at_slot[2:0], at_slot[3]} & {4{bank_valid_q}};

  // ---------------------------------------------------------------------------
  // Scaling, bank k multiplied in slot k + 2, added, then rounded in slot k
  // ---------------------------------------------------------------------------

  logic [3:0][39:0]  product_high_q;
  logic [3:0][39:0]  product_low_q;
  logic [4:0]        product_shift_q;
  logic              product_zero_q;
  logic [3:0][47:0]  scaled_q;
  logic [4:0]        scaled_shift_q;
  logic              scaled_zero_q;
  logic [3:0][6:0]   rounded;

  // The sums of bank k are taken from its read register in slot k + 1, when
  // the other register holds the bank read after it, and multiplied in k + 2
  logic [127:0] multiply_sums;

  always_ff @(posedge clock_normalizer) begin
    if (advance) begin
      multiply_sums <= bank_data[~slot_q[0]];
    end
  end

  // The 32 x 16 product is split at the reciprocal's byte boundary
  always_ff @(posedge clock_normalizer) begin
    if (advance) begin
      for (int lane = 0; lane < 4; lane++) begin
        product_high_q[lane] <= multiply_sums[32 * lane +: 32] * reciprocal[lane][15:8];
        product_low_q[lane]  <= multiply_sums[32 * lane +: 32] * reciprocal[lane][7:0];
      end
      product_shift_q <= shift;
      product_zero_q  <= zero_scale_q;
    end
  end

  always_ff @(posedge clock_normalizer) begin
    if (advance) begin
      for (int lane = 0; lane < 4; lane++) begin
        scaled_q[lane] <= {product_high_q[lane], 8'd0} + {8'd0, product_low_q[lane]};
      end
      scaled_shift_q <= product_shift_q;
      scaled_zero_q  <= product_zero_q;
    end
  end

  // Round half to even at bit 15 + shift, saturate at 127
  for (genvar lane = 0; lane < 4; lane++) begin : g_round
    logic [5:0]  position;
    logic [47:0] shifted;
    logic [47:0] sticky_mask;
    logic        sticky;
    logic        round_up;
    logic        high;
    logic [8:0]  value;

    assign position    = 6'd14 + 6'(scaled_shift_q);
    assign shifted     = scaled_q[lane] >> position;
    assign sticky_mask = ~(48'hffff_ffff_ffff << position);
    assign sticky      = |(scaled_q[lane] & sticky_mask);
    assign round_up    = shifted[0] & (sticky | shifted[1]);
    assign high        = |shifted[47:9];
    assign value       = {1'b0, shifted[8:1]} + 9'(round_up);

    always_comb begin
      if (scaled_zero_q) begin
        rounded[lane] = 7'd0;
      end else if (high | value[8] | value[7]) begin
        rounded[lane] = 7'd127;
      end else begin
        rounded[lane] = value[6:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly and feature stream
  // ---------------------------------------------------------------------------

  logic [2:0][27:0] lanes_q;

  always_ff @(posedge clock_normalizer) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (at_slot[bank]) begin
        lanes_q[bank] <= rounded;
      end
    end
  end

  always_ff @(posedge clock_normalizer) begin
    if (at_slot[3]) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          ft_tdata[32 * bank + 8 * lane +: 8] <= {1'b0, (bank == 3) ? rounded[lane] : lanes_q[bank][7 * lane +: 7]};
        end
      end
      ft_tuser <= voxel_output_q;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ft_tvalid <= 1'b0;
      ft_tlast  <= 1'b0;
    end else if (at_slot[3]) begin
      ft_tvalid <= valid_output_q;
      ft_tlast  <= last_output_q;
    end else if (ft_tready) begin
      ft_tvalid <= 1'b0;
    end
  end

  assign sent      = ft_tvalid & ft_tready;
  assign last_sent = sent & ft_tlast;

endmodule
