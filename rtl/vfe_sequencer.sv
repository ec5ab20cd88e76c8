// =============================================================================
// vfe_sequencer.sv
// Tile sequencer, point stream control and tile status
// =============================================================================

module vfe_sequencer #(
  parameter int COLUMNS      = 4,
  parameter int GROUPS       = 16 / COLUMNS,
  parameter int LATENCY      = 10 + GROUPS,
  parameter int SELECT_WIDTH = $clog2(GROUPS)
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_enable,

  // Point stream
  input  logic                    pt_tvalid,
  input  logic                    pt_tlast,
  output logic                    pt_tready,

  // Load and return pairs
  output logic                    idle,
  input  logic                    load_taken,
  output logic                    return_raise,
  input  logic                    return_request,
  input  logic                    return_idle,

  // Pass control
  output logic                    tile_start,
  output logic                    lookup_second,
  output logic                    columns_enable,
  output logic                    first_read_stage,
  output logic                    first_update_stage,
  output logic [LATENCY:1]        second_stage,
  output logic [SELECT_WIDTH-1:0] slot_next,
  output logic                    normalizer_start,
  output logic                    busy,

  // Events
  input  logic                    first_dropped,
  input  logic                    first_kept,
  input  logic                    second_kept,
  input  logic                    second_unseen,
  input  logic                    logit_error,
  input  logic                    voxel_empty,
  input  logic                    voxel_sent,
  input  logic                    last_sent,

  // Return registers
  output logic [31:0]             return_points,
  output logic [31:0]             return_dropped,
  output logic [8:0]              return_voxels,
  output logic [3:0]              return_errors
);

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    DRAIN1,
    PASS2,
    DRAIN2,
    PASS3,
    RETURN_COPY,
    RETURN_WAIT
  } state_t;

  localparam int ERROR_UNSEEN = 0;
  localparam int ERROR_COUNT  = 1;
  localparam int ERROR_EMPTY  = 2;
  localparam int ERROR_LOGIT  = 3;

  state_t                  state_q;
  state_t                  state_next;
  logic [SELECT_WIDTH-1:0] slot_q;
  logic [5:1]              first_stage_q;
  logic [LATENCY:1]        second_stage_q;
  logic [LATENCY:1]        marker_q;
  logic                    accept;
  logic                    last_accept;
  logic                    count_mismatch;
  logic                    return_load;
  logic [2:1]              return_delay_q;

  assign accept      = pt_tvalid & pt_tready;
  assign last_accept = accept & pt_tlast;

  // ---------------------------------------------------------------------------
  // States
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (load_taken) begin
          state_next = PASS1;
        end
      end
      PASS1: begin
        if (last_accept) begin
          state_next = DRAIN1;
        end
      end
      DRAIN1: begin
        // Pass 2 may start once the last pass 1 point has reached its read
        if (first_stage_q[3:1] == 3'd0) begin
          state_next = PASS2;
        end
      end
      PASS2: begin
        if (last_accept) begin
          state_next = DRAIN2;
        end
      end
      DRAIN2: begin
        if (marker_q[LATENCY]) begin
          state_next = PASS3;
        end
      end
      PASS3: begin
        if (last_sent) begin
          state_next = RETURN_COPY;
        end
      end
      RETURN_COPY: begin
        if (return_idle) begin
          state_next = RETURN_WAIT;
        end
      end
      default: begin
        if (!return_request && (return_delay_q == 2'd0)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 2 slot frame and point ready
  // ---------------------------------------------------------------------------

  // The frame starts at slot 0 in the first cycle of pass 2
  always_comb begin
    if ((state_q == PASS2) || (state_q == DRAIN2)) begin
      slot_next = SELECT_WIDTH'((32'(slot_q) + 1) % GROUPS);
    end else begin
      slot_next = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_q    <= '0;
      pt_tready <= 1'b0;
    end else begin
      slot_q    <= slot_next;
      pt_tready <= (state_next == PASS1) | ((state_next == PASS2) & (slot_next == '0));
    end
  end

  // ---------------------------------------------------------------------------
  // Point tracking, one bit a cycle after acceptance
  // ---------------------------------------------------------------------------

  // The marker follows the last pass 2 point, kept or dropped, to its last
  // sum write, and starts the normalizer four cycles before pass 3.
  always_ff @(posedge clock) begin
    if (reset) begin
      first_stage_q  <= '0;
      second_stage_q <= '0;
      marker_q       <= '0;
    end else begin
      first_stage_q  <= {first_stage_q[4:1], accept & (state_q == PASS1)};
      second_stage_q <= {second_stage_q[LATENCY-1:1], accept & (state_q == PASS2)};
      marker_q       <= {marker_q[LATENCY-1:1], last_accept & (state_q == PASS2)};
    end
  end

  assign first_read_stage   = first_stage_q[4];
  assign first_update_stage = first_stage_q[5];
  assign second_stage     = second_stage_q;
  assign normalizer_start = marker_q[LATENCY - 4];

  assign idle           = state_q == IDLE;
  assign tile_start     = load_taken;
  assign lookup_second  = (state_q == PASS2) | (state_q == DRAIN2);
  assign columns_enable = (state_q == PASS2) | (state_q == DRAIN2);

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= state_next != IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and errors
  // ---------------------------------------------------------------------------

  logic [31:0] points_q;
  logic [31:0] dropped_q;
  logic [13:0] first_kept_q;
  logic [31:0] second_points_q;
  logic [13:0] second_kept_q;
  logic [8:0]  voxels_q;
  logic [3:0]  errors_q;

  assign count_mismatch = (points_q != second_points_q) | (first_kept_q != second_kept_q);

  always_ff @(posedge clock) begin
    if (reset | tile_start) begin
      points_q        <= '0;
      dropped_q       <= '0;
      first_kept_q    <= '0;
      second_points_q <= '0;
      second_kept_q   <= '0;
      voxels_q        <= '0;
      errors_q        <= '0;
    end else begin
      if (first_stage_q[1]) begin
        points_q <= points_q + 32'd1;
      end
      if (first_dropped) begin
        dropped_q <= dropped_q + 32'd1;
      end
      if (first_kept) begin
        first_kept_q <= first_kept_q + 14'd1;
      end
      if (second_stage_q[1]) begin
        second_points_q <= second_points_q + 32'd1;
      end
      if (second_kept) begin
        second_kept_q <= second_kept_q + 14'd1;
      end
      if (voxel_sent) begin
        voxels_q <= voxels_q + 9'd1;
      end
      if (second_unseen) begin
        errors_q[ERROR_UNSEEN] <= 1'b1;
      end
      if ((state_q == DRAIN2) & marker_q[LATENCY] & count_mismatch) begin
        errors_q[ERROR_COUNT] <= 1'b1;
      end
      if (voxel_empty) begin
        errors_q[ERROR_EMPTY] <= 1'b1;
      end
      if (logit_error) begin
        errors_q[ERROR_LOGIT] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------

  // These have no reset and load only while the return pair is idle, so the
  // register file never samples them changing. Their gate stays shut in reset.
  logic clock_return;

  assign return_load = (state_q == RETURN_COPY) & return_idle;

  // The request rises two cycles after the load, which is as long as a core
  // reset takes through its synchronizer. A reset that is low at the load
  // edge therefore clears the delay before the request can rise, and the
  // tile is always aborted, whatever the clock ratio.
  always_ff @(posedge clock) begin
    if (reset) begin
      return_delay_q <= '0;
    end else begin
      return_delay_q <= {return_delay_q[1], return_load};
    end
  end

  assign return_raise = return_delay_q[2];

  vfe_clock_gate u_clock_gate_return (
    .clock       (clock),
    .enable      (return_load & ~reset),
    .test_enable (scan_enable),
    .gated_clock (clock_return)
  );

  always_ff @(posedge clock_return) begin
    return_points  <= points_q;
    return_dropped <= dropped_q;
    return_voxels  <= voxels_q;
    return_errors  <= errors_q;
  end

endmodule
