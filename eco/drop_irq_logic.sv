// =============================================================================
// drop_irq_logic.sv
// Patch logic of the DROP interrupt
// =============================================================================

// The patch is written against the registers of the routed layout, whose
// scan flops give only QN, so every input that ends in _n is a complement.
// IRQ_ENABLE and IRQ_STATUS writes are never stalled, so a write completes
// whenever its data phase is active.
module drop_irq_logic (
  input  logic        hresetn,
  input  logic        hwdata_bit,
  input  logic        active_n,
  input  logic        write_n,
  input  logic [9:0]  word_n,
  input  logic        request_synchronized_n,
  input  logic        acknowledge_n,
  input  logic        core_running_n,
  input  logic        tile_running_n,
  input  logic [31:0] dropped_n,
  input  logic        read_enable_n,
  input  logic        read_status_n,
  input  logic        drop_enable_n,
  input  logic        drop_status_n,
  input  logic        irq_next_base,
  input  logic        hrdata_bit_base,
  output logic        drop_enable_next,
  output logic        drop_status_next,
  output logic        irq_next,
  output logic        hrdata_bit
);

  logic       data_phase;
  logic       write_enable;
  logic       write_status;
  logic       capture;
  logic       dropped_any;
  logic       enable_value;
  logic       status_value;

  // Write strobes of IRQ_ENABLE and IRQ_STATUS
  assign data_phase   = ~active_n & ~write_n;
  assign write_enable = data_phase & (~word_n == 10'h002);
  assign write_status = data_phase & (~word_n == 10'h003);

  // Return capture while a tile runs
  assign capture     = ~request_synchronized_n & acknowledge_n & ~core_running_n & ~tile_running_n;
  assign dropped_any = ~&dropped_n;

  // Next values, set over clear
  assign enable_value = write_enable ? hwdata_bit : ~drop_enable_n;
  assign status_value = (~drop_status_n & ~(write_status & hwdata_bit)) | (capture & dropped_any);

  assign drop_enable_next = hresetn & enable_value;
  assign drop_status_next = hresetn & status_value;
  assign irq_next         = irq_next_base | (drop_status_next & enable_value);

  // Read data bit 4
  assign hrdata_bit = hrdata_bit_base | (~read_enable_n & ~drop_enable_n) | (~read_status_n & ~drop_status_n);

endmodule
