// =============================================================================
// vfe_handshake.sv
// Four-phase request and acknowledge pair across clocks
// =============================================================================

module vfe_handshake (
  // Source side
  input  logic source_clock,
  input  logic source_reset,
  input  logic source_abort,
  input  logic raise,
  output logic request,
  output logic idle,

  // Target side
  input  logic target_clock,
  input  logic target_reset,
  input  logic target_abort,
  input  logic accept,
  output logic taken
);

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  logic request_q;
  logic acknowledge_q;
  logic acknowledge_synchronized;
  logic request_synchronized;
  logic pending;

  vfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock        (source_clock),
    .reset        (source_reset),
    .data         (acknowledge_q),
    .synchronized (acknowledge_synchronized)
  );

  // A reset of the other side returns this side to idle
  always_ff @(posedge source_clock) begin
    if (source_reset | source_abort) begin
      request_q <= 1'b0;
    end else if (raise) begin
      request_q <= 1'b1;
    end else if (acknowledge_synchronized) begin
      request_q <= 1'b0;
    end
  end

  assign request = request_q;
  assign idle    = ~request_q & ~acknowledge_synchronized;

  // ---------------------------------------------------------------------------
  // Target side
  // ---------------------------------------------------------------------------

  vfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock        (target_clock),
    .reset        (target_reset),
    .data         (request_q),
    .synchronized (request_synchronized)
  );

  assign pending = request_synchronized & ~acknowledge_q & ~target_abort;
  assign taken   = pending & accept;

  always_ff @(posedge target_clock) begin
    if (target_reset | target_abort) begin
      acknowledge_q <= 1'b0;
    end else if (taken) begin
      acknowledge_q <= 1'b1;
    end else if (!request_synchronized) begin
      acknowledge_q <= 1'b0;
    end
  end

endmodule
