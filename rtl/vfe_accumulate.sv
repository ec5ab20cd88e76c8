// =============================================================================
// vfe_accumulate.sv
// Pass 2 drop rule, denominator and weighted sums
// =============================================================================

module vfe_accumulate #(
  parameter int COLUMNS = 4,
  parameter int GROUPS  = 16 / COLUMNS,
  parameter int LATENCY = 10 + GROUPS
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic [LATENCY:1]         stage,
  input  logic [7:0]               point_voxel,
  input  logic                     occupied,
  input  logic [63:0]              entry,
  input  logic                     positive,
  input  logic [COLUMNS-1:0][15:0] weight_column,
  input  logic [15:0]              weight_denominator,
  input  logic [COLUMNS-1:0][6:0]  column_features,
  input  logic [1:0][127:0]        bank_data,
  output logic [7:0]               lookup_voxel,
  output logic                     read_enable,
  output logic [7:0]               read_voxel,
  output logic                     write_enable,
  output logic [7:0]               write_voxel,
  output logic [63:0]              write_data,
  output logic [63:0]              write_mask,
  output logic [15:0]              maximum,
  output logic [3:0]               bank_enable,
  output logic [3:0]               bank_write,
  output logic [3:0][7:0]          bank_address,
  output logic [127:0]             bank_write_data,
  output logic                     kept,
  output logic                     unseen,
  output logic                     logit_error
);

  // A point holds its frame register for one frame, from cycle 3 on
  localparam int FRAME           = GROUPS;
  localparam int FRAMES          = (LATENCY - 3) / FRAME + 1;
  localparam int GROUPS_PER_BANK = 4 / COLUMNS;

  function automatic int frame_of(input int cycle);
    return (cycle - 3) / FRAME;
  endfunction

  // ---------------------------------------------------------------------------
  // Count read and drop rule, cycles 1 and 2
  // ---------------------------------------------------------------------------

  logic [7:0] voxel_stage2_q;
  logic       occupied_q;
  logic [5:0] count_first;
  logic [5:0] count_second;
  logic       keep;

  assign lookup_voxel = point_voxel;

  always_ff @(posedge clock) begin
    voxel_stage2_q <= point_voxel;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      occupied_q <= 1'b0;
    end else begin
      occupied_q <= occupied;
    end
  end

  assign count_first  = entry[21:16];
  assign count_second = entry[27:22];
  assign keep         = occupied_q & (count_second != count_first);

  assign kept   = stage[2] & keep;
  assign unseen = stage[2] & ~occupied_q;

  // ---------------------------------------------------------------------------
  // Frame registers
  // ---------------------------------------------------------------------------

  logic [FRAMES-1:0][7:0] frame_voxel_q;
  logic [FRAMES-1:0]      frame_keep_q;
  logic [FRAMES-1:0]      frame_first_q;
  logic [15:0]            frame_maximum_q;

  always_ff @(posedge clock) begin
    if (stage[2]) begin
      frame_voxel_q[0] <= voxel_stage2_q;
      frame_maximum_q  <= entry[15:0];
    end
    for (int frame = 1; frame < FRAMES; frame++) begin
      if (stage[2 + frame * FRAME]) begin
        frame_voxel_q[frame] <= frame_voxel_q[frame - 1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_keep_q  <= '0;
      frame_first_q <= '0;
    end else begin
      if (stage[2]) begin
        frame_keep_q[0]  <= keep;
        frame_first_q[0] <= count_second == 6'd0;
      end
      for (int frame = 1; frame < FRAMES; frame++) begin
        if (stage[2 + frame * FRAME]) begin
          frame_keep_q[frame]  <= frame_keep_q[frame - 1];
          frame_first_q[frame] <= frame_first_q[frame - 1];
        end
      end
    end
  end

  assign maximum     = frame_maximum_q;
  assign logit_error = stage[6] & frame_keep_q[frame_of(6)] & positive;

  // ---------------------------------------------------------------------------
  // Voxel-table requests
  // ---------------------------------------------------------------------------

  logic        count_write;
  logic        denominator_read;
  logic        denominator_write;
  logic [23:0] denominator_q;
  logic [23:0] denominator;

  assign count_write       = stage[2] & keep;
  assign denominator_read  = stage[6] & frame_keep_q[frame_of(6)];
  assign denominator_write = stage[8] & frame_keep_q[frame_of(8)];

  // The den read in slot 2 is registered, so the add in cycle 8 starts from
  // flops and not from the macro. No write can change den between the read
  // and the write: the count2 write of the next point, which may meet the
  // read in slot 2, is masked to count2.
  always_ff @(posedge clock) begin
    denominator_q <= entry[51:28];
  end

  assign denominator = denominator_q + 24'(weight_denominator);

  assign read_enable = stage[1] | denominator_read;
  assign read_voxel  = stage[1] ? point_voxel : frame_voxel_q[frame_of(6)];

  // Only the enable waits for the drop rule, the rest follows the stage
  assign write_enable = count_write | denominator_write;
  assign write_voxel  = stage[2] ? voxel_stage2_q : frame_voxel_q[frame_of(8)];
  assign write_data   = stage[2] ? {36'd0, count_second + 6'd1, 22'd0} : {12'd0, denominator, 28'd0};
  assign write_mask   = stage[2] ? 64'h0000_0000_0fc0_0000 : 64'h000f_ffff_f000_0000;

  // ---------------------------------------------------------------------------
  // Weighting, one multiplier a column
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0][22:0] product_q;
  logic [COLUMNS-1:0][22:0] product_delay_q;

  always_ff @(posedge clock) begin
    for (int column = 0; column < COLUMNS; column++) begin
      product_q[column]       <= weight_column[column] * column_features[column];
      product_delay_q[column] <= product_q[column];
    end
  end

  // ---------------------------------------------------------------------------
  // Sum add, group g in cycle 10 + g
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0][31:0] base;
  logic [COLUMNS-1:0][31:0] sum;
  logic [3:0][31:0]         sum_q;
  logic [3:0]               lane_load;

  // A voxel's first kept point adds to zero
  always_comb begin
    base = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (stage[10 + group] & ~frame_first_q[frame_of(10 + group)]) begin
          base[column] = bank_data[((COLUMNS * group) / 4) % 2][32 * ((COLUMNS * group) % 4 + column) +: 32];
        end
      end
    end
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      sum[column] = base[column] + 32'(product_delay_q[column]);
    end
  end

  always_comb begin
    lane_load = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (stage[10 + group]) begin
          lane_load[(COLUMNS * group) % 4 + column] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_load[lane]) begin
        sum_q[lane] <= sum[lane % COLUMNS];
      end
    end
  end

  assign bank_write_data = sum_q;

  // ---------------------------------------------------------------------------
  // Bank requests, read with the first group of a bank, written after its last
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int READ_CYCLE  = 8 + bank * GROUPS_PER_BANK;
    localparam int WRITE_CYCLE = 10 + (bank + 1) * GROUPS_PER_BANK;

    logic read;
    logic write;

    assign read  = stage[READ_CYCLE] & frame_keep_q[frame_of(READ_CYCLE)];
    assign write = stage[WRITE_CYCLE] & frame_keep_q[frame_of(WRITE_CYCLE)];

    assign bank_enable[bank]  = read | write;
    assign bank_write[bank]   = write;
    assign bank_address[bank] = stage[READ_CYCLE] ? frame_voxel_q[frame_of(READ_CYCLE)] : frame_voxel_q[frame_of(WRITE_CYCLE)];
  end

endmodule
