// =============================================================================
// vfe_sum_bank.sv
// Sum bank as two 64-bit single-port halves
// =============================================================================

module vfe_sum_bank (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Low half: sums of the bank's first two channels
  fakeram_256x64 u_macro_low (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  // High half: the other two channels
  fakeram_256x64 u_macro_high (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
