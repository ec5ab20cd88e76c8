// ============================================================================
// mem64_model_tb.sv: write log and data of the half-width bank model
// ============================================================================
`timescale 1ns/1ps

// A sum bank of two halves, each with its own write enable and row, and the
// high half's clock late by SKEW.
module mem64_model_bank #(
  parameter realtime SKEW = 0.0
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we_low,
  input  logic         we_high,
  input  logic [7:0]   row_low,
  input  logic [7:0]   row_high,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic clk_high;

  assign #(SKEW) clk_high = clk;

  fakeram_256x64 u_macro_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we_low),
    .addr_in (row_low),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_macro_high (
    .clk     (clk_high),
    .ce_in   (ce),
    .we_in   (we_high),
    .addr_in (row_high),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule

module mem64_model_tb;

  localparam realtime PERIOD = 1.0;
  localparam realtime SKEW   = 0.12;

  logic         clk = 1'b0;
  logic         ce [3];
  logic         we_low [3];
  logic         we_high [3];
  logic [7:0]   row_low [3];
  logic [7:0]   row_high [3];
  logic [127:0] write_data [3];
  logic [127:0] read_data [3];
  int           failures = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  mem64_model_bank u_bank0 (
    .clk        (clk),
    .ce         (ce[0]),
    .we_low     (we_low[0]),
    .we_high    (we_high[0]),
    .row_low    (row_low[0]),
    .row_high   (row_high[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  mem64_model_bank #(.SKEW(SKEW)) u_bank1 (
    .clk        (clk),
    .ce         (ce[1]),
    .we_low     (we_low[1]),
    .we_high    (we_high[1]),
    .row_low    (row_low[1]),
    .row_high   (row_high[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  // Bank 2 as a flat netlist names it
  fakeram_256x64 \g_bank[2].u_bank.u_macro_low  (
    .clk     (clk),
    .ce_in   (ce[2]),
    .we_in   (we_low[2]),
    .addr_in (row_low[2]),
    .wd_in   (write_data[2][63:0]),
    .rd_out  (read_data[2][63:0])
  );

  fakeram_256x64 \g_bank[2].u_bank.u_macro_high  (
    .clk     (clk),
    .ce_in   (ce[2]),
    .we_in   (we_high[2]),
    .addr_in (row_high[2]),
    .wd_in   (write_data[2][127:64]),
    .rd_out  (read_data[2][127:64])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  function automatic void fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endfunction

  // The log must hold exactly one entry, for this bank and row, at this time
  // and with this unknown flag.
  task automatic expect_entry(input int bank, input logic [7:0] row, input realtime at, input bit unknown,
                              input string what);
    sum_bank_log::write_t write;
    if (sum_bank_log::writes.size() != 1) begin
      fail($sformatf("%s: %0d log entries, expected 1", what, sum_bank_log::writes.size()));
    end else begin
      write = sum_bank_log::writes[0];
      if (write.bank != bank || write.row !== row || write.unknown != unknown)
        fail($sformatf("%s: entry bank %0d row %0d unknown %0d, expected bank %0d row %0d unknown %0d",
                       what, write.bank, write.row, write.unknown, bank, row, unknown));
      if (write.at < at - 0.001 || write.at > at + 0.001)
        fail($sformatf("%s: entry at %.3f ns, expected %.3f ns", what, write.at, at));
    end
    sum_bank_log::writes.delete();
  endtask

  task automatic expect_read(input int bank, input logic [127:0] data, input string what);
    if (read_data[bank] !== data)
      fail($sformatf("%s: bank %0d read 0x%032h, expected 0x%032h", what, bank, read_data[bank], data));
  endtask

  // --------------------------------------------------------------------------
  // Cycles
  // --------------------------------------------------------------------------
  // One clock cycle of a bank. Inputs change after every half's edge, and
  // the log is read after every half's falling edge.
  task automatic cycle(input int bank, input bit write_low, input bit write_high, input logic [7:0] low,
                       input logic [7:0] high, input logic [127:0] data, output realtime at);
    @(negedge clk);
    ce[bank]         = 1'b1;
    we_low[bank]     = write_low;
    we_high[bank]    = write_high;
    row_low[bank]    = low;
    row_high[bank]   = high;
    write_data[bank] = data;
    @(posedge clk);
    at = $realtime + (bank == 1 ? SKEW : 0.0);
    #(SKEW + 0.08);
    ce[bank]      = 1'b0;
    we_low[bank]  = 1'b0;
    we_high[bank] = 1'b0;
    @(negedge clk);
    #(SKEW + 0.08);
  endtask

  localparam logic [127:0] FIRST  = 128'h0123456789abcdef_fedcba9876543210;
  localparam logic [127:0] SECOND = 128'h1111222233334444_5555666677778888;
  localparam logic [127:0] THIRD  = 128'h9999aaaabbbbcccc_ddddeeeeffff0000;

  initial begin
    realtime at;

    foreach (ce[bank]) begin
      ce[bank]         = 1'b0;
      we_low[bank]     = 1'b0;
      we_high[bank]    = 1'b0;
      row_low[bank]    = 8'd0;
      row_high[bank]   = 8'd0;
      write_data[bank] = '0;
    end
    repeat (2) @(posedge clk);

    if (sum_bank_log::names.size() != 3)
      fail($sformatf("%0d banks in the log, expected 3", sum_bank_log::names.size()));
    foreach (sum_bank_log::names[bank])
      $display("bank %0d: %s", bank, sum_bank_log::names[bank]);

    // both halves, one row
    cycle(0, 1, 1, 8'd5, 8'd5, FIRST, at);
    expect_entry(0, 8'd5, at, 1'b0, "bank 0 written at row 5");
    cycle(1, 1, 1, 8'd9, 8'd9, SECOND, at);
    expect_entry(1, 8'd9, at, 1'b0, "bank 1 written at row 9 with skew");
    cycle(2, 1, 1, 8'd200, 8'd200, THIRD, at);
    expect_entry(2, 8'd200, at, 1'b0, "bank 2 written at row 200");

    // read back, hold while idle, old row on a write
    cycle(0, 0, 0, 8'd5, 8'd5, '0, at);
    expect_read(0, FIRST, "row 5 read");
    if (sum_bank_log::writes.size() != 0) fail("a read cycle was logged");
    repeat (2) @(posedge clk);
    expect_read(0, FIRST, "output while idle");
    cycle(0, 1, 1, 8'd5, 8'd5, THIRD, at);
    expect_read(0, FIRST, "old row 5 on its write");
    expect_entry(0, 8'd5, at, 1'b0, "bank 0 rewritten at row 5");
    cycle(0, 0, 0, 8'd5, 8'd5, '0, at);
    expect_read(0, THIRD, "row 5 after its write");
    cycle(1, 0, 0, 8'd9, 8'd9, '0, at);
    expect_read(1, SECOND, "row 9 read with skew");
    cycle(2, 0, 0, 8'd200, 8'd200, '0, at);
    expect_read(2, THIRD, "row 200 read");

    // one half alone, halves at two rows
    cycle(0, 0, 1, 8'd17, 8'd17, FIRST, at);
    expect_entry(0, 8'd17, at, 1'b1, "bank 0 high half alone at row 17");
    cycle(1, 1, 1, 8'd3, 8'd4, FIRST, at);
    expect_entry(1, 8'd4, at, 1'b1, "bank 1 halves at rows 3 and 4");

    repeat (2) @(posedge clk);
    if (sum_bank_log::writes.size() != 0)
      fail($sformatf("%0d log entries left over", sum_bank_log::writes.size()));
    if (failures == 0) $display("MEM64 MODEL PASS");
    else $display("MEM64 MODEL FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
