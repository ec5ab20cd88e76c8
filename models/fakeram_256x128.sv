// =============================================================================
// fakeram_256x128.sv
// Behavioural model of the single-port sum bank macro
// =============================================================================

// ----------------------------------------------------------------------------
// Write log
// ----------------------------------------------------------------------------
// Every write is logged for the testbench, which times each pass 2 point to
// its last sum written. The sign-off bench may not bind a probe into the
// design, so the model itself keeps the log.
package sum_bank_log;

  typedef struct {
    realtime    at;
    int         bank;
    logic [7:0] row;
    bit         unknown;
  } write_t;

  string  names [$];
  write_t writes [$];

endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Write log
  int                    bank;
  sum_bank_log::write_t  write;

  initial begin
    bank = sum_bank_log::names.size();
    sum_bank_log::names.push_back($sformatf("%m"));
  end

  // Fields are set one by one: Verilator truncates a real in an assignment
  // pattern to whole time units.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      write.at      = $realtime;
      write.bank    = bank;
      write.row     = addr_in;
      write.unknown = $isunknown({ce_in, we_in, addr_in});
      sum_bank_log::writes.push_back(write);
    end
  end

  // A write cycle also presents the old row, and the output holds while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
