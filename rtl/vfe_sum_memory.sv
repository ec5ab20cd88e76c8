// =============================================================================
// vfe_sum_memory.sv
// Four sum banks, their ports and read register
// =============================================================================

module vfe_sum_memory (
  input  logic            clock,
  input  logic            reset,
  input  logic [3:0]      accumulate_enable,
  input  logic [3:0]      accumulate_write,
  input  logic [3:0][7:0] accumulate_address,
  input  logic [127:0]    accumulate_write_data,
  input  logic [3:0]      normalizer_enable,
  input  logic [7:0]      normalizer_address,
  output logic [1:0][127:0] read_data
);

  logic [3:0][127:0] macro_data;
  logic [3:0]        bank_read;
  logic [3:0]        bank_read_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic enable;
    logic write;

    // Pass 2 and pass 3 never use the banks in the same cycle
    assign enable          = accumulate_enable[bank] | normalizer_enable[bank];
    assign write           = accumulate_write[bank];
    assign bank_read[bank] = enable & ~write;

    vfe_sum_bank u_bank (
      .clock      (clock),
      .enable     (enable),
      .write      (write),
      .address    (normalizer_enable[bank] ? normalizer_address : accumulate_address[bank]),
      .write_data (accumulate_write_data),
      .read_data  (macro_data[bank])
    );
  end

  // Two read registers, one for the even and one for the odd banks, each
  // loaded in the cycle after its bank's read. A bank's data then holds while
  // the next bank is read, also across a stall of the normalizer's frame.
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_read;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_read
    always_ff @(posedge clock) begin
      if (bank_read_q[parity] | bank_read_q[parity + 2]) begin
        read_data[parity] <= bank_read_q[parity] ? macro_data[parity] : macro_data[parity + 2];
      end
    end
  end

endmodule
