// =============================================================================
// fakeram_256x64.sv
// Behavioural model of the half-width sum bank macro
// =============================================================================

// ----------------------------------------------------------------------------
// Write log
// ----------------------------------------------------------------------------
// Every write is logged for the testbench, which times each pass 2 point to
// its last sum written. The log is the one of the full-width model, and only
// one of the two models is compiled into a build.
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

// ----------------------------------------------------------------------------
// Halves waiting for their partner
// ----------------------------------------------------------------------------
package fakeram_256x64_pairs;

  typedef struct {
    string      half;
    realtime    at;
    logic [7:0] row;
    bit         unknown;
  } waiting_t;

  waiting_t waiting [int];
  int       reported;

endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // ---------------------------------------------------------------------------
  // Bank of this half
  // ---------------------------------------------------------------------------
  // Both halves of a bank share its parent scope, which is the bank's one
  // name in the log. These variables are kept out of the initial block,
  // because a block that declares its own adds a name to %m.
  string path;
  string scope;
  string half;
  int    cut;
  int    bank;

  initial begin
    path = $sformatf("%m");
    cut  = path.len() - 1;
    while (cut > 0 && path[cut] != ".") cut--;
    scope = path.substr(0, cut - 1);
    half  = path.substr(cut + 1, path.len() - 1);
    bank  = -1;
    foreach (sum_bank_log::names[index])
      if (sum_bank_log::names[index] == scope) bank = index;
    if (bank < 0) begin
      bank = sum_bank_log::names.size();
      sum_bank_log::names.push_back(scope);
    end
  end

  // ---------------------------------------------------------------------------
  // Write log
  // ---------------------------------------------------------------------------
  // The first half of a write cycle waits, and the second one logs the pair
  // at its own edge, the later one. A half still waiting at its falling edge
  // was written alone. This lets the halves' clocks differ by a small skew.
  // An error is logged as an unknown write, which the testbench fails on.
  fakeram_256x64_pairs::waiting_t mine;
  fakeram_256x64_pairs::waiting_t other;
  sum_bank_log::write_t           write;

  function automatic void log_write(input realtime at, input logic [7:0] row, input bit unknown);
    // Fields are set one by one: Verilator truncates a real in an assignment
    // pattern to whole time units.
    write.at      = at;
    write.bank    = bank;
    write.row     = row;
    write.unknown = unknown;
    sum_bank_log::writes.push_back(write);
  endfunction

  // Only the first errors are printed, to keep a faulted run's log short
  function automatic void report(input string message);
    if (fakeram_256x64_pairs::reported < 20) $display("fakeram_256x64: ERROR %s", message);
    fakeram_256x64_pairs::reported++;
  endfunction

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      mine.half    = half;
      mine.at      = $realtime;
      mine.row     = addr_in;
      mine.unknown = $isunknown({ce_in, we_in, addr_in});
      if (fakeram_256x64_pairs::waiting.exists(bank)) begin
        other = fakeram_256x64_pairs::waiting[bank];
        fakeram_256x64_pairs::waiting.delete(bank);
        if (mine.unknown || other.unknown) begin
          log_write(mine.at, mine.row, 1'b1);
        end else if (mine.row != other.row) begin
          report($sformatf("sum bank %0d rows %0d (%s) and %0d (%s) written in one cycle (%s)",
                           bank, other.row, other.half, mine.row, mine.half, scope));
          log_write(mine.at, mine.row, 1'b1);
        end else begin
          log_write(mine.at, mine.row, 1'b0);
        end
      end else begin
        fakeram_256x64_pairs::waiting[bank] = mine;
      end
    end
  end

  always @(negedge clk) begin
    if (fakeram_256x64_pairs::waiting.exists(bank) && fakeram_256x64_pairs::waiting[bank].half == half) begin
      other = fakeram_256x64_pairs::waiting[bank];
      fakeram_256x64_pairs::waiting.delete(bank);
      report($sformatf("sum bank %0d row %0d written by %s alone (%s)", bank, other.row, other.half, scope));
      log_write(other.at, other.row, 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------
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
